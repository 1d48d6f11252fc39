include = "signoff/talus_dpc.limits.toml"
design = "design.json"

# The top's decks and extraction read four partitions and the top flat.
patience = 3

[files]
synth = "build/talus_dpc/synth.v"
odb = "build/talus_dpc/final.odb"
gds = "build/talus_dpc/final.gds"

[[corner]]
name = "slow_1p08V_125C_aged"
lib = "build/kit/lib/sg13g2_stdcell_slow_1p08V_125C_aged.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "build/kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "build/kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "build/kit/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C_aged.lib", typical = "build/kit/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/kit/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "build/kit/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C_aged.lib", typical = "build/kit/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/kit/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow = "build/kit/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C_aged.lib", typical = "build/kit/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/kit/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "dpc_beam"
lef = "build/dpc_beam/dpc_beam.lef"
gds = "build/dpc_beam/final.gds"
lib = { slow = "build/dpc_beam/dpc_beam_slow.lib", typical = "build/dpc_beam/dpc_beam_typ.lib", fast = "build/dpc_beam/dpc_beam_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/talus_dpc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/talus_dpc/shift.sdc"]

[[crossing]]
scheme = "reset"
modes = ["func", "shift"]
from = ["rst_n", "reg_rst_n"]
reason = "both resets are asynchronous pins: rst_n passes two-stage synchronizers on clk at both edges and on reg_clk at its release, and reg_rst_n asserts at once and is released through a two-stage synchronizer on reg_clk"

# The partitions' scan inputs are tied low in the RTL and joined to the
# chains in the layout. Each partition ignores them while its scan_en is
# low, which its own run proves, so the comparison holds them low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_beam*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and the partitions' scan inputs are joined to them"

# The core clock and reset pins come from the same kind of driver as the
# other pins; the reset has no port budget of its own because it is bounded
# by its set_max_delay.
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20

# In functional mode the scan ports keep the budgets of the data ports
# beside them: 3 ns in and 3.75 ns out against clk, and 18 ns against
# reg_clk for the register port's chain. The chip holds scan_in low and
# ignores scan_out in that mode, but the hand-off Liberty views are written
# from its constraints and must keep every scan arc.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20

# The register port's levels cross between clk and reg_clk through two-stage
# synchronizers: the request into clk, busy and done back into reg_clk, and
# the interrupt level into reg_clk for reg_irq.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_access.busy", "u_reg_access.done", "u_reg_access.irq_level", "u_reg_port.request"]
reason = "register port request, busy and done levels and the registered interrupt level, each into a two-stage synchronizer"

# Address, write data and direction are held by the host while the request
# is high and taken after the request's synchronizer; read data is held
# until the done level has crossed back.
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.host_address", "u_reg_port.host_wdata", "u_reg_port.host_write"]
to = ["u_reg_access.address", "u_reg_access.wdata", "u_reg_access.write"]
reason = "held by the host while reg_req is high and sampled after the request's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_access.rdata"]
to = ["u_reg_port.read_data"]
reason = "held until the done level has crossed, and taken after its synchronizer"

# EGRESS CLOCK OFFSET
# The output registers are clocked 0.2 ns after the top's other registers,
# because the framer's in_valid check reaches all of them in the cycle in
# which the pin arrives (Talus-DPC specification, clocking).
[[timing.offset]]
name = ["u_egress.*"]
reason = "the output registers are clocked 0.2 ns late so that the in_valid check reaches them in the same cycle"

# SETUP MARGIN
# From release 1.5 each level keeps 0.2 ns of setup at the slow aged corner.
[[goal]]
figure = "setup_slack_ns"
min = 0.2
