Talus-DPC release 1.1
=====================

Commit: the commit that carries these notes. Its layouts are the partition's
databases of 05dcc42 and the top's of 8740bf9.

Release 1.1 is the second hand-off of ``talus_dpc``, the four-beam delay and
Doppler precompensator, as a hard block for IHP SG13G2 at 133 MHz (7.5 ns)
at the slow corner with a 5% aging derate. It holds four hardened copies of
the partition ``dpc_beam``, the dwell sequencer, the twiddle table, the
ingress and egress pipelines and the register port.

Changes from release 1.0
------------------------

- The top's clock tree is balanced against each partition's insertion
  delay at the clock transition that the top delivers to the partition's
  pin. Release 1.0 measured it at an ideal edge, and by the latest arrival
  in flat timing ``u_beam0``'s registers were 62 ps after the top's. They
  are now within 30 ps at every corner (design review C9).
- The top is rebuilt from its floorplan with that balance. The partition
  and the RTL of both levels are unchanged.
- The trunk report takes a bent pin-access stub as pin access when every
  piece of it reaches the pin within 2.5 um (*Clock trunk layers*).
- The mutation survivor top mutant 17 is shown to change an output only
  for an ingress pattern that breaks the rule of 96 valid cycles a frame,
  and the cadence check is found not to detect such a pattern (design
  review C10, open).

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

The databases of release 1.1 are the partition's of 05dcc42 and the top's
of 8740bf9. The later commits change documents and checks only. The
release run from a fresh clone rebuilt them (see below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Run
   * - sign-off verdict, full and release
     - SIGNOFF PASS
     - SIGNOFF PASS
     - ``dpc_beam.full``, ``dpc_beam.release`` (05dcc42); ``talus_dpc.full``, ``talus_dpc.release`` (8740bf9)
   * - setup WNS, slow aged, functional
     - +0.603 ns
     - +0.306 ns
     - the ``.full`` runs
   * - setup WNS, fresh slow, functional
     - +0.720 ns
     - +0.577 ns
     - ``make handoff``, 8740bf9
   * - hold WNS, fast
     - +0.065 ns
     - +0.075 ns
     - the ``.full`` runs
   * - flat timing, setup slow aged and hold fast
     -
     - +0.180 ns, +0.033 ns
     - ``make check-flat-timing``, 8740bf9
   * - static IR drop, VDD and VSS
     - 0.058%, 0.046%
     - 0.75%, 0.71%
     - the ``.full`` runs
   * - power on the workload, typical
     - 69.8 mW
     - 313.6 mW with four partitions
     - the ``.full`` runs
   * - logic cells (plan)
     - 30,871 (17,500)
     - 3,783 (10,000)
     - the ``.full`` runs
   * - die (goal)
     - 1479.84 x 1277.64 um, 1,890,703 um2 (1,891,000)
     - 4639.36 x 2635.34 um, 12,226,291 um2 (12,227,000), less a 1579.84 x 1137.54 um notch
     - the ``.full`` runs
   * - partitions' clock against the top's registers, every corner
     -
     - -29 to +22 ps
     - finish stage and ``make check-flat-timing``, 8740bf9
   * - latency, every sample
     -
     - 842 cycles
     - ``talus_dpc.full`` bench
   * - datapath error at 12 bits, rms and worst
     - 5.7 LSB, 51 LSB
     -
     - ``make accuracy``, model at 7a4ab9b

Release run
-----------

``make signoff``, ``make handoff`` and ``make handoff-checks`` ran on a
fresh clone of 8740bf9 into an empty build folder, at eight threads, in
95 minutes (run release-1.1 in the run table).

- ``dpc_beam`` and ``talus_dpc``: SIGNOFF PASS (30 and 31 checks, the
  record compared).
- Every project check passed, and each of the seven bad cases failed,
  except the trunk report on the top, which failed ``u_beam1``'s bent
  pin-access stub under the rule of 8740bf9. With the clone moved to
  7c15467, whose trunk report takes a connected stub within 2.5 um of the
  pin as pin access, ``make check-trunks`` and ``check-trunks-bad`` pass,
  and the flow stages of both levels were current.
- Both levels' final DEF and netlist, the partition's LEF, timing views
  and insertion tables, and 36 text views of ``build/handoff`` (LEF,
  Liberty, netlists, SDC, timing reports, pin files) are byte for byte
  those of the databases above. The six SPEF files differ only in their
  ``*DATE`` line. The four GDS files differ only in the time stamps of
  their library and cell records, and KLayout's layout comparison finds
  their contents identical.
- ``make handoff-checks``: 22 views a level pass, and the four bad cases
  fail.

Open
----

- Top mutant 17 (``u_beam2``'s block parity) is a survivor, with neither a
  test nor a proof. It changes ``res_data`` only outside the rule of 96
  valid cycles a frame.
- The cadence check compares each frame's ``in_valid`` with the first
  frame's pattern and counts no samples, so a host that sends 95 or 97
  valid cycles a frame gets no cadence error and corrupted results
  (design review C10).
- The memory arrays have no test access, and no ATPG pattern set or fault
  coverage figure exists.
- No dynamic IR drop or electromigration analysis has been run, and the
  GDS has no metal fill.

Known weaknesses
----------------

- Thin margins. Hold at the fast corner is +0.065 ns in the partition,
  +0.075 ns at the top and +0.033 ns in flat timing, the top's removal at
  the fast corner +0.089 ns, the top's worst transition 0.722 ns against
  0.8 ns, the channels 39.84 um against a 40 um limit and the busiest
  channel mouth 55% of its tracks against 60%.
- Each partition's clock feed ends in a default-width Metal4 stub of about
  2 um at the partition's pin, which the trunk report takes as pin access.
  ``u_beam1``'s bends four times over 2.7 um, within 1.6 um of the pin.
- Mutation check survivors. Partition mutants 25, 95 and 104 and top
  mutant 1 are proved to change no output (``make mutant-proofs``); top
  mutant 17 is not.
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
- The clock insertion delay is large (5.2 ns at the top's registers and
  2.5 ns inside a partition, slow aged), and every port path pays part of
  it under the 5% derates.
- The further limits of the hand-off are listed in *Talus-DPC integration
  notes*, known limits.
