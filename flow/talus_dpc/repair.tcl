set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)/talus_dpc
set design talus_dpc
set odb $build_dir/placed.odb
set partitions {dpc_beam}
source $flow_dir/setup.tcl

# Rows cover only the top's own regions, so a repeater that repair puts
# over a partition can lie far from a legal site.
set legal_reach {2000 1000}

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# TIE CELLS
# Flops without a reset tie RESET_B high; each pin gets its own tie cell.
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
estimate_parasitics -placement
report_tns
report_wns

# PORT BUFFERS
# Sign-off wants a buffer between every switching port and the logic, so
# no flop drives an output or takes an input straight from its pin.
buffer_ports -inputs -outputs
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design -slew_margin 20 -cap_margin 20 -verbose
estimate_parasitics -placement

# SETUP
# Hold waits for the tree, because the partitions' inputs need their clock
# pins balanced against the partitions' own insertion delay first.
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -verbose

# LEGALIZATION
detailed_placement -max_displacement $::legal_reach
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
report_design_area
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end

write_db $build_dir/repaired.odb
