Sign-off figures by level and mode
==================================

Figures of release 1.9, in which the top is laid out again with antenna
checks that count the metal inside its SRAMs (*SRAM input antennas at the
top, release 1.9*). Both layouts were built at d4cfd53 in the working tree
from an empty build folder; the partition came out as release 1.8's.
Three runs are named here: ``dpc_beam.full``, the full sign-off run of the
partition, ``talus_dpc.record``, the top's sign-off run that wrote its
record, and flat timing (``make check-flat-timing``), which times the top's
and the four partitions' netlists together on one SPEF per corner, all at
d4cfd53. Sign-off times each level against its own extraction, the top
with the partitions' timing views. Setup and hold are the worst of
register and port endpoints, and every TNS is 0, since no endpoint fails.
Both runs pass, and so does ``talus_dpc.release``. The last column gives
release 1.8's figures.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup WNS, slow aged / fast (ns)
     - Hold WNS, slow aged / fast (ns)
     - Flat setup / hold WNS, slow aged and fast (ns)
     - Release 1.8: setup slow aged / hold fast (ns)
   * - dpc_beam
     - func
     - +0.408 / +2.129
     - +0.328 / +0.091
     - (in the top's)
     - +0.408 / +0.091
   * - dpc_beam
     - shift
     - +16.213 / +21.708
     - +0.328 / +0.077
     - (in the top's)
     - +16.213 / +0.077
   * - talus_dpc
     - func
     - +0.205 / +2.396
     - +0.224 / +0.079
     - +0.205 / +0.225; +2.349 / +0.079
     - +0.264 / +0.079
   * - talus_dpc
     - shift
     - +3.161 / +5.672
     - +0.224 / +0.079
     - +3.160 / +0.225; +5.670 / +0.079
     - +3.151 / +0.079

The partition's setup in functional mode binds from
``u_coef_ram/b_rdata[21]`` to ``u_ramp.u_cmul.im_sum_q[14]`` (+0.408 ns),
a gated read-data register that now comes about 0.2 ns after the ungated
registers. Its worst shift setup is ``scan_en`` into a scan enable
(``_66230_/SCE``). Its worst hold is at the fast corner, from
``u_framer.buffer[0][20]`` to ``u_framer.buffer[8][23]`` in functional mode
(+0.091 ns) and from ``ctl_frame`` to ``u_block_control.frame_start`` in
shift (+0.077 ns). The top binds on the register path from
``u_framer.position[3]`` to ``g_link[3].u_cfg_tx.payload[9]``
(+0.205 ns); the output path from ``u_beam3``'s chain 2 to ``scan_out[2]``
has +0.355 ns. In shift it binds on the bound of ``rst_n`` to
``u_core_reset.release_stage`` (+3.161 ns). Its hold binds at the fast
corner from ``u_framer.frame_count[0]`` to ``u_framer.pattern[22]``
(+0.079 ns), and at the slow aged corner from ``u_sched_ram/wdata_q[56]``
into the SRAM's ``A_DIN[56]`` (+0.224 ns).

Flat timing passes at every corner and mode, the setup at +0.205 ns on the
top's register path above and the
hold at +0.079 ns at the fast corner, with 2316 drivers without parasitics,
all of them listed, and none partly annotated. By the latest mean arrival
at the slow aged corner, the partitions' registers lie +6 to +19 ps from
the top's own (each partition's mean less the top's 3.010 ns, ``u_beam1``
the nearest, ``u_beam2`` the farthest).

No transition, capacitance or fanout limit is missed at either level, in
either mode or at any corner. The worst transition is 0.754 ns in the
partition at ``_66266_/GATE`` (limit 0.8 ns); at the top the pin nearest
its limit is ``u_twiddle_ram/g_narrow.u_macro/A_DIN[2]``, 0.400 ns against
0.595 ns. No clock-path slew exceeds 0.35 ns, the worst being 0.171 ns in
the partition and 0.163 ns in the top (``make project-checks`` at d4cfd53).
Both levels are DRC and LVS clean, and sign-off's antenna check finds 0
nets in either. The table below gives further figures of the two sign-off
runs and the scan flush of ``make project-checks`` at d4cfd53; the top's
utilization and port skew were not read again and are release 1.8's
(3c5f157), and the last two columns are still release 1.7's.

.. list-table::
   :header-rows: 1

   * - Figure
     - dpc_beam
     - talus_dpc
     - Release 1.7, partition
     - Release 1.7, top
   * - static IR drop, VDD / VSS
     - 0.040% / 0.061%, fed at ``u_beam3``'s strap crossings
     - 0.66% / 0.61%, fed at the outline
     - 0.0465% / 0.064%
     - 0.67% / 0.61%
   * - power on the workload, typical
     - 60.9 mW
     - 275.2 mW with four partitions
     - 62.0 mW
     - 280.2 mW
   * - utilization
     - 59.2%
     - 65.7%
     - 59.6%
     - 65.7%
   * - port skew, slow aged (limit 0.5 ns, 1.2 ns in shift and on ``reg_clk``)
     - 0.157 ns functional, 0.214 ns shift
     - 0.226 ns on ``clk``, 0.309 ns on ``reg_clk``
     - 0.080 and 0.180 ns
     - 0.202 and 0.312 ns
   * - scan chains, all flushed (``make project-checks``)
     - 4 of 1276 and 1277 flops
     - 4 of 5646 and 5651 flops through the partitions, 1 of 97 on ``reg_clk``
     - the same
     - the same, 1 of 95 on ``reg_clk``
