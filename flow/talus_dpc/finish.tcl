set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)/talus_dpc
set design talus_dpc
set odb $build_dir/routed.odb
set ::clock_tree_built 1
set corners {slow typ fast}
set partitions {dpc_beam}
source $flow_dir/setup.tcl
source $flow_dir/extract.tcl
source $flow_dir/report_timing.tcl
source $flow_dir/clock.tcl
source $flow_dir/scan.tcl
source $flow_dir/talus_dpc/balance.tcl

# FILL
# Plain fill only: the kit's decap cells break M1.b beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# FINAL VIEWS
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $build_dir/final.v

# REPORTS
set_propagated_clock [all_clocks]
file mkdir $build_dir/spef
read_extracted $build_dir/spef
report_design_area
report_figures final
report_clock_skew
report_balance {slow typ fast}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3
report_power -scene typ
