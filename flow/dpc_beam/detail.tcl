set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)/dpc_beam
set design dpc_beam
set odb $build_dir/trunk_held.odb
set skip_constraints 1
source $flow_dir/setup.tcl
source $flow_dir/trunk_guides.tcl
restore_guides $build_dir/route.guide

# DETAILED ROUTE
# Signals route on Metal2 to Metal5 and reach cell pins on Metal1; TopMetal1
# holds only the grid.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set drc_report $build_dir/route_drc.rpt
proc route_detail {} {
  global drc_report
  detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
}
route_detail

# ANTENNAS
# Each repair needs another detailed route; a few rounds clear what the
# global route's diodes missed. The held trunk is special and is checked in
# its own route.
set round 0
while {[check_antennas] > 0 && $round < 3} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  global_connect
  route_detail
  incr round
}
check_antennas -report_file $build_dir/antennas.rpt

report_design_area
write_db $build_dir/routed_held.odb
