Talus-DPC release 1.4
=====================

Commit: the commit that carries these notes. Its layouts are the
partition's database built at d349ef8, unchanged from release 1.3, and the
top built as an ECO at 6a3a271 on release 1.3's routed top of eba28e8.

Release 1.4 is the fifth hand-off of ``talus_dpc``, the four-beam delay and
Doppler precompensator, as a hard block for IHP SG13G2 at 133 MHz (7.5 ns)
at the slow corner with a 5% aging derate. It holds four hardened copies of
the partition ``dpc_beam``, the dwell sequencer, the twiddle table, the
ingress and egress pipelines and the register port. It is signed off: the
partition, release 1.3's top and the ECO's top pass the sign-off command
and its release bars, and every project check passes on the release's
levels and on the ECO's top.

Changes from release 1.3
------------------------

- The cadence check counts frame 0's valid cycles (design review C10). A
  frame 0 of other than 96 valid cycles is a cadence error: the block
  stops in the first cycle of frame 1 with ``cadence_err`` set, ``out_valid``
  never rises for that start, and a restart counts a new frame 0
  (*Talus-DPC interface*, cadence). Release 1.3 counted no samples, so a
  host that sent 95 or 97 valid cycles in every frame got corrupted
  results with no flag.
- The change is an ECO on release 1.3's routed top. The RTL, model and
  bench changes are ``eco/cadence_count.patch``, applied to a copy of the
  sources; ``rtl/``, ``tb/`` and release 1.3's flow are unchanged, and
  ``make`` still rebuilds release 1.3's databases. The ECO adds 10
  registers, a clock gate with two clock buffers, and the logic of one
  substituted net, places them with every release cell locked, joins the
  new registers to the scan chains, and routes only the changed nets and
  those whose wire lay over a new cell. The new clock gate's output is a
  clock trunk net and is routed alone on Metal4 to TopMetal1 under the
  trunk rule.
- Against the ECO's targets: 82 cells added (at most 100), 0 removed (at
  most 20), 0 resized, 0 moved, 184 nets rerouted (at most 200). The ECO
  has its own sign-off configuration (``signoff/talus_dpc_eco.toml``) with
  the top's limits and a ``[frozen]`` table against release 1.3's top.
- The patched bench adds frames of 95 and 97 valid cycles, a later frame
  that breaks the pattern and a frame 0 of exactly 96 in an arrangement
  that no other run uses; each checks the error bit, the stop and the
  first output after a restart (*Cadence count ECO, talus_dpc*).
- ``make handoff`` writes the ECO's top as the released top, ``make
  signoff`` runs the ECO and its sign-off and the project checks on it
  (``make eco-checks``), and ``make instance-counts`` and the picture take
  the ECO's top.

Changes in release 1.3
----------------------

- Every SRAM input that logic drives, at both levels, has a diode held on
  the nearest free site in front of its pin, so the kit's antenna deck
  made strict about diodes finds no gate at either level. Release 1.2 failed that check on
  ``u_in_ram``'s ``B_ADDR[1]`` (243.9 against 200) and ``u_coef_ram``'s
  ``B_ADDR[6]`` (225.6), whose Metal3 runs were joined to their drivers
  only through Metal4 (design review C17). The procedure is shared with the
  top's partition-input diodes, one top hold cell read at 200.1 has a
  diode named in the top's ECO stage, and the check has a case drawn from
  the release 1.2 route that must fail.
- A failing project check now stands in ``signoff/pending`` for as long as
  it fails, and antennas are reported as three figures (C18).
- The partition's grid has Metal5 straps over a rail pair every 16 rows,
  joined to its TopMetal1 straps, and its IR drop is judged at
  ``u_beam3``'s feed points, the worse of the copies' two offsets (C19).
- The partition's functional inputs carry a minimum input delay of 0.1 ns,
  derived from the top's earliest launch, so hold repair no longer puts a
  1.28 ns delay cell in front of the sample registers. The partition's
  setup is +0.336 ns, against +0.126 ns (C20).
