set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)/dpc_beam
set design dpc_beam
set odb $build_dir/clocked.odb
set ::clock_tree_built 1
source $flow_dir/setup.tcl
source $flow_dir/report_timing.tcl

set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_dont_use $dont_use
set_propagated_clock [all_clocks]

# WEAK DRIVERS ON LONG NETS
# Extraction read 0.84 ns of transition on a 222 um net from a
# sg13g2_nor2_1 to a clock gate, where the global route estimate gave
# 0.39 ns (0.052 pF extracted against 0.025 pF estimated).
source $flow_dir/drivers.tcl
raise_long_net_drivers 200 $dont_use
detailed_placement

# GLOBAL ROUTE
# Crowding Metal2 slows detailed routing most, so it keeps the most room.
# Trunk nets keep to Metal4 and Metal5; leaf nets route like signals.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
proc route_incremental {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}

file delete $build_dir/congestion.rpt
global_route -congestion_report_file $build_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_figures global_route

# REPAIR
# Extraction read 0.82 ns on a 507 um scan-out net that this estimate kept
# under 80% of the 0.8 ns limit, so the margin is 30%.
repair_design -slew_margin 30 -cap_margin 20 -verbose
route_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
# Extraction reads SRAM input hold up to 0.06 ns worse than this estimate
# (flat timing at the fast corner), so the margin is 0.1 ns. At the SRAMs'
# own clock pins, behind their delay chains, the routed hold came out
# 0.12 ns below this estimate (u_reorder_ram address at the fast corner,
# +0.007 ns at 40e6814), so those pins take 0.15 ns more hold uncertainty
# while hold is repaired. Their address and data paths have ns of setup
# slack to give.
set sram_clock_pins [get_pins -hierarchical */u_macro/*_CLK]
puts "hold: [llength $sram_clock_pins] SRAM clock pins padded"
set_clock_uncertainty -hold 0.2 $sram_clock_pins
repair_timing -hold -hold_margin 0.1 -verbose
route_incremental
estimate_parasitics -global_routing
report_figures global_route_repaired

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect
check_antennas

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_figures routed_global
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3

write_guides $build_dir/route.guide
write_db $build_dir/routed_global.odb
