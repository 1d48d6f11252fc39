set case_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_liberty $::env(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog $case_dir/trunk_case.v
link_design trunk_case
create_clock -name clk -period 10 [get_ports clk]

# FLOORPLAN
initialize_floorplan -site CoreSite -die_area {0 0 240 120} -core_area {10.08 11.34 229.92 108.66}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
place_pins -hor_layers Metal3 -ver_layers Metal2

# PLACEMENT
# The leaf buffers and their flops sit at the two ends, so that the trunk
# between them is 180 um long.
set block [ord::get_db_block]
proc put {name x y} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
}
put root 120 60
put tie 120 40
put west 30 60
put east 210 60
for {set index 0} {$index < 8} {incr index} {
  put flop_$index [expr {20 + 10 * ($index % 2)}] [expr {30 + 8 * $index}]
  put flop_[expr {$index + 8}] [expr {200 + 10 * ($index % 2)}] [expr {30 + 8 * $index}]
}
detailed_placement
foreach name {clk trunk leaf_west leaf_east} {
  [$block findNet $name] setSigType CLOCK
}

# ROUTING
# The clock keeps to Metal2 and Metal3 with no rule of its own: the trunk
# check must list clk and trunk.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal3
global_route
detailed_route -verbose 0
write_db $::env(OUT)
