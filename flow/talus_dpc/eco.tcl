set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)/talus_dpc
set design talus_dpc
set odb $build_dir/routed_global_ports.odb
set partitions {dpc_beam}
set skip_constraints 1
source $flow_dir/setup.tcl
source $flow_dir/clock.tcl
source $flow_dir/talus_dpc/balance.tcl

# REPAIRS FROM THE TRIAL ROUTE
# The repairs that the trial route's extraction called for (eco_plan.tcl)
# are made on the globally routed database, and the changed nets are routed
# globally again. The clock trunk and then every other net are routed in
# detail from the result.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
# Rows cover only the top's own regions, so a cell put over a partition can
# lie far from a legal site.
set legal_reach {2000 1000}
set repairs 0
proc pad_hold {name cell} {
  global repairs
  incr repairs
  insert_buffer -buffer_cell $cell -load_pins [get_pins [string map {[ \[ ] \]} $name]] \
    -buffer_name eco_hold_$repairs -net_name eco_hold_net_$repairs
}
proc buffer_net {name cell x y} {
  global repairs
  incr repairs
  insert_buffer -net $name -buffer_cell $cell -location [list $x $y] \
    -buffer_name eco_repeater_$repairs -net_name eco_repeater_net_$repairs
}
proc edit_clock {name edit} {
  global repairs
  incr repairs
  foreach net [edit_branch $name $edit] {
    assign_ndr -ndr clock_double -net [$net getName]
  }
}
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -start_incremental
source $build_dir/eco_plan.tcl
puts "eco: $repairs repairs"
global_connect
detailed_placement -max_displacement $legal_reach
check_placement -verbose
global_route -end_incremental

write_guides $build_dir/eco.guide
write_db $build_dir/eco_global.odb
