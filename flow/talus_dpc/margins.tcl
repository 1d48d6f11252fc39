# FLOW MARGIN ON THE INGRESS BUDGET
# Sourced by the top's repair stages after the constraints. Sign-off reads
# the partitions through their timing views, so the ingress ports' input
# delay counts from the top's own registers' mean clock arrival. Flat
# timing of the whole hierarchy counts it from the mean over every
# register, the partitions' too. At 4d67fc4's databases that reference was
# a u_beam2 register with 5.52 ns of clock latency at the slow aged corner,
# and the path from in_valid to u_egress.out_data[34] had +0.280 ns of setup
# slack in sign-off and -0.004 ns in flat timing (make check-flat-timing).
# The flow repairs the ingress paths against an input delay 0.3 ns longer
# than the specification's 3.0 ns, so that both references are met.
# Sign-off and the project checks read constraints/talus_dpc/func.sdc alone.
set ingress_core [at_mean_arrival clk]
set_input_delay {*}$ingress_core -max 3.3 [get_ports {in_valid in_data[*]}]
