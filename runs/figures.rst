Sign-off figures by level and mode
==================================

Figures of the full sign-off runs ``dpc_beam.full`` at 05dcc42 and
``talus_dpc.full`` at 8740bf9 (``report.json`` of each) and of the
project's checks on the same databases (``make project-checks``). Sign-off
times each level against its own extraction, the top with the partitions'
timing views. Flat timing (``make check-flat-timing``) times the top's and
the four partitions' netlists together on one SPEF per corner, in which
every net that crosses a partition's edge carries the top's wire and the
partition's. Setup and hold are the worst of register and port endpoints.
Every TNS is 0, since no endpoint fails.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup WNS, slow aged / fast (ns)
     - Hold WNS, slow aged / fast (ns)
     - Flat setup / hold WNS, slow aged (ns)
     - Flat setup / hold WNS, fast (ns)
     - Worst transition, slow aged (ns, limit 0.8)
     - Clock slew, typical (ps, limit 150)
   * - dpc_beam
     - func
     - +0.603 / +1.949
     - +0.295 / +0.065
     - (in the top's)
     - (in the top's)
     - 0.699
     - 64
   * - dpc_beam
     - shift
     - +27.603 / +28.949
     - +0.295 / +0.065
     - (in the top's)
     - (in the top's)
     - 0.699
     - 64
   * - talus_dpc
     - func
     - +0.306 / +2.329
     - +0.262 / +0.075
     - +0.180 / +0.262
     - +2.357 / +0.033
     - 0.722
     - 98
   * - talus_dpc
     - shift
     - +0.727 / +4.691
     - +0.262 / +0.075
     - +0.722 / +0.262
     - +4.697 / +0.033
     - 0.722
     - 98

The top's setup in functional mode binds from the framer's frame position
to the register access's completion flag (``u_framer.position[5]`` to
``u_reg_access.done``). In shift mode the worst figure is the recovery of
the core reset's synchronizer under its 7.5 ns bound (+0.727 ns); the
``clk`` group has +6.317 ns. The top's hold at the fast corner binds on a scan
connection, from ``u_reg_access.busy`` to the scan input of
``g_link[0].u_cfg_tx.remaining[0]``. Flat setup in functional mode binds between ``u_beam2``'s
``u_reorder.res_data[22]`` and a register of ``u_beam3``'s FFT (+0.180 ns),
and flat hold at the fast corner between ``u_beam3``'s result register and
``u_branch3/result_data[5]`` (+0.033 ns). The partition's hold at the fast
corner binds in the framer (``u_framer.smp_data_q[19]`` to
``u_framer.buffer[21][19]``), at the margin that its route stage repairs
to. Its SRAM address paths, +0.007 ns at 40e6814, now have the extra
margin of their own (design review C8).

Both levels, both modes and every corner: no transition, capacitance or
fanout miss; no clock-path slew over 0.35 ns (worst 0.168 ns in the
partition, 0.177 ns at the top, ``make check-clock-slew``); DRC, LVS and
antennas clean. Static IR drop: partition 0.058% VDD and 0.046% VSS, fed
at the top's straps; top 0.75% VDD and 0.71% VSS, fed at the outline.
Power on the workload: 69.8 mW a partition, 313.6 mW for the top with four
partitions. Utilization: partition 60.2%, top 65.7% of the core with the
partitions and SRAMs (sign-off's figure). Port skew at the slow aged
corner: partition 0.342 ns, top 0.188 ns on ``clk`` and 0.410 ns on
``reg_clk`` (limits 0.5 and 1.2 ns). Trunk report: empty at both levels
(657 and 457 trunk nets, the partitions' feeds included). Scan flush: the
partition's 4 chains of 1255 and 1256 flops and the top's 4 chains of 5538
to 5543 flops through the partitions and one of 90 on ``reg_clk`` all
shift.

The hand-off reports (``make handoff``, ``runs/handoff/``) give the same
aged figures and the fresh slow corner beside them: setup +0.720 ns
(partition) and +0.577 ns (top) in functional mode, so aging costs 0.117
and 0.271 ns.
