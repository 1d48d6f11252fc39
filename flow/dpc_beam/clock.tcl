set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)/dpc_beam
set design dpc_beam
set odb $build_dir/repaired.odb
source $flow_dir/setup.tcl
source $flow_dir/clock.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
estimate_parasitics -placement

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold at
# most 8 sinks. The builder puts the clock gates with the SRAMs on its macro
# tree, and by default clusters them across the whole block, so that tree
# gets the same limits. Dummy loads are off because the builder can't find
# their layout with two corners loaded (CTS-0118). The builder's own rules
# are off; the trunk gets the kit's double-width rule below. A buffer every
# 350 um keeps the H-tree's edges under 0.1 ns at the slow corner. Trial
# trees on the placement estimate put the registers' late mean 32 ps earlier
# than at 300 um and their latest 0.12 ns earlier, where 100 um put 12 to 13
# buffers between the root and a register. A leaf drives
# at most 8 sinks within 50 um, which a buf_8 does 0.016 ns slower than a
# buf_16 for a sixth less clock power (trial trees on the placement estimate).
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -sink_clustering_buffer sg13g2_buf_8 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 100 \
  -distance_between_buffers 350 -apply_ndr none -dont_use_dummy_load
report_clock_fanout clk 8

# LATENCY BALANCE
# The builder brings each group of sinks to the latest group's mean arrival
# with delay buffers (delaybuf_*). The latest groups are the SRAM wrappers'
# read-data registers: 32 flops behind one clock gate, spread along the
# macro's 630 um pin edge and two buffers below the gate. For them every
# ungated register took two buffers in front of the register tree and each
# SRAM six or seven, 0.26 ns of the partition's mean insertion (16%) on the
# layout of 219c728. The buffers are removed. The gates keep their early
# taps, which the builder chooses from the gated trees' own latency, so on
# the placement estimate the gated registers come 0.19 ns after the ungated
# ones and the SRAMs 0.3 to 0.45 ns before them, which the SRAMs' read
# paths gain and their write paths lose. Timing repair below works on the
# skew that remains.
set block [ord::get_db_block]
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match *delaybuf_* [$inst getName]]} {
    lappend delay_buffers [$inst getName]
  }
}
# remove_buffers with no names would strip every buffer, the tree's too.
if {[llength $delay_buffers] > 0} {
  remove_buffers {*}$delay_buffers
}
puts "clock: [llength $delay_buffers] delay buffers of the builder removed"

# A root of the builder that only drives one buffer beside it (the register
# tree's top buffer in front of its H-tree root) is a stage without a load.
set clk_net [[$block findBTerm clk] getNet]
set single_roots {}
foreach iterm [$clk_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set output [clock_through $inst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || $output eq "NULL"} {
    continue
  }
  set loads {}
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load_master [[[[lindex $loads 0] getInst] getMaster] getName]
  if {[string match sg13g2_buf_* $load_master]} {
    lappend single_roots [$inst getName]
  }
}
if {[llength $single_roots] > 0} {
  remove_buffers {*}$single_roots
}
puts "clock: single-load roots removed: $single_roots"

# PIN RUN
# The register and macro trees' roots sit near the middle of the block, some
# 1100 um from the clk pin on the east edge (Manhattan). A buf_16 at the pin drives that
# run on the double-width trunk, with a repeater every 1000 um at most, as
# on the top's trunk; the builder's own wire repair sized its repeaters for
# the 0.8 ns data limit and put six stages there.
set clk_net [[$block findBTerm clk] getNet]
set roots {}
foreach iterm [$clk_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend roots $iterm
  }
}
set root_x 0.0
set root_y 0.0
foreach iterm $roots {
  lassign [[$iterm getInst] getLocation] x y
  set root_x [expr {$root_x + [ord::dbu_to_microns $x] / [llength $roots]}]
  set root_y [expr {$root_y + [ord::dbu_to_microns $y] / [llength $roots]}]
}
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {[ord::dbu_to_microns [$pin_box xMin]] - 10.0}]
set pin_y [ord::dbu_to_microns [$pin_box yMin]]
set run_x [expr {abs($pin_x - $root_x)}]
set run_length [expr {$run_x + abs($pin_y - $root_y)}]
set run_points [list [list $pin_x $pin_y]]
set repeaters [expr {int(ceil($run_length / 1000.0)) - 1}]
for {set index 1} {$index <= $repeaters} {incr index} {
  set along [expr {$index * $run_length / ($repeaters + 1)}]
  if {$along <= $run_x} {
    lappend run_points [list [expr {$pin_x - $along}] $pin_y]
  } else {
    lappend run_points [list $root_x [expr {$pin_y + ($root_y > $pin_y ? 1 : -1) * ($along - $run_x)}]]
  }
}
foreach iterm $roots {
  $iterm disconnect
}
set run_net [add_clock_chain clkbuf_pin sg13g2_buf_16 $run_points $clk_net]
foreach iterm $roots {
  $iterm connect $run_net
}
puts "clock: [llength $run_points] buffers over the [format %.0f $run_length] um run to [llength $roots] roots"

# TRUNK
# Nets above the leaf buffers run on Metal4 and Metal5 at double width.
source $kit_dir/clock_ndr.tcl
assign_trunk_rule clk clock_double
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

# POST-TREE REPAIR
# Port budgets follow the tree: the constraints are read again so that each
# port delay counts from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $design
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_clock_skew

repair_timing -setup -setup_margin 0.3 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
report_design_area
report_tns
report_wns
report_worst_slack -min
report_clock_skew
report_clock_min_period
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3

write_db $build_dir/clocked.odb
