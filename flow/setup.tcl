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
  foreach macro $macros {
    read_lef $sram_dir/lef/$macro.lef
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

# CONSTRAINTS
# The flow reads the functional constraints with scan_en and test_mode free,
# so that shift paths get hold repair too. A check session reads its own.
# Sign-off holds the two ports by case analysis in both modes' setup checks,
# and times scan input data only in shift, at 40 ns, so the flow times only
# the hold of the test ports and the scan inputs. The scan outputs keep
# their functional budget, which sign-off times in both modes. Once the tree
# is built, stages set ::clock_tree_built first, and port budgets then count
# from the registers' mean clock arrival.
proc read_constraints {design} {
  read_sdc constraints/$design/func.sdc
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_false_path -setup -from [get_ports {scan_en test_mode scan_in*}]
}
if {![info exists skip_constraints]} {
  read_constraints $design
}
