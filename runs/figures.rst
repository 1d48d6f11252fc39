Sign-off figures by level and mode
==================================

Figures of release 1.7, in which the partition and the top are rebuilt from
the same RTL and there is no ECO top. The layouts are built at 219c728 to
250ef4f. Three runs are named here: ``dpc_beam.full``, the full sign-off run
of the partition, and ``talus_dpc.full``, that of the top, both at eaa16f3,
and flat timing (``make check-flat-timing`` at 1a72421), which times the
top's and the four partitions' netlists together on one SPEF per corner.
Sign-off times each level against its own extraction, the top with the
partitions' timing views. Setup and hold are the worst of register and port
endpoints, and every TNS is 0, since no endpoint fails. Both sign-off runs
pass. The last column gives release 1.6's figures, of the partition and of
the released top (``talus_dpc_metal``).

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup WNS, slow aged / fast (ns)
     - Hold WNS, slow aged / fast (ns)
     - Flat setup / hold WNS, slow aged and fast (ns)
     - Release 1.6: setup slow aged / hold fast (ns)
   * - dpc_beam
     - func
     - +0.544 / +2.087
     - +0.320 / +0.073
     - (in the top's)
     - +0.288 / +0.054
   * - dpc_beam
     - shift
     - +15.863 / +21.604
     - +0.320 / +0.073
     - (in the top's)
     - +15.879 / +0.054
   * - talus_dpc
     - func
     - +0.251 / +2.344
     - +0.205 / +0.054
     - +0.331 / +0.205; +2.313 / +0.054
     - +0.316 / +0.079
   * - talus_dpc
     - shift
     - +2.974 / +5.590
     - +0.205 / +0.054
     - +2.978 / +0.204; +5.589 / +0.054
     - +3.141 / +0.079

The partition's setup in functional mode binds from
``u_coef_ram/b_rdata[19]`` to ``u_ramp.u_cmul.im_sum_q[14]`` (+0.544 ns).
Its worst shift setup is ``scan_en`` into a scan enable (``_66234_/SCE``),
and its worst hold is at the fast corner in both modes, from
``u_reorder.res_data[16]`` to ``u_reorder.buffer[29][19]`` (+0.073 ns). The
top binds on the output path from ``u_beam3``'s chain 2 to ``scan_out[2]``
(+0.251 ns), and its worst register path is +0.336 ns
(``u_framer.position[3]`` to ``g_link[3].u_cfg_tx.payload[7]``). In shift it
binds on the bound of ``rst_n`` to ``u_core_reset.release_stage``
(+2.974 ns). Its hold binds at the fast corner from
``u_ingress.lane_data[49]`` to ``u_branch2/data_q1[1]`` (+0.054 ns), and at
the slow aged corner from ``u_sched_ram/wdata_q[18]`` into the SRAM's
``A_DIN[18]`` (+0.205 ns).

Flat timing binds on the same paths as the top's sign-off, the setup on
``u_beam3``'s scan exit to ``scan_out[2]`` (+0.331 ns) and the hold at the
fast corner in the top (+0.054 ns). It passes with 2316 drivers without
parasitics, all of them listed, and none partly annotated. By the latest
mean arrival at the slow aged corner, the partitions' registers lie -35.6 to
+17.9 ps from the top's own (each partition's mean less the top's,
``u_beam1`` the earliest, ``u_beam2`` the latest).

No transition, capacitance or fanout limit is missed at either level, in
either mode or at any corner. The worst transition is 0.696 ns in the
partition at ``_66224_/GATE`` and 0.661 ns in the top at
``partition_diode_127/A`` (limit 0.8 ns). No clock-path slew exceeds
0.35 ns, the worst being 0.174 ns in the partition and 0.227 ns in the top
(``make project-checks`` at eaa16f3). Both levels are DRC and LVS clean, and
sign-off's antenna check finds 0 nets in either. The table below gives
further figures of the two sign-off runs and the scan flush of ``make
project-checks`` at eaa16f3.

.. list-table::
   :header-rows: 1

   * - Figure
     - dpc_beam
     - talus_dpc
     - Release 1.6, partition
     - Release 1.6, released top
   * - static IR drop, VDD / VSS
     - 0.0465% / 0.064%, fed at ``u_beam3``'s strap crossings
     - 0.67% / 0.61%, fed at the outline
     - 0.0475% / 0.042%
     - 0.78% / 0.61%
   * - power on the workload, typical
     - 62.0 mW
     - 280.2 mW with four partitions
     - 61.9 mW
     - 280.1 mW
   * - utilization
     - 59.6%
     - 65.7%
     - 59.6%
     - 65.8%
   * - port skew, slow aged (limit 0.5 ns, 1.2 ns in shift and on ``reg_clk``)
     - 0.080 ns functional, 0.180 ns shift
     - 0.202 ns on ``clk``, 0.312 ns on ``reg_clk``
     - 0.044 and 0.159 ns
     - 0.208 and 0.339 ns
   * - scan chains, all flushed (``make project-checks``)
     - 4 of 1276 and 1277 flops
     - 4 of 5646 and 5651 flops through the partitions, 1 of 95 on ``reg_clk``
     - the same
     - 4 of 5643 to 5654 flops, 1 of 94
