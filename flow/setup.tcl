set kit_dir $::env(KIT_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
if {![info exists partitions]} {
  set partitions {}
}

# LAYOUT VIEWS
if {[info exists odb]} {
  read_db $odb
} else {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  # A level may read its SRAMs' LEFs from a run-time copy (sram_lef_dir),
  # as the top does (scripts/sram_antenna_lef.py).
  if {![info exists sram_lef_dir]} {
    set sram_lef_dir $sram_dir/lef
  }
  foreach macro $macros {
    read_lef $sram_lef_dir/$macro.lef
  }
  foreach partition $partitions {
    read_lef $::env(BUILD_DIR)/$partition/$partition.lef
  }
}

# TIMING VIEWS
# The flow times setup at the aged slow corner and hold at the fast one.
# The SRAMs' fast view is their -55 C one, the only fast view in the kit.
# The fresh slow corner serves only the hand-off views and reports.
set corner_names {
  slow       {slow_1p08V_125C_aged slow_1p08V_125C_aged}
  slow_fresh {slow_1p08V_125C slow_1p08V_125C}
  typ        {typ_1p20V_25C typ_1p20V_25C}
  fast       {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![info exists corners]} {
  set corners {slow fast}
}
define_corners {*}$corners
foreach view_corner $corners {
  lassign [dict get $corner_names $view_corner] cell_corner macro_corner
  read_liberty -corner $view_corner $kit_dir/lib/sg13g2_stdcell_$cell_corner.lib
  foreach macro $macros {
    read_liberty -corner $view_corner $kit_dir/lib/${macro}_$macro_corner.lib
  }
  foreach partition $partitions {
    read_liberty -corner $view_corner $::env(BUILD_DIR)/$partition/${partition}_$view_corner.lib
  }
}

# NETLIST
if {![info exists odb]} {
  read_verilog $netlist
  link_design $design
}

# PARASITIC ESTIMATES
source $platform_dir/setRC.tcl
source $flow_dir/wire_rc.tcl

# CONSTRAINTS
# The flow reads the functional constraints with scan_en and test_mode free,
# so that shift paths get hold repair too. A check session reads its own.
# The scan outputs keep their functional budget, which sign-off times in both
# modes. Once the tree is built, stages set ::clock_tree_built first, and port
# budgets then count from the registers' mean clock arrival.
proc read_constraints {design} {
  read_sdc constraints/$design/func.sdc
  unset_case_analysis [get_ports {scan_en test_mode}]

  # Shift mode allows a scan input 40 ns less its shift budget: 10 ns, and
  # 15 ns for the partition's scan_en, which crosses the top first. The flow
  # gives the same window as five functional cycles after an input delay
  # 2.5 ns short of the budget. Sign-off times these paths in shift mode.
  set budgets [dict create scan_en [expr {$design eq "dpc_beam" ? 15.0 : 10.0}]]
  foreach port [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}] {
    dict set budgets [get_full_name $port] 10.0
  }
  dict for {name budget} $budgets {
    set_input_delay {*}[at_mean_arrival clk] -max [expr {$budget - 2.5}] [get_ports $name]
  }
  set clocked [get_ports [dict keys $budgets]]
  # Five cycles, as in the shift mode's 40 ns period.
  set_multicycle_path -setup 5 -from $clocked -to [get_clocks clk]
  # Hold stays at the launch edge, as in shift mode.
  set_multicycle_path -hold 4 -from $clocked -to [get_clocks clk]

  # scan enable of the reg_clk flops
  if {[llength [get_clocks -quiet reg_clk]]} {
    set register_port [at_mean_arrival reg_clk]
    set_input_delay {*}$register_port -max 10.0 -add_delay [get_ports scan_en]
    set_input_delay {*}$register_port -min 0.0 -add_delay [get_ports scan_en]
    # Every flop takes scan_en against its own clock, so the arrival counted
    # from the other clock has no setup relation.
    set_false_path -setup -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
    # The same holds for the reg_clk arrival at the clk flops.
    set_false_path -setup -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]
    # Nor has either arrival a hold relation at the other clock's flops.
    set_false_path -hold -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
    # The same for the reg_clk arrival at the clk flops.
    set_false_path -hold -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]
  }

  # test_mode is held by case analysis in both sign-off modes, so it has no
  # setup requirement. Its hold stays timed.
  set_false_path -setup -from [get_ports test_mode]
}
if {![info exists skip_constraints]} {
  read_constraints $design
}
