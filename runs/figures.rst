Sign-off figures by level and mode
==================================

Figures of release 1.4: the full sign-off runs ``dpc_beam.full`` on the
partition built at d349ef8 and ``talus_dpc_eco.full`` on the ECO's top
built at 6a3a271 on release 1.3's top of eba28e8 (``report.json`` of each),
and the project's checks on the same databases (``make project-checks``
for the partition, ``make eco-checks`` for the ECO's top). Release 1.3's
top (``talus_dpc.full``, eba28e8) is given beside them. Sign-off times each level
against its own extraction, the top with the partitions' timing views.
Flat timing (``make check-flat-timing``) times the top's and the four
partitions' netlists together on one SPEF per corner, in which every net
that crosses a partition's edge carries the top's wire and the partition's.
Setup and hold are the worst of register and port endpoints. Every TNS is
0, since no endpoint fails, at release 1.3 as at 1.4.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup WNS, slow aged / fast (ns)
     - Hold WNS, slow aged / fast (ns)
     - Flat setup / hold WNS, slow aged (ns)
     - Flat setup / hold WNS, fast (ns)
     - Release 1.3: setup slow aged / hold fast, sign-off and flat (ns)
   * - dpc_beam
     - func
     - +0.336 / +2.054
     - +0.308 / +0.083
     - (in the top's)
     - (in the top's)
     - the same
   * - dpc_beam
     - shift
     - +17.145 / +21.887
     - +0.230 / +0.039
     - (in the top's)
     - (in the top's)
     - the same
   * - talus_dpc
     - func
     - +0.065 / +2.282
     - +0.242 / +0.070
     - +0.065 / +0.242
     - +2.219 / +0.070
     - +0.139 / +0.075; flat +0.142 / +0.075
   * - talus_dpc
     - shift
     - +0.897 / +4.744
     - +0.241 / +0.070
     - +0.900 / +0.242
     - +4.754 / +0.070
     - +0.900 / +0.075; flat +0.896 / +0.075

The partition's setup in functional mode binds inside it, from
``u_coef_ram/b_rdata[21]`` to ``u_ramp.u_cmul.im_sum_q[14]`` (+0.336 ns),
and no longer at the sample inputs (*Partition setup margin, dpc_beam*).
Its worst shift setup is ``scan_en`` into
``u_fft.u_stage1.delay_write_address[3]``, and its worst shift hold at the
fast corner is ``smp_data[2]`` into ``u_framer.smp_data_q[2]`` (+0.039 ns),
because the shift constraints keep a minimum input delay of 0 there. The
ECO's top binds in functional mode on the sequencer path from
``u_reg_access.address[3]`` to ``u_sequencer.blocks_left[3]`` (+0.065 ns),
four of whose nets the ECO routed again (*Cadence count ECO, talus_dpc*),
in sign-off and in flat timing alike; in shift mode it binds on the bound
of ``rst_n`` to the core reset's synchronizer. Its hold at the fast corner
binds at +0.070 ns from the ECO's ``miscount`` register to
``u_egress.out_data[94]``'s scan input, which is also flat timing's worst
hold. On release 1.3's top, setup bound from ``u_beam3``'s last chain 0
flop to ``scan_out[0]`` (+0.139 ns) and flat setup on the scan chain from
``u_beam2`` into ``u_beam3`` (+0.142 ns); hold bound at +0.075 ns from
``u_reg_access.staging[19]`` to ``u_sched_ram/wdata_q[19]``.

Both levels, both modes and every corner: no transition, capacitance or
fanout miss (worst transition 0.664 ns in the partition at
``_65958_/GATE`` and 0.550 ns at the top at ``u_egress.out_data[86]``); no
clock-path slew over 0.35 ns (worst 0.172 ns in the partition, 0.255 ns at
the ECO's top at ``u_twiddle_ram``'s clock pin, ``make eco-checks``); DRC
and LVS clean. Antennas: sign-off's check finds 0 nets at both levels, the
kit's deck run by hand 0 gates at both (on the ECO's GDS in 14 minutes), and the kit's deck made strict
about diodes (``make check-antenna-strict``, ``make eco-checks``) 0 gates
at both. Static IR
drop: partition 0.050% VDD and 0.048% VSS, fed at ``u_beam3``'s strap
crossings, the worse of the copies (``make beam-ir-positions``); top 0.75%
VDD and 0.69% VSS, fed at the outline; 0.80% and 0.74% for the block.
Power on the workload: 69.4 mW a partition, 312.0 mW for the ECO's top
with four partitions (311.9 mW at release 1.3). Utilization: partition 60.1%, top 65.7% of the core with the
partitions and SRAMs (sign-off's figure). Port skew at the slow aged
corner: partition 0.306 ns in functional mode and 0.878 ns in shift, where
every scan flop is on ``scan_en`` (limit 1.2 ns); top 0.211 ns on ``clk``
and 0.412 ns on ``reg_clk``. Trunk report: empty at both levels (643 and
460 trunk nets, the partitions' feeds and the ECO's clock gate output
included). Scan flush: the partition's 4 chains of 1255 and 1256 flops and
the ECO's top's 4 chains of 5538, 5544, 5548 and 5543 flops through the
partitions and one of 90 on ``reg_clk`` all shift. The partitions'
registers are clocked -19 to +10 ps from the top's own by their mean late
arrival in flat timing at the slow aged corner (-17 to +11 ps at release
1.3).

The hand-off reports (``make handoff``, ``runs/handoff/``) give the same
aged figures and the fresh slow corner beside them: setup +0.746 ns
(partition) and +0.321 ns (the ECO's top) in functional mode, so aging
costs 0.410 and 0.256 ns (0.410 and 0.182 ns at release 1.3); the top's
worst paths differ between the two corners. The partition's worst path is the
same at both corners, from ``u_coef_ram/b_rdata[21]`` to
``u_ramp.u_cmul.im_sum_q[14]``.
