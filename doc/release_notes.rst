Talus-DPC release 1.2
=====================

Commit: the commit that carries these notes. Its layouts are the
partition's database at a76cb12 and the top's at 180844d.

Release 1.2 is the third hand-off of ``talus_dpc``, the four-beam delay and
Doppler precompensator, as a hard block for IHP SG13G2 at 133 MHz (7.5 ns)
at the slow corner with a 5% aging derate. It holds four hardened copies of
the partition ``dpc_beam``, the dwell sequencer, the twiddle table, the
ingress and egress pipelines and the register port.

Changes from release 1.1
------------------------

- The trunk report lists every clock trunk piece below Metal4 or narrower
  than the trunk rule, without the pin-access reach of release 1.1, and
  both levels' lists are empty (design review C11). Each partition feed
  now drops onto the partition's clock pin from Metal5, and the router's
  default-width patches at the trunk's via stacks are widened to the rule.
  The report is handed off as ``LEVEL_trunks.txt``.
- ``scan_en`` is timed in shift mode at both levels, on both edges and at
  every corner, and the flow times it too (C12). The partition gives it
  15 ns.
- Sizes are quoted from the runs that measure them, and ``make
  instance-counts`` gives the placed instances of each level by kind (C13).
- The partition's fast timing view is written without the output load and
  from the early clock-to-output arrivals, so the top's hold at the
  partition outputs agrees with flat timing (C14).
- GDS is written without time stamps, so a rebuild gives the same bytes
  (C15).
- The hand-off fast Liberty views of both levels are written like the
  partition's timing view, without the output load and from the early
  arrivals of each arc's own clock (C16). ``make handoff-checks`` also
  reads the trunk report back, and its bad case fails a report cut short.
- The top holds each diode for a partition input on a free site beside
  the pin, so that it joins the wire below Metal4: the kit's antenna deck
  made strict about diodes had read up to 799 against 200 at gates behind
  partition inputs, whose diodes had been legalized up to about 300 um
  away (C17). ``make check-antenna-strict`` runs that deck on both levels.
- The partition's route stage raises the driver of every net over 200 um
  to drive strength 2, after a transition miss on a 222 um net. Both levels
  are rebuilt from their floorplans. The RTL is unchanged.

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
  each mode, the pin file, the timing reports and the trunk report.
- *Talus-DPC specification*, *Talus-DPC interface*, *Talus-DPC integration
  notes*, *Talus-DPC design review* and the run records.

Figures
-------

The partition of release 1.2 is the database of a76cb12, and the top is
that of 180844d, rebuilt from its clock tree with the diodes held beside
the partition pins. The commits between them change the scripts of the
hand-off views and their check (92d688d), which leave the flow's outputs
unchanged, and documents and records. Release 1.1's figures are given
beside them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Release 1.1 (partition, top)
     - Run
   * - sign-off verdict, full and release
     - SIGNOFF PASS
     - SIGNOFF PASS
     - PASS, PASS
     - ``dpc_beam.full``, ``dpc_beam.release``, ``talus_dpc.full``, ``talus_dpc.release``
   * - setup WNS, slow aged, functional
     - +0.126 ns
     - +0.287 ns
     - +0.603, +0.306 ns
     - the ``.full`` runs
   * - setup WNS, fresh slow, functional
     - +0.269 ns
     - +0.520 ns
     - +0.720, +0.577 ns
     - ``make handoff``
   * - hold WNS, fast
     - +0.069 ns
     - +0.081 ns
     - +0.065, +0.075 ns
     - the ``.full`` runs
   * - flat timing, setup slow aged and hold fast
     -
     - +0.282 ns, +0.069 ns
     - +0.180, +0.033 ns
     - ``make check-flat-timing``
   * - ``scan_en`` in shift, setup slow aged and hold fast
     - +17.38 ns, +0.274 ns
     - +19.79 ns, +0.314 ns
     - not timed
     - sign-off's extraction (*Scan enable timing*)
   * - trunk list
     - empty (649 trunk nets)
     - empty (366 trunk nets)
     - 36, 40 pieces under the list rule
     - ``make check-trunks``
   * - static IR drop, VDD and VSS
     - 0.053%, 0.051%
     - 0.74%, 0.69%
     - 0.058% and 0.046%, 0.75% and 0.71%
     - the ``.full`` runs
   * - power on the workload, typical
     - 69.1 mW
     - 309.3 mW with four partitions
     - 69.8, 313.6 mW
     - the ``.full`` runs
   * - cells synthesized, logic cells (plan)
     - 38,354, 30,871 (17,500)
     - 3,944, 3,783 (10,000)
     - the same
     - the ``.full`` runs
   * - placed instances without fill, with fill
     - 42,565, 112,359
     - 10,099, 152,258; block 180,355 and 601,690 (plan about 80,000)
     - not counted
     - ``make instance-counts``
   * - die (goal)
     - 1479.84 x 1277.64 um, 1,890,703 um2 (1,891,000)
     - 4639.36 x 2635.34 um, 12,226,291 um2 (12,227,000), less a 1579.84 x 1137.54 um notch
     - the same
     - the ``.full`` runs
   * - latency, every sample
     -
     - 842 cycles
     - the same
     - ``talus_dpc.full`` bench
   * - datapath error at 12 bits, rms and worst
     - 5.7 LSB, 51 LSB
     -
     - the same
     - ``make accuracy``, model at 7a4ab9b

