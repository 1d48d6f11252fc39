Sign-off figures by level and mode
==================================

Figures of the full sign-off runs ``dpc_beam.full`` and ``talus_dpc.full``
on the partition of a76cb12 and the top of 180844d (``report.json`` of
each) and of the project's
checks on the same databases (``make project-checks``). Sign-off times each
level against its own extraction, the top with the partitions' timing
views. Flat timing (``make check-flat-timing``) times the top's and the
four partitions' netlists together on one SPEF per corner, in which every
net that crosses a partition's edge carries the top's wire and the
partition's. Setup and hold are the worst of register and port endpoints.
Every TNS is 0, since no endpoint fails, at release 1.1 as at 1.2.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup WNS, slow aged / fast (ns)
     - Hold WNS, slow aged / fast (ns)
     - Flat setup / hold WNS, slow aged (ns)
     - Flat setup / hold WNS, fast (ns)
     - Release 1.1: setup slow aged / hold fast, sign-off and flat (ns)
   * - dpc_beam
     - func
     - +0.126 / +1.808
     - +0.253 / +0.069
     - (in the top's)
     - (in the top's)
     - +0.603 / +0.065
   * - dpc_beam
     - shift
     - +17.382 / +21.946
     - +0.252 / +0.069
     - (in the top's)
     - (in the top's)
     - +27.603 / +0.065
   * - talus_dpc
     - func
     - +0.287 / +2.401
     - +0.225 / +0.081
     - +0.282 / +0.225
     - +2.348 / +0.069
     - +0.306 / +0.075; flat +0.180 / +0.033
   * - talus_dpc
     - shift
     - +0.959 / +4.785
     - +0.225 / +0.081
     - +0.968 / +0.225
     - +4.784 / +0.069
     - +0.727 / +0.075; flat +0.722 / +0.033

The partition's shift figures now include ``scan_en``, which is free in
shift, and its worst shift setup is the enable into
``u_fft.u_stage1.delay_read_address[5]``. The top's setup in functional
mode binds from ``in_valid`` to the egress output registers
(``u_egress.out_data[4]``), and in shift mode on the recovery of the core
reset's synchronizer under its 7.5 ns bound. The top's hold at the fast
corner binds at +0.081 ns, from ``u_ingress.lane_data[48]`` to
``u_branch2/data_q1[0]``. Flat setup in functional mode binds from
``u_beam2``'s reorder memory read register into ``u_beam3``'s reorder
buffer (+0.282 ns), and flat hold at the fast corner inside ``u_beam0``
(``u_fft.u_stage4.line[129]`` to ``u_framer.buffer[0][2]``, +0.069 ns),
which is the partition's own worst hold. The boundary path that bound flat
hold at release 1.1 (``u_beam3``'s ``res_data[5]``, +0.033 ns) no longer
leads.

Both levels, both modes and every corner: no transition, capacitance or
fanout miss (worst transition 0.750 ns in the partition and 0.748 ns at
the top); no clock-path slew over 0.35 ns (worst 0.175 ns in the
partition, 0.180 ns at the top, ``make check-clock-slew``); DRC, LVS and
antennas clean. Static IR drop: partition 0.053% VDD and 0.051% VSS, fed
at the top's straps; top 0.74% VDD and 0.69% VSS, fed at the outline.
Power on the workload: 69.1 mW a partition, 309.3 mW for the top with four
partitions. Utilization: partition 60.1%, top 65.6% of the core with the
partitions and SRAMs (sign-off's figure). Port skew at the slow aged
corner: partition 0.244 ns in functional mode and 0.810 ns in shift, where
every scan flop is on ``scan_en`` (limit 1.2 ns); top 0.238 ns on ``clk``
and 0.372 ns on ``reg_clk``. Trunk report: empty at both levels (649 and
366 trunk nets, the partitions' feeds included). Scan flush: the
partition's 4 chains of 1255 and 1256 flops and the top's 4 chains of 5538
to 5543 flops through the partitions and one of 90 on ``reg_clk`` all
shift.

The hand-off reports (``make handoff``, ``runs/handoff/``) give the same
aged figures and the fresh slow corner beside them: setup +0.269 ns
(partition) and +0.520 ns (top) in functional mode, so aging costs 0.143
and 0.233 ns (0.117 and 0.271 ns at release 1.1).