- The flow's wire estimate is fitted per layer to extraction, one set a
  level, and only drivers of nets over 400 um are raised (25 and 100
  drivers, against 439 and 503). The worst transitions are 0.664 and
  0.550 ns, against 0.750 and 0.748 ns (C21).
- The top squares the router's last narrow patches on its clock trunk, so
  the trunk report stays empty.
- ``make mutant17-side`` runs the side-by-side simulation of top mutant 17,
  the hand-off excerpts can name a commit per level, and flat timing has a
  bad case at the slow aged corner (C22, C23).
- Both levels are rebuilt from their floorplans. The RTL is unchanged.

Contents
--------

- The RTL of both levels, with ``DATAPATH_WIDTH`` at 12.
- The bit-exact reference model, the cycle model of the SRAM schedule, the
  top-level testbench with its cases, and the unit benches.
- The constraints of both levels in the functional and shift modes, and the
  pin order file of each level.
- The flow from RTL to GDS for both levels, and the sign-off configuration
  of each.
- The cadence-count ECO: its patch in ``eco/``, its flow
  (``mk/eco_flow.mk``, ``flow/eco``, ``scripts/eco_*``) and its sign-off
  configuration.
- The hand-off views of both levels from ``make handoff``, the top's from
  the ECO's database: GDS, LEF,
  Liberty at the aged slow, fresh slow, typical and fast corners, netlists
  with and without supply pins, SPEF at max, nominal and min RC, the SDC of
  each mode, the pin file, the timing reports and the trunk report.
- *Talus-DPC specification*, *Talus-DPC interface*, *Talus-DPC integration
  notes*, *Talus-DPC design review* and the run records.

Figures
-------

