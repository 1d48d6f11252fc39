Sign-off figures by level and mode
==================================

Figures of the full sign-off runs ``dpc_beam.full`` and ``talus_dpc.full``
at 40e6814 (``report.json`` of each) and of the project's checks on the
same databases (``make project-checks``). Sign-off times each level
against its own extraction, the top with the partitions' timing views;
flat timing (``make check-flat-timing``) times the top's and the four
partitions' netlists together, each with its own extraction. Setup and
hold are the worst of register and port endpoints. Every TNS is 0, since
no endpoint fails.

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
     - +0.499 / +1.957
     - +0.202 / +0.007
     - (in the top's)
     - (in the top's)
     - 0.703
     - 64
   * - dpc_beam
     - shift
     - +27.675 / +28.957
     - +0.202 / +0.007
     - (in the top's)
     - (in the top's)
     - 0.703
     - 64
   * - talus_dpc
     - func
     - +0.261 / +2.255
     - +0.279 / +0.074
     - +0.352 / +0.202
     - +2.437 / +0.007
     - 0.710
     - 104
   * - talus_dpc
     - shift
     - +6.395 / +7.092
     - +0.278 / +0.074
     - +0.913 / +0.202
     - +4.757 / +0.007
     - 0.710
     - 104

The top's setup in functional mode binds at a scan output (``u_beam3``'s
``scan_out[1]`` to the port), +0.352 ns at registers. Flat hold at the fast
corner, +0.007 ns, is inside the partitions (an SRAM address register), the
same endpoint as the partition's own sign-off.

Both levels, both modes and every corner: no transition, capacitance or
fanout miss; no clock-path slew over 0.35 ns (worst 0.157 ns in the
partition, 0.192 ns at the top, ``make check-clock-slew``); DRC, LVS and
antennas clean (0 markers, 0 opens, 0 shorts, 0 nets over an antenna
rule). Static IR drop: partition 0.049% VDD and VSS, fed at the top's
straps; top 0.75% VDD and 0.68% VSS, fed at the outline. Power on the
workload: 69.6 mW a partition, 312.7 mW for the top with four partitions.
Utilization: partition 59.9% routed (``make check-floorplan-final``), top
65.7% of the core with the partitions and SRAMs (finish stage). Trunk
report: empty at both levels (639 and 439 trunk nets). Scan flush: the
partition's 4 chains of 1255 and 1256 flops and the top's 4 chains of 5538
to 5543 flops through the partitions and one of 90 on ``reg_clk`` all
shift.
