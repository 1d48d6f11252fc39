yosys -import

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set kit_lib $::env(KIT_DIR)/lib
set corner slow_1p08V_125C_aged
set cell_lib $kit_lib/sg13g2_stdcell_$corner.lib
file mkdir $out_dir

proc selected {args} {
  set names [string trim [tee -q -s result.string select {*}$args]]
  return [expr {$names eq "" ? {} : [split $names "\n"]}]
}

# LIBRARIES
# Only the macros of this level and its partitions are read, so that any other
# unknown module stops the run.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
read_liberty -lib -overwrite $cell_lib
foreach macro $::env(MACROS) {
  read_liberty -lib -overwrite $kit_lib/${macro}_$corner.lib
}

# READ
# A hardened partition enters as a black box read from its own netlist, so
# that its instances carry no parameters.
if {[info exists ::env(PARTITION_NETLISTS)]} {
  foreach netlist $::env(PARTITION_NETLISTS) {
    read_verilog -lib $netlist
  }
}
read_slang -D SYNTHESIS --top $design --keep-hierarchy {*}$::env(RTL_FILES)
hierarchy -check -top $design

# GENERIC SYNTHESIS
# The SRAM wrappers keep their own registers: flattened, equal address and
# enable registers of two macros on opposite edges would be merged into one.
foreach module [selected -list-mod dpc_sram_*] {
  setattr -mod -set keep_hierarchy 1 $module
}
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# REGISTER NAMES
yosys rename -wire
opt -purge

# CLOCK GATING
# Each set of registers that shares an enable gets one sg13g2_slgcp_1. Its
# scan enable is tied low here and joined to scan_en where scan is inserted.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4

# FLIP-FLOPS
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

# LOGIC
set period_ps [expr {int($::env(CLOCK_PERIOD_NS) * 1000)}]
set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel
abc -script [file dirname [file normalize [info script]]]/synth.abc -liberty $cell_lib {*}$dont_use_args \
  -constr $constraints -D $period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# CHECKS AND NETLIST
tee -o $out_dir/synth_check.txt check
check -assert -mapped
tee -q -o $out_dir/synth_stat.txt stat -top $design -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v

# CELL COUNT
# Counted on a flattened copy, without the buffers that ABC adds and the
# floorplan removes again, and without ties.
flatten
set cells [llength [selected -list t:sg13g2_*]]
set buffers [llength [selected -list t:sg13g2_buf_*]]
set ties [llength [selected -list t:sg13g2_tie*]]
set flops [llength [selected -list t:sg13g2_*df*]]
set gates [llength [selected -list t:sg13g2_slgcp_1]]
set macros [llength [selected -list t:RM_IHPSG13_*]]
set channel [open $out_dir/synth_cells.txt w]
puts $channel "design $design"
puts $channel "logic_cells [expr {$cells - $buffers - $ties}]"
puts $channel "flip_flops $flops"
puts $channel "clock_gates $gates"
puts $channel "buffers $buffers"
puts $channel "ties $ties"
puts $channel "macros $macros"
close $channel
log [read [open $out_dir/synth_cells.txt]]
