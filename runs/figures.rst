Sign-off figures by level and mode
==================================

Figures of release 1.5: the full sign-off runs ``dpc_beam.full`` on the
partition built at b9358b6, ``talus_dpc.full`` on the top built at aeeee88
and ``talus_dpc_eco.full`` on the cadence-count ECO applied to that top at
aeeee88 (``report.json`` of each). The ECO's top is the released top.
Release 1.4's figures (``dpc_beam.full`` at d349ef8, ``talus_dpc_eco.full``
at 6a3a271) are given beside them. Sign-off times each level against its own
extraction, the top with the partitions' timing views. Flat timing (``make
check-flat-timing``) times the top's and the four partitions' netlists
together on one SPEF per corner, in which every net that crosses a
partition's edge carries the top's wire and the partition's. Setup and hold
are the worst of register and port endpoints. Every TNS is 0, since no
endpoint fails.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup WNS, slow aged / fast (ns)
     - Hold WNS, slow aged / fast (ns)
     - Flat setup / hold WNS, slow aged and fast (ns)
     - Release 1.4: setup slow aged / hold fast (ns)
   * - dpc_beam
     - func
     - +0.445 / +1.973
     - +0.324 / +0.073
     - (in the top's)
     - +0.336 / +0.083
   * - dpc_beam
     - shift
     - +17.303 / +21.943
     - +0.324 / +0.060
     - (in the top's)
     - +17.145 / +0.039
   * - talus_dpc, before the ECO
     - func
     - +0.209 / +2.322
     - +0.202 / +0.056
     - +0.295 / +0.202; +2.274 / +0.056
     - +0.139 / +0.075 (release 1.3's top)
   * - talus_dpc, before the ECO
     - shift
     - +3.294 / +5.711
     - +0.202 / +0.056
     - +3.295 / +0.202; +5.716 / +0.056
     - +0.900 / +0.075 (release 1.3's top)
   * - talus_dpc_eco
     - func
     - +0.210 / +2.320
     - +0.202 / +0.059
     - +0.256 / +0.202; +2.275 / +0.058
     - +0.065 / +0.070; flat +0.065 / +0.070
   * - talus_dpc_eco
     - shift
     - +3.293 / +5.713
     - +0.202 / +0.059
     - +3.297 / +0.202; +5.715 / +0.058
     - +0.897 / +0.070; flat +0.900 / +0.070

The partition's setup in functional mode binds inside it, from
``u_coef_ram/b_rdata[3]`` to ``u_ramp.u_cmul.im_sum_q[15]`` (+0.445 ns). Its
worst shift setup is ``scan_en`` into
``u_fft.u_stage1.delay_read_address[5]``, and its worst hold is in shift at
the fast corner, ``smp_data[6]`` into ``u_framer.smp_data_q[6]`` (+0.060
ns), where the shift constraints keep a minimum input delay of 0 and the
route stage now repairs hold against it. The top before the ECO binds on the
output path from ``u_beam3``'s chain 1 to ``scan_out[1]`` (+0.209 ns), and
its worst register path is +0.320 ns (``u_framer.position[0]`` to
``g_link[0].u_cfg_tx.payload[38]``). In shift it binds on the bound of
``rst_n`` to the core reset's synchronizer (+3.294 ns), and its hold at the
fast corner binds at +0.056 ns from ``u_branch1/result_data[14]`` to
``u_egress.data_q2[38]``. Flat timing on it binds on the same output path
for setup (+0.295 ns) and on the same hold path (+0.056 ns). The ECO's top
binds from ``u_beam3/scan_out[1]`` to ``scan_out[1]`` (+0.210 ns), its
worst register path is +0.256 ns (``u_framer.position[0]`` to
``g_link[0].u_cfg_tx.payload[38]``, where flat timing binds), and its hold
at the fast corner binds from ``u_branch1/result_data[14]`` to
``u_egress.data_q2[38]`` (+0.059 ns).

Both levels, both modes and every corner: no transition, capacitance or
fanout miss (worst transition 0.701 ns in the partition at ``_66006_/GATE``;
at the ECO's top the pin worst against its limit is an SRAM input, 0.424 ns
against 0.595 ns); no clock-path slew over 0.35 ns (worst 0.173 ns in the
partition, 0.190 ns at the top before the ECO and 0.196 ns on the ECO's
top, ``make project-checks`` and ``make eco-checks``); DRC and LVS clean.
Sign-off's antenna check finds 0 nets at both levels. Static IR drop:
partition 0.057% VDD and 0.042% VSS, fed at ``u_beam3``'s strap crossings;
the ECO's top 0.67% VDD, 0.59% VSS, fed at the outline; 0.72% VDD, 0.64%
VSS for the block. Power on the workload: 60.0 mW a partition and 269.8 mW
for the ECO's top with four partitions (269.7 mW before the ECO).
Utilization: partition 58.8%, top 65.6%. Port skew at the slow aged corner:
partition 0.163 ns in functional mode and 0.259 ns in shift (limit 1.2 ns);
the ECO's top 0.266 ns on ``clk`` and 0.368 ns on ``reg_clk``. Trunk
report: empty at both levels (363 and 273 trunk nets, the top before the
ECO). Scan flush: the partition's 4 chains of 1255 and 1256 flops and the
ECO's top's 4 chains of 5539 to 5547 flops through the partitions and one
of 90 on ``reg_clk`` all shift. The partitions' registers lie -4.7 to +13.1
ps from the top's own by their mean late arrival in flat timing at the slow
aged corner before the ECO and -4.4 to +12.2 ps on the ECO's top (-19 to
+10 ps at release 1.4).

The hand-off reports of release 1.5 (``make handoff`` at aeeee88,
*Hand-off timing at the aged and the fresh slow corner*) give the fresh
slow corner's setup at +0.826 ns (partition) and +0.388 ns (the ECO's top)
in functional mode, against +0.445 and +0.210 ns aged.
