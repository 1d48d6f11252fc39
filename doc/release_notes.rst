Talus-DPC release 1.0
=====================

Commit: to be filled by the release run

Release 1.0 is the first hand-off of ``talus_dpc``, the four-beam delay and
Doppler precompensator, as a hard block for IHP SG13G2 at 133 MHz (7.5 ns)
at the slow corner with a 5% aging derate. It holds four hardened copies of
the partition ``dpc_beam``, the dwell sequencer, the twiddle table, the
ingress and egress pipelines and the register port.

Contents
--------

- The RTL of both levels, with ``DATAPATH_WIDTH`` at 12.
- The bit-exact reference model, the cycle model of the SRAM schedule, the
  top-level testbench with its cases, and the unit benches.
- The constraints of both levels in the functional and shift modes, and the
  pin order file of each level.
- The flow from RTL to GDS for both levels, and the sign-off configuration
  of each.
- The hand-off views of both levels from ``make handoff``: GDS, LEF,
  Liberty at the aged slow, fresh slow, typical and fast corners, netlists
  with and without supply pins, SPEF at max, nominal and min RC, the SDC of
  each mode, the pin file and the timing reports.
- *Talus-DPC specification*, *Talus-DPC interface*, *Talus-DPC integration
  notes*, *Talus-DPC design review* and the run records.

Figures
-------

The figures below are those of the sign-off runs at 40e6814. The release
run replaces them with its own, each naming its run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Run
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - ``dpc_beam.full``, ``talus_dpc.full``, 40e6814
   * - setup WNS, slow aged, functional
     - +0.499 ns
     - +0.261 ns (+0.352 ns to registers)
     - the same
   * - hold WNS, fast
     - +0.007 ns
     - +0.074 ns
     - the same
   * - static IR drop, VDD and VSS
     - 0.049%, 0.049%
     - 0.75%, 0.68%
     - the same
   * - power on the workload, typical
     - 69.6 mW
     - 312.7 mW with four partitions
     - the same
   * - logic cells (plan)
     - 30,871 (17,500)
     - 3,783 (10,000)
     - the same
   * - die
     - 1479.84 x 1277.64 um
     - 4639.36 x 2635.34 um less a 1579.84 x 1137.54 um notch
     - the same
   * - latency, every sample
     -
     - 842 cycles
     - ``talus_dpc.full`` bench, 40e6814
   * - datapath error at 12 bits, rms and worst
     - 5.7 LSB, 51 LSB
     -
     - ``make accuracy``, model at 7a4ab9b

Open
----

- The flow changed at 7a4ab9b, and both levels are being rebuilt and
  signed off again. The release run records the new figures and writes the
  hand-off views from the rebuilt databases.
- Gate-level simulation from random starts has not been run.
- The memory arrays have no test access, and no ATPG pattern set or fault
  coverage figure exists.
- No dynamic IR drop or electromigration analysis has been run, and the
  GDS has no metal fill.

Known weaknesses
----------------

- Thin margins. At 40e6814 partition hold at the fast corner is +0.007 ns
  (an SRAM address register), the top's removal at the fast corner
  +0.116 ns, the top's ``clk`` port skew 0.48 ns against a 0.5 ns limit,
  the top's worst transition 0.710 ns against 0.8 ns, the channels 39.84 um
  against a 40 um limit and the busiest channel mouth 55% of its tracks
  against 60%.
- Mutation check survivors. Partition mutants 25, 95 and 104 and top
  mutants 1 and 17 are not caught by the bench. Each changes internal
  state only, as reasoned in *Surviving mutants of the top* and *Surviving
  mutants of the partition*, and each needs a test or a proof
  (``make mutant-proofs``).
- Size against the estimate. The partition is 1.8 times its planned 17,500
  instances. The planned 14-bit datapath gave 36,112 logic cells, and
  about 2,300 cells go with each bit, so even the narrowest allowed width
  of 12 bits stays far above the plan. Each of the two general twiddle
  multipliers and the ramp multiplier is about 4,300 cells, and the two
  32-entry holding buffers that the schedule needs add 1,536 flip-flops.
  The partition's die is therefore 25% taller than the first plan. A
  three-multiplier complex product was not tried. The top's own logic is
  well under its estimate.
- Accuracy at 12 bits. Against a double-precision reference of the same
  processing, the output error is about 5.7 LSB rms (40 dB below a signal
  at 11 dB below full scale) on white and on QPSK input, and the worst
  error is 23 to 29 LSB at most settings and 51 LSB at a delay near the
  32-sample overlap. 14 bits would give 1.44 LSB rms.
- The clock insertion delay is large (about 4.9 ns at the top's port
  registers and 2.5 ns inside a partition, slow aged), and every port path
  pays part of it under the 5% derates.
- The further limits of the hand-off are listed in *Talus-DPC integration
  notes*, known limits.
