set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)/dpc_beam
set design dpc_beam
set odb $build_dir/placed.odb
source $flow_dir/setup.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# TIE CELLS
# Synthesis leaves one tie cell a module, and the RESET_B pins of flops
# without a reset hang on it by the thousand. Each pin gets its own.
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
# scan_en reaches every scan flop and clock gate, so it gets its tree here.
repair_design -slew_margin 20 -cap_margin 20 -verbose
estimate_parasitics -placement

# SETUP
# Setup reads worse at global route than here, so the margin covers that.
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -verbose

# HOLD
# With ideal clocks only the SRAM inputs miss hold: 0.85 to 1.16 ns at the
# slow aged corner against a flop's clock-to-output, about 0.7 ns of delay
# cells a pin. They are placed now, before the tree, while there is room.
repair_timing -hold -hold_margin 0.05 -verbose

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
report_design_area
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

write_db $build_dir/repaired.odb