The partition is release 1.3's. The top's figures are the ECO's, with
release 1.3's top beside them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition (d349ef8)
     - Top (ECO, 6a3a271)
     - Release 1.3 top (eba28e8)
     - Run
   * - sign-off verdict, full and release
     - SIGNOFF PASS
     - SIGNOFF PASS
     - PASS, PASS
     - ``dpc_beam.full``, ``dpc_beam.release``, ``talus_dpc_eco.full``, ``talus_dpc_eco.release``
   * - ECO changes: cells added, removed, resized, moved; nets rerouted
     -
     - 82, 0, 0, 0; 184 (targets 100, 20, 0, 0; 200)
     -
     - ``talus_dpc_eco.full`` (frozen, goals)
   * - project checks
     - every check passes
     - every check passes on the ECO's top
     - every check passes
     - ``make project-checks``, ``make eco-checks``
   * - setup WNS, slow aged, functional
     - +0.336 ns
     - +0.065 ns
     - +0.139 ns
     - the ``.full`` runs
   * - setup WNS, fresh slow, functional
     - +0.746 ns
     - +0.321 ns
     - +0.321 ns
     - ``make handoff``
   * - hold WNS, fast
     - +0.039 ns (shift), +0.083 ns (functional)
     - +0.070 ns
     - +0.075 ns
     - the ``.full`` runs
   * - setup and hold TNS, every corner and mode
     - 0, 0
     - 0, 0
     - 0, 0
     - ``make handoff`` timing reports
   * - flat timing, setup slow aged and hold fast
     -
     - +0.065 ns, +0.070 ns
     - +0.142 ns, +0.075 ns
     - ``make eco-checks``, ``make check-flat-timing``
   * - ``scan_en`` in shift, setup slow aged and hold fast
     - +17.14 ns, +0.349 ns
     - +19.08 ns, +0.272 ns
     - +19.08 ns, +0.355 ns
     - sign-off's extraction (*Scan enable timing*)
   * - worst transition, slow aged
     - 0.664 ns
     - 0.550 ns
     - 0.550 ns
     - the ``.full`` runs
   * - antennas: sign-off, the kit's deck, the strict deck
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - the ``.full`` runs, the kit's deck by hand, ``make check-antenna-strict`` and ``make eco-checks``
   * - trunk list
     - empty (643 trunk nets)
     - empty (460 trunk nets)
     - empty (459 trunk nets)
     - ``make check-trunks``, ``make eco-checks``
   * - static IR drop, VDD and VSS
     - 0.050%, 0.048% (at ``u_beam3``'s feeds)
     - 0.75%, 0.69%
     - 0.75%, 0.69%
     - the ``.full`` runs
   * - power on the workload, typical
     - 69.4 mW
     - 312.0 mW with four partitions
     - 311.9 mW
     - the ``.full`` runs
   * - cells synthesized, logic cells (plan)
     - 38,354, 30,871 (17,500)
     - 4,019, 3,861 (10,000)
     - 3,944, 3,783
     - the ``.full`` runs
   * - placed instances without fill, with fill
     - 42,641, 112,264
     - 10,740, 153,018; block 181,300 and 602,070 (plan about 80,000)
     - 10,648, 152,989; block 181,208 and 602,041
     - ``make instance-counts``
   * - die (goal)
     - 1479.84 x 1277.64 um, 1,890,703 um2 (1,891,000)
     - 4639.36 x 2635.34 um, 12,226,291 um2 (12,227,000), less a 1579.84 x 1137.54 um notch
     - the same
     - the ``.full`` runs
   * - latency, every sample
     -
     - 842 cycles
     - 842 cycles
     - ``talus_dpc_eco.full`` bench
   * - datapath error at 12 bits, rms and worst
     - 5.7 LSB, 51 LSB
     -
     - the same
     - ``make accuracy``, model at 7a4ab9b

Release run
-----------

A fresh clone of 6a3a271 with an empty build folder and an empty HOME ran
``make signoff``, ``make handoff`` and ``make handoff-checks`` at eight
threads in 159 minutes. It rebuilt release 1.3's levels, the ECO and every
hand-off view byte for byte, except 18 hand-off reports that print the
build folder's path; the three sign-off runs passed, and so did ``make
handoff`` and ``make handoff-checks``. ``make signoff`` failed all the
same: the ECO's clock slew and flat timing checks were served the release
top's extraction of the same file name and stopped as unable to run
(design review C25). The cache is keyed by content from 65239c7, and the
two checks then passed on that clone's databases. A fresh clone of
65239c7, after which only documents and run records changed, with an
empty build folder and an empty HOME
then ran the same three targets at eight threads in 179 minutes, and all
three passed: the three sign-off runs SIGNOFF PASS, every project check on
the release's levels and on the ECO's top passed and each bad case failed,
and every hand-off view was read back. Its databases and views are byte
for byte those of the recorded build, except 18 hand-off reports that
print the build folder's path. That clone had no locked limits beside it, so its three sign-off
runs did not compare the lock (``lock`` not applicable); ``signoff run
--only lock`` on each configuration in the clone afterwards, with the
limits in place, passed, and the first clone, on the same databases,
compared the lock in its full runs.

Open
----

- Top mutant 17 (``u_beam2``'s block parity) is a survivor, with neither a
  test nor a proof. It changes ``res_data`` only outside the rule of 96
  valid cycles a frame, which release 1.4 now stops with the cadence
  error, and ``make eco-mutant17-side`` finds no difference in 6,000 seeds
  at 96 on the patched RTL.
- The memory arrays have no test access, and no ATPG pattern set or fault
  coverage figure exists.
- No dynamic IR drop or electromigration analysis has been run, and the
  GDS has no metal fill.

Known weaknesses
----------------

- Thin margins. The top's setup at the slow aged corner is +0.065 ns, in
  sign-off and in flat timing, on the sequencer path from
  ``u_reg_access.address[3]`` to ``u_sequencer.blocks_left[3]``, four of
  whose nets the ECO routed again (release 1.3: +0.139 ns). Hold at the
  fast corner is +0.039 ns in the partition in shift, +0.070 ns at the top
  and in flat timing, from the ECO's ``miscount`` register to
  ``u_egress.out_data[94]``'s scan input, the top's removal at the fast corner
  +0.156 ns, the top's clock-path slew 0.255 ns against 0.35 ns, the
  channels 39.84 um against a 40 um limit and the busiest channel mouth
  55% of its tracks against 60%.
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