Release run
-----------

A fresh clone of ad312ca, which carries the top of 180844d, with an empty
build folder and an empty HOME ran ``make signoff``, ``make handoff`` and
``make handoff-checks`` at eight threads in 107 minutes. Both levels passed
sign-off (SIGNOFF PASS), every hand-off view was read back, and every
project check passed but the strict antenna check, which failed on the
partition's two SRAM pins as in the recorded build, so ``make signoff``
exited 2. The rebuilt netlists, DEF and GDS of both levels, the
partition's LEF and timing views and every hand-off view are byte for byte
those of the recorded build, the SPEF apart from its *DATE line, and every
sign-off figure equals the recorded runs' but the simulations' run times.

Before the top was rebuilt, a fresh clone of 92d688d with an empty build
folder and an empty HOME ran ``make signoff``, ``make handoff`` and
``make handoff-checks`` at eight threads in 99 minutes, and all three
passed: both levels SIGNOFF PASS,
every project check of that commit, and every hand-off view read back. It
rebuilt both levels' synthesized and final netlists, DEF and GDS, the
partition's LEF and timing views and every hand-off view byte for byte,
GDS included now that it carries no time stamps; the SPEF differs in its
*DATE line only. Every sign-off figure equals the recorded runs' but the
simulations' run times. 92d688d differs from a76cb12 in the scripts of the
hand-off views and in documents and records. An earlier fresh clone of
a76cb12 had rebuilt the partition byte for byte and stopped at its record
comparison, as that commit does not carry the records of release 1.2.

Open
----

- Top mutant 17 (``u_beam2``'s block parity) is a survivor, with neither a
  test nor a proof. It changes ``res_data`` only outside the rule of 96
  valid cycles a frame.
- The cadence check compares each frame's ``in_valid`` with the first
  frame's pattern and counts no samples, so a host that sends 95 or 97
  valid cycles a frame gets no cadence error and corrupted results
  (design review C10).
- Antennas at two SRAM pins (design review C17). The kit's deck made
  strict about diodes (``make check-antenna-strict``, part of ``make
  project-checks``) reports two SRAM input gates inside the partition at
  243.9 and 225.6 against 200, cumulative to Metal3, so ``make
  project-checks`` and ``make signoff`` fail. The top's gates behind
  partition inputs, up to 799.2 on the top of a76cb12, and a top hold
  cell at 202.6 are clean on the top of 180844d. Sign-off's antenna check
  and the kit's own deck pass both levels.
- The memory arrays have no test access, and no ATPG pattern set or fault
  coverage figure exists.
- No dynamic IR drop or electromigration analysis has been run, and the
  GDS has no metal fill.

Known weaknesses
----------------

- Thin margins. The partition's setup at the slow aged corner is
  +0.126 ns. Hold at the fast corner is +0.069 ns in the partition and in
  flat timing and +0.081 ns at the top, the top's removal at the fast
  corner +0.205 ns, the worst transitions 0.750 and 0.748 ns against
  0.8 ns, the channels 39.84 um against a 40 um limit and the busiest
  channel mouth 55% of its tracks against 60%.
- The partition's view carries its input checks without the partition's
  derates, so flat timing is the check for paths into the partitions
  (*Talus-DPC integration notes*, partition views at the boundary).
- The fast Liberty views carry one clock-to-output arc an output at its
  early arrival, so setup at the fast corner reads optimistic by the
  spread of an output's paths: up to 0.61 ns at the top (0.58 ns at
  ``reg_rdata`` on the top of a76cb12).
  Setup is judged at the slow corner.
- Mutation check survivors. Partition mutants 25, 95 and 104 and top
  mutant 1 are proved to change no output (``make mutant-proofs``); top
  mutant 17 is not.
- Size against the estimate. The partition is 1.8 times its planned 17,500
  instances in logic cells and 2.4 times in placed cells without fill. The planned 14-bit datapath gave 36,112 logic cells, and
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
- The clock insertion delay is large (5.1 ns at the top's registers and
  2.6 ns inside a partition, slow aged), and every port path pays part of
  it under the 5% derates.
- The further limits of the hand-off are listed in *Talus-DPC integration
  notes*, known limits.
