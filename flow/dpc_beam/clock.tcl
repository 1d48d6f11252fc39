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
# are off; the trunk gets the kit's double-width rule below.
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 100 \
  -distance_between_buffers 100 -repair_clock_nets -apply_ndr none -dont_use_dummy_load
report_clock_fanout clk 8

# PIN BUFFER
# The tree's roots sit in the middle of the block, some 700 um from the clk
# pin on the east edge. Driven by the port's buf_2, that wire alone gave the
# roots 0.82 ns of slew. A buffer at the pin drives it, and the wire gets
# repeaters every 200 um, because the builder's own repair sizes them for
# the 0.8 ns data limit rather than the clock's 0.35 ns.
set pin_box [[lindex [[[ord::get_db_block] findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {[ord::dbu_to_microns [$pin_box xMin]] - 10.0}]
set pin_y [ord::dbu_to_microns [$pin_box yMin]]
insert_buffer -net clk -buffer_cell sg13g2_buf_16 -location [list $pin_x $pin_y] \
  -buffer_name clkbuf_pin -net_name clk_pin
estimate_parasitics -placement
repair_clock_nets -max_wire_length 200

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
