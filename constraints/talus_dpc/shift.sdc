# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.225 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk reg_clk}]

# MODE
# Test control holds the resets inactive in shift. scan_en is left free, so
# its route to the scan flops and clock gates is timed on both edges, into
# the shift cycles and into the capture cycle after it falls.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 0.8 [current_design]
set_max_transition 0.35 -clock_path [all_clocks]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# INGRESS
set_input_delay {*}$core -max 10.0 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {in_valid in_data[*]}]

# EGRESS
set_output_delay {*}$core -max 10.0 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {out_valid out_data[*]}]

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_input_delay {*}$register_port -max 10.0 $register_inputs
set_input_delay {*}$register_port -min 0.0 $register_inputs
set_output_delay {*}$register_port -max 10.0 $register_outputs
set_output_delay {*}$register_port -min 0.0 $register_outputs

# SCAN AND TEST
# Chains 0 to 3 hold clk flops and chain 4 the reg_clk flops.
set_input_delay {*}$core -max 10.0 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$register_port -max 10.0 [get_ports {scan_in[4]}]
set_input_delay {*}$register_port -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$register_port -max 10.0 [get_ports {scan_out[4]}]
set_output_delay {*}$register_port -min 0.0 [get_ports {scan_out[4]}]

# scan_en also reaches the reg_clk flops of chain 4, so it has the same
# budget against reg_clk.
set_input_delay {*}$register_port -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$register_port -min 0.0 -add_delay [get_ports scan_en]
# Scan is inserted in the layout, so the synthesized netlist has no scan_en
# path to a flop of the top and the two exceptions below only apply after it.
set top_scan_enables [get_pins -quiet -of_objects [all_registers -clock reg_clk] -filter "lib_pin_name == SCE"]
if {[llength $top_scan_enables] > 0} {
  # Each flop takes scan_en against its own clock. The clocks are asynchronous,
  # so the arrival counted from the other clock has no hold relation.
  set_false_path -hold -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]
  # The same holds for the arrival counted from clk at the reg_clk flops.
  set_false_path -hold -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
}

# RESETS
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$register_port 0.0 [get_ports reg_rst_n]
# rst_n enters a two-stage synchronizer on clk for both edges and, for its
# release, one on reg_clk, which it clears at once; reg_rst_n asserts at
# once and is released through a synchronizer on reg_clk. Both pins are
# asynchronous, so their route keeps a bound and no hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Reset release is timed behind the synchronizers, so the pins need no hold check.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CLOCK CROSSINGS
# Register port requests and completions cross between clk and reg_clk through
# synchronizers, so the crossing keeps a one-cycle bound on its route and no hold check.
# The bounds start at the registers, so that scan_en keeps the 40 ns setup check
# against either clock and is not held to 7.5 ns.
set_max_delay 7.5 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks reg_clk]
# The clocks are asynchronous, so a crossing from clk to reg_clk has no hold relation.
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks reg_clk]
# The same bound applies to crossings from reg_clk to clk.
set_max_delay 7.5 -ignore_clock_latency -from [all_registers -clock reg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a crossing from reg_clk to clk has no hold relation.
set_false_path -hold -from [all_registers -clock reg_clk] -to [get_clocks clk]
