set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)/talus_dpc
set design talus_dpc
set odb $build_dir/routed_global.odb
set partitions {dpc_beam}
set skip_constraints 1
source $flow_dir/setup.tcl

# DETAILED ROUTE
# Signals route on Metal2 to TopMetal1 and reach cell pins on Metal1;
# TopMetal2 holds only the grid.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
set drc_report $build_dir/route_drc.rpt
proc route_detail {} {
  global drc_report
  detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
}
route_detail

# ANTENNAS
# Each repair needs another detailed route; a few rounds clear what the
# global route's diodes missed.
set round 0
while {[check_antennas] > 0 && $round < 3} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  global_connect
  route_detail
  incr round
}
check_antennas -report_file $build_dir/antennas.rpt

report_design_area
write_db $build_dir/routed.odb
