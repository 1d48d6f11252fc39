set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)/talus_dpc
set design talus_dpc
set odb $build_dir/routed.odb
set partitions {dpc_beam}
set ::clock_tree_built 1
set corners {slow typ fast}
source $flow_dir/setup.tcl
source $flow_dir/extract.tcl
source $flow_dir/report_timing.tcl
source $flow_dir/eco.tcl

# Rows cover only the top's own regions, so a repeater that repair puts
# over a partition can lie far from a legal site.
set legal_reach {2000 1000}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_propagated_clock [all_clocks]

# EXTRACTED TIMING
# The routed top missed hold at every corner and the transition limit on
# some partition outputs, figures that only extraction shows. Repair works
# on the extracted parasitics.
file mkdir $build_dir/spef_eco
read_extracted $build_dir/spef_eco
report_figures routed

# REPAIR
set before [snapshot_nets]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -hold -hold_margin 0.03 -verbose
repair_timing -setup -setup_margin 0.05 -verbose
detailed_placement -max_displacement $legal_reach
check_placement -verbose
global_connect
destroy_changed_wires $before
global_route -end_incremental
destroy_signal_wires

# DETAILED ROUTE
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
set round 0
while {[check_antennas] > 0 && $round < 3} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  global_connect
  detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
  incr round
}

report_design_area
write_db $build_dir/routed_eco.odb
