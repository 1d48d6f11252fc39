Talus-DPC release 1.9
=====================

Commit: the commit that carries these notes. Its partition is release
1.8's layout, built again at d4cfd53 to the same figures; its top was laid
out at d4cfd53.

Release 1.9 is the tenth hand-off of ``talus_dpc``. It mends an antenna
fault of release 1.8's top that sign-off does not see; the RTL, the
function, the pins, the bench and the partition are unchanged. Both levels
pass the sign-off command (``dpc_beam.full``; ``talus_dpc.record`` and
``talus_dpc.release``, whose figures are recorded in ``runs/signoff.csv``).

Changes from release 1.8
------------------------

- **SRAM input antennas at the top.** The kit's antenna deck made strict
  about diodes read 247 on Metal2 at
  ``u_sched_ram/g_wide.u_macro/A_ADDR[4]`` of release 1.8: its diode was
  joined to the pin's Metal2 only through a higher metal, and the router's
  antenna check, which divides only the routed metal by an SRAM's gate
  area, passed it. The top's flow now reads copies of the SRAM LEFs whose
  input gate areas are scaled by (200 - c) / 200, c being the ratio that
  the metal inside the macro already reaches at the pin, so the antenna
  rounds after each detailed route see and repair such a net (31 nets and
  44 diodes in the final route). The strict deck reports no gate at either
  level (*SRAM input antennas at the top, release 1.9*).
- **Timing.** The top's worst setup path is now in its own logic,
  ``u_framer.position[3]`` to ``g_link[3].u_cfg_tx.payload[9]``, at
  +0.205 ns at the top and flat (release 1.8: +0.264 ns at
  ``scan_out[2]``, +0.350 ns flat); hold +0.079 ns at the top. The
  partition's figures are release 1.8's.
- **Power.** The top with its four partitions takes 275.2 mW (275.2 mW);
  the flat block's clock power on the workload is 74.97 mW (74.98 mW).

Open in release 1.9
-------------------

- The flat block's clock power on the workload is 74.97 mW against its
  72.94 mW ceiling, cause not traced.
- At the top, 239 standard cells lie farther than 200 um from a spare flop
  (worst 323.8 um), as in release 1.8.
- The top's setup margin, +0.205 ns against the +0.2 ns asked, is thin;
  its path was not traced.
- ``make signoff`` was not run as one command or from a fresh clone; its
  steps were run in the working tree from an empty build folder.
- The hand-off excerpts and the picture are release 1.7's, and ``make
  instance-counts`` was not run.
- Surviving mutants as in release 1.8.

Talus-DPC release 1.8
=====================

Commit: the commit that carries these notes. Its layouts are the partition
and the top built at 3c5f157 in a fresh clone.

Release 1.8 is the ninth hand-off of ``talus_dpc``, the four-beam delay and
Doppler precompensator, as a hard block for IHP SG13G2 at 133 MHz (7.5 ns)
at the slow corner with a 5% aging derate. It brings the partition's clock
insertion back within its target and lays both levels out again from the
RTL of release 1.7; the function, the pins and the bench are unchanged.
The partition passes the sign-off command (``dpc_beam.full``) and the top
passes every check of it but the comparison with the record of release
1.7, which the new layout changes; both levels' figures are recorded again
(see *Open in release 1.8*).

Changes from release 1.7
------------------------

- **Partition clock tree.** The tree builder brought every group of the
  partition's sinks to the latest group, the SRAM wrappers' gated
  read-data registers, with delay buffers: two ahead of every ungated
  register and six or seven ahead of each SRAM. The flow now removes them,
  and the register tree's top buffer that drove only its H-tree root, and
  then lays the pin run with a repeater. The late mean insertion from the
  pin is 1.460 ns at the slow aged corner against at most 1.6 ns (release
  1.7: 1.617 ns), 1.366, 0.842 and 0.588 ns midway at the slow aged,
  typical and fast corners. The gated registers come about 0.2 ns after the
  ungated ones and the SRAMs' clock pins about 0.5 ns before the registers
  (*Partition clock insertion, release 1.8*).
- **Timing.** Partition setup +0.408 ns (release 1.7: +0.544 ns), on a
  path from a gated read-data register of ``u_coef_ram``; top setup
  +0.264 ns at ``scan_out[2]`` (+0.251 ns); hold +0.077 ns in the
  partition and +0.079 ns at the top. The top's port registers see
  ``clk`` 2.836 ns after the port at the slow aged corner, midway
  (3.039 ns).
- **Power.** The partition's clock power on its workload is 15.74 mW
  (16.69 mW) and the top with its four partitions takes 275.2 mW
  (280.2 mW).
- **Datapath accuracy.** The specification states the range of ramp
  delays, 0 to 32 samples, and the error at 32 samples: 85 LSB worst and
  9.0 LSB rms at 12 bits.

Open in release 1.8
-------------------

- The flat block's clock power on the workload is 74.98 mW against its
  72.94 mW ceiling (release 1.7: 79.31 mW), cause not traced.
- At the top, 239 standard cells lie farther than 200 um from a spare flop
  (worst 323.8 um), two more than release 1.7's 237 (worst 324.2 um).
- Sign-off record: the fresh clone's ``make signoff`` at 3c5f157 stopped on
  ``talus_dpc.full``'s comparison with release 1.7's record (2636 excepted
  endpoints against 2634); the records were then written again from the
  same databases. ``make signoff`` has not been run again from a fresh
  clone with the new records.
- Surviving mutants as in release 1.7: at the top 1, 17 and 95
  (``u_beam3.reset_q`` stuck at 1), in the partition 17 (``reset_q`` stuck
  at 1), 25, 95 and 102. A shadow comparison over the bench's runs showed
  no output difference for the two ``reset_q`` mutants, which is not a
  proof.
- Carried: no ATPG or fault coverage figure, no dynamic IR or
  electromigration analysis, the partition over its size estimate, and
  5.7 LSB rms at 12 bits (85 LSB worst at a 32-sample delay).

Release 1.7
-----------

Commit: 4bdf6ca. Its layouts are the partition
built at 219c728 and the top built at 219c728 and again from its clock
stage at 250ef4f, signed off at eaa16f3.

Release 1.7 is the eighth hand-off of ``talus_dpc``, the four-beam delay
and Doppler precompensator, as a hard block for IHP SG13G2 at 133 MHz
(7.5 ns) at the slow corner with a 5% aging derate. It mends two faults of
the core reset ``rst_n`` and lays both levels out again from the mended
RTL. The frame 0 count and the interrupt on a cadence error, which
releases 1.4 to 1.6 added as ECOs on routed tops, are now part of the RTL,
so no ECO is applied. The partition and the top pass the sign-off command
(``dpc_beam.full``, ``talus_dpc.full``). A fresh clone of 8a585ed rebuilt
both levels with ``make signoff`` and gave the same figures, and its
hand-off views passed their checks. Both levels pass the release bars
(``dpc_beam.release``, ``talus_dpc.release``).

Changes from release 1.6
------------------------

- **Held accesses through a core reset.** A core reset clears the register
  port's held acknowledgement, so ``reg_ack`` falls as ``rst_n`` falls and
  stays low through the reset. An access whose ``reg_req`` is still high
  when the reset ends is performed again and acknowledged then, and one
  already released is not (*Talus-DPC interface*, Resets). Up to release
  1.6 a held ``CTRL.run = 1`` write was undone by the reset and lost.
- **Core reset in step with clk.** The core reset's synchronizer on
  ``clk`` passes both edges through two stages without an asynchronous
  clear, and the branch and partition copies are registers, so the top's
  registers enter reset after the second rising edge after ``rst_n``
  falls and the partitions' two edges later. The SRAM wrappers clear their
  control registers synchronously, so no control input of the 18 macros
  changes between clock edges.
- **Bench.** The reset run adds ``held_access`` and ``sram_steps``, and
  ``make sram-steps`` binds a checker into each macro that fails on any
  control change away from a rising edge of its clock. Both fail on the
  RTL of release 1.6 (*Core reset in step with clk, release 1.7*).
- **Flat timing.** A spare's output is accepted without parasitics only
  where its net reaches no other pin, each net of a bus connection counted
  on its own, with bad cases for a spare wired to a scalar pin and to one
  bit of a bus pin.
- **ECO flows.** The cadence-count ECO, the metal-only change, their
  patches under ``eco/`` and their configurations stay in the tree outside
  ``make signoff`` and CI, and run at e1070c9.

Open in release 1.7
-------------------

- At the top, 237 standard cells lie farther than 200 um from a spare
  flop (worst 324.2 um), in the narrow rows of the channels.
- The partition's late mean clock insertion is 1.617 ns against 1.6 ns
  (release 1.6: 1.537 ns), and the flat block's clock power is 79.31 mW
  against its 72.94 mW ceiling.
- New surviving mutants: ``u_beam3.reset_q`` stuck at 1 at the top and
  ``reset_q`` stuck at 1 in the partition. A shadow comparison over the
  bench's runs showed no output difference, which is not a proof.
- Carried: no ATPG or fault coverage figure, no dynamic IR or
  electromigration analysis, the partition over its size estimate, and
  5.7 LSB rms at 12 bits.

Release 1.6
-----------

Commit: e1070c9. Its layouts are the partition
and the top rebuilt at 09b10fa and later commits of this release, the
cadence-count ECO applied to that top, and the metal-only ECO on the
cadence ECO's top, which is the released top.

Release 1.6 is the seventh hand-off of ``talus_dpc``, the four-beam delay
and Doppler precompensator, as a hard block for IHP SG13G2 at 133 MHz
(7.5 ns) at the slow corner with a 5% aging derate. Both levels now carry
groups of spare cells, and the released top raises ``reg_irq`` on a cadence
error as well as on a dwell change, by a change made on Metal1 to Metal3
and Via1 and Via2 alone with three of the top's spares. The RTL and the
bench of the base are release 1.5's; the new behaviour is a patch under
``eco/`` (``cadence_irq.patch``), applied after the cadence count patch.

Changes from release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~

- **Spare cells.** Groups of inverters, NAND2, NOR2, an AND-OR gate (and a
  mux in the partition), an XOR and scan flops with reset are placed after
  global placement by a rule applied to the placed database, so that every
  standard cell has each kind of spare within 200 um (*Talus-DPC
  specification*, spare cells; design review S1 to S4). Inputs are tied
  low through tie cells, outputs are open, the logic and ties are
  ``dont_touch``, and the flops are clock sinks and sit in the scan chains
  (*Spare cells, both levels*).
- **Clock trees.** Insertion figures are quoted late and midway, and the
  late figure binds (design review L1). The partition's pin run takes a
  repeater per 1000 um and its H-tree a buffer every 350 um, and the top's
  trees take 350 um too. The top's spare flops outside its regions of
  logic hang on two branches of their own, brought near the mean for
  shift's port skew. The egress offset of 0.2 ns is declared in the
  specification and in each top configuration (``[[timing.offset]]``).
- **Targets that fail.** Each configuration carries a setup goal of
  +0.2 ns, and ``make clock-report`` fails on the insertion, balance and
  clock power targets, each with a bad case (design review L2).
- **Cadence ECO.** ``make check-eco-setup`` compares every endpoint's setup
  and hold in every mode and corner against the base (design review L3).
  The ECO keeps the new flops' resets on the reset source, joins the new
  scan enable pins to one copy of its tree, joins the new flops to each
  chain as one segment, buffers every new load on a release net beside its
  driver (``eco_load_*``), frees held nets that block its trunk in a
  session of their own, and leaves spare cells out of its netlist check.
- **Base top.** The last repair stage is ``resize``; it reads the trial
  route's parasitics before the constraints at the slow corner alone, so it
  counts the port budgets from sign-off's register. The base still repairs
  ``in_valid`` against 3.55 ns for the cadence ECO, as the specification
  now states (design review L4).
- **Metal-only ECO.** ``talus_dpc_metal`` wires a spare NOR2, inverter and
  ``clk`` flop of the group nearest the status register as
  ``u_reg_access.irq_level``, which feeds the interrupt's synchronizer
  (*Talus-DPC interface*, interrupt; *Metal-only ECO, talus_dpc*).
- **Scripts.** The ECO's cell script is plain commands with procs only for
  repeated work, and run history has left the flow's comments for the run
  records (design review L8).

Open in release 1.6
~~~~~~~~~~~~~~~~~~~

- At the top, 238 standard cells lie farther than 200 um from a spare
  flop (worst 323.2 um), in the narrow rows of the channels, where a spare
  flop does not fit and legalization moved it away.
- The strict antenna deck reads two gates of ``u_sched_ram/rdata[50]`` at
  201.2 against 200 on the rebuilt tops; a named diode in the resize stage
  would mend it and was not built.
- The cadence ECO's endpoint comparison and the other items of
  ``signoff/pending``.
- No fresh clone of release 1.6 ran ``make signoff``.

Release 1.5
-----------

Commit: the commit that carries these notes. Its layouts are the
partition's database built at b9358b6, the top built at aeeee88 on that
partition, and the cadence-count ECO applied at aeeee88 to that top.

Release 1.5 is the sixth hand-off of ``talus_dpc``, the four-beam delay and
Doppler precompensator, as a hard block for IHP SG13G2 at 133 MHz (7.5 ns)
at the slow corner with a 5% aging derate. It holds four hardened copies of
the partition ``dpc_beam``, the dwell sequencer, the twiddle table, the
ingress and egress pipelines and the register port. The RTL, the function
and the testbench are release 1.4's. Release 1.5 rebuilds the clock trees of
both levels for insertion delay, rebuilds both levels from their floorplans,
and applies the cadence-count ECO again to the rebuilt top with the ECO flow
reworked after review. The partition passes the sign-off command and its
release bars (``dpc_beam.full``, ``dpc_beam.release``), the top rebuilt at
aeeee88 passes the sign-off command and its release bars (``talus_dpc.full``,
``talus_dpc.release``), and so does the ECO's top on it
(``talus_dpc_eco.full``, ``talus_dpc_eco.release``). ``make handoff`` and
``make handoff-checks`` pass, and so does every check of ``make
project-checks`` and ``make eco-checks``, with each bad case failing. The
top built first at e89ef8d missed the setup target by 4 ps and the clock
balance by 0.4 ps; the top of aeeee88 meets both (*Clock trees,
talus_dpc*). A fresh clone of 63e49d9 passed ``make signoff``, ``make
handoff`` and ``make handoff-checks`` (*Release run*).

Changes from release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~

- The partition's clock tree is built with a buffer every 300 um on the
  builder's H-tree instead of every 100 um, and the 696 um run from the
  clock pin to the two roots is driven by one ``sg13g2_buf_16`` at the pin,
  with a repeater every 700 um where a run is longer. The builder's and the
  flow's long-wire repair of the clock are gone, and the leaf clusters use
  ``sg13g2_buf_8``. The mean arrival from the pin at the slow aged corner
  fell from 2.563 to 1.520 ns, and a register now sits 7 to 12 buffers
  below the pin instead of 18 to 24 (*Clock tree, dpc_beam*).
- The top's trunk has repeaters at most 1000 um apart, spread evenly along
  each branch. Branches are balanced without the ``sg13g2_buf_4`` chains
  of earlier releases: an early branch is laid again with one more repeater
  along its own route for each 0.15 ns that it is early, in up to four
  rounds, and each clock gate takes its clock from the net of its region's
  tree whose arrival suits it, with one or two buffers in front. The trial
  route's extraction trims each partition's branch head last. The mean
  arrival at the top's registers fell from 5.099 to 2.989 ns at the slow
  aged corner (finish stage, midway), 20 to 25 buffers below the pin
  instead of 35 to 39, with 592 clock buffers instead of 773 and 208 hold
  cells instead of 403 (*Clock trees, talus_dpc*; the top of aeeee88).
- The top's ECO stage resizes cells against the trial route's extraction,
  to a setup margin of 0.35 ns. The global route's estimate had read the
  worst path 0.2 ns better than extraction, and the final route missed
  setup by 0.024 ns without it; with a 0.25 ns margin the top of e89ef8d
  closed at +0.196 ns, 4 ps short of the target, on a scan exit that the
  trial route had read at +0.266 ns.
- The top's repair plan reads the trial route's parasitics again after each
  clock edit that inserts a buffer (design review K8). OpenSTA had dropped
  the wire of the trunk net feeding each head once a buffer was tried on
  it, so the plan read the branches behind a buffer 45 to 72 ps early and
  left ``u_beam0`` 50.4 ps ahead of the top's registers in flat timing on
  the top of e89ef8d. On the top of aeeee88 the partitions lie -4.7 to +13.1
  ps from the top's registers. A repeater halfway along the scan exits'
  long channel nets was tried at 1703184 and withdrawn: it cost
  ``scan_out[2]`` 0.21 ns.
- The partition's hold is repaired against the shift mode's zero minimum
  input delay as well as the functional 0.1 ns. The first rebuilt
  partition missed hold in shift by 6 ps at ``tw_data[23]``, and a 0.1 ns
  shift minimum was withdrawn because sign-off's shift limit allows no
  minimum above 0.
- The top's repair keeps 0.55 ns of extra margin on the ``in_valid`` check
  into the output registers, whose path the cadence ECO lengthens by about
  0.24 ns with the release's cells held. With 0.3 ns the ECO's top read
  +0.109 ns against its base's +0.294 ns, and with none it missed setup by
  0.025 ns at ``u_egress.out_data[36]``.
- The cadence-count ECO is reworked (design review K1, K3, K4). New cells
  go to the nearest free sites with no held Metal1 or Metal2 wire over
  them, ECO routing stays below TopMetal1, and every rerouted net is
  written with its cause (``reroutes.rpt``). On release 1.4's base this
  took the rerouted nets from 184 to 114. A new flop joins the scan chain
  only where neither hop captures more than 0.1 ns late, and the new clock
  gate takes its clock from the tree level whose arrival matches its
  partner registers (its branch moved from +0.275 to -0.068 ns on release
  1.4's base). Each kind of added cell has its own ``[frozen]`` exception,
  ``repair_design`` holds the release's cells by ``dont_touch``, and
  ``make check-eco-setup`` compares the ECO's setup with its base top's.
- Review fixes K5 to K7: the documents' labels are checked against the
  databases, flat timing has a hold bad case at the fast corner, and the
  scan port budgets and the reset route's margin are derived in
  *Talus-DPC integration notes*.
- ``make clock-report`` writes each level's insertion, depth, clock cells
  by kind and hold cells at three corners, and the clock power of the flat
  block with four partitions on the workload. ``make signoff`` runs it with
  its bad case.
- Stage stamps name the build folder by a token, so a stage stays current
  by the content of its inputs whether ``make`` is given the link or the
  folder it points to.
- *Talus-DPC specification* gives the clock targets of this release
  (clocking, clock tree depth), and *Talus-DPC design review* records the
  review of that section (D1 to D5) and of release 1.4 (K1 to K7), and the
  repair plan's fault found on the first rebuilt top (K8).

Changes in release 1.4
----------------------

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
  the nearest free site in front of its pin, so the kit's antenna deck made
  strict about diodes finds no gate at either level. Release 1.2 failed that
  check on ``u_in_ram``'s ``B_ADDR[1]`` (243.9 against 200) and
  ``u_coef_ram``'s ``B_ADDR[6]`` (225.6), whose Metal3 runs were joined to
  their drivers only through Metal4 (design review C17). The procedure is
  shared with the top's partition-input diodes, one top hold cell read at
  200.1 has a diode named in the top's ECO stage, and the check has a case
  drawn from the release 1.2 route that must fail.
- A failing project check now stands in ``signoff/pending`` for as long as
  it fails, and antennas are reported as three figures (C18).
- The partition's grid has Metal5 straps over a rail pair every 16 rows,
  joined to its TopMetal1 straps, and its IR drop is judged at ``u_beam3``'s
  feed points, the worse of the copies' two offsets (C19).
- The partition's functional inputs carry a minimum input delay of 0.1 ns,
  derived from the top's earliest launch, so hold repair no longer puts a
  1.28 ns delay cell in front of the sample registers. The partition's setup
  is +0.336 ns, against +0.126 ns (C20).
- The flow's wire estimate is fitted per layer to extraction, one set a
  level, and only drivers of nets over 400 um are raised (25 and 100
  drivers, against 439 and 503). The worst transitions are 0.664 and 0.550
  ns, against 0.750 and 0.748 ns (C21).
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
- The flow from RTL to GDS for both levels, the clock tree report, and the
  sign-off configuration of each level.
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

Release 1.4's figures are those of the partition built at d349ef8 and of
the ECO built at 6a3a271 on the top of eba28e8. Release 1.5's are those of
the partition built at b9358b6 (``dpc_beam.full``) and of the ECO applied
at aeeee88 to the top built at aeeee88 (``talus_dpc_eco.full``), with the
top before the ECO (``talus_dpc.full``) where it is named. Arrivals are
mean arrivals at the slow aged corner, and power is on the workload at the
typical corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
     - Run of release 1.5
   * - sign-off, full and release
     - PASS at each level
     - dpc_beam PASS, PASS; talus_dpc PASS, PASS; talus_dpc_eco PASS, PASS
     - the ``.full`` and ``.release`` runs
   * - ECO changes: cells added, removed, resized, moved; nets rerouted
     - 82, 0, 0, 0; 184 (targets 100, 20, 0, 0; 200)
     - 73, 0, 0, 0; 105 (targets 100, 0, 0, 0; 120)
     - ``talus_dpc_eco.full`` (frozen, goals)
   * - setup WNS, slow aged: partition, top before the ECO, ECO's top
     - +0.336, +0.139, +0.065 ns
     - +0.445, +0.209, +0.210 ns
     - the ``.full`` runs
   * - hold WNS, fast: partition (shift), top before the ECO, ECO's top
     - +0.039, +0.075, +0.070 ns
     - +0.060, +0.056, +0.059 ns
     - the ``.full`` runs
   * - flat timing, setup slow aged and hold fast
     - +0.065, +0.070 ns (ECO's top)
     - +0.295, +0.056 ns (top before the ECO); +0.256, +0.058 ns (ECO's top)
     - ``make project-checks``, ``make eco-checks``
   * - ``clk`` mean arrival, slow aged: partition from its pin, top's registers
     - 2.563, 5.101 ns
     - 1.520, 2.992 ns
     - ``dpc_beam.full``, ``talus_dpc_eco.full``
   * - buffers from the clock pin to a register: partition, top
     - 18 to 24, 35 to 39
     - 7 to 12, 20 to 25
     - ``make clock-report`` (*Clock trees, talus_dpc*)
   * - partitions' registers against the top's own, flat, slow aged, latest arrival
     - -19 to +10 ps
     - -4.7 to +13.1 ps (top before the ECO), -4.4 to +12.2 ps (ECO's top)
     - ``make project-checks``, ``make eco-checks``
   * - clock power on the workload: partition, top's own cells, flat block
     - 24.55, 15.26, 113.45 mW
     - 15.19, 10.81 mW, flat block 71.58 mW (113.45 mW at release 1.4, ``make clock-report``)
     - ``dpc_beam.full``, ``talus_dpc_eco.full``, ``make clock-report``
   * - power on the workload: partition, top with four partitions
     - 69.4, 312.0 mW
     - 60.0, 269.8 mW
     - the ``.full`` runs
   * - clock slew at the registers, typical: partition, top
     - 75, 89 ps
     - 44, 118 ps
     - the ``.full`` runs
   * - clock-path transition, slow aged: partition, top
     - 0.172, 0.255 ns
     - 0.173, 0.190 ns (top before the ECO), 0.196 ns (ECO's top)
     - ``make project-checks``
   * - worst transition against its limit, slow aged: partition, top
     - 0.664, 0.550 ns
     - 0.701 ns (limit 0.8), 0.424 ns at an SRAM input (limit 0.595)
     - the ``.full`` runs
   * - static IR drop, VDD and VSS: partition, top
     - 0.050%, 0.048%; 0.75%, 0.69%
     - 0.057%, 0.042%; 0.66%, 0.59%
     - the ``.full`` runs
   * - utilization: partition, top
     - 60.1%, 65.7%
     - 58.8%, 65.6%
     - the ``.full`` runs
   * - trunk list: partition, top
     - empty (643 and 460 trunk nets)
     - empty (363 and 273 trunk nets, top before the ECO)
     - ``make project-checks``
   * - cells synthesized, logic cells: partition, top
     - 38,354, 30,871; 4,019, 3,861
     - 38,354, 30,871; 4,019, 3,861
     - the ``.full`` runs
   * - latency, every sample
     - 842 cycles
     - 842 cycles
     - ``talus_dpc_eco.full`` bench

Release run
-----------

The fresh-clone run of the release commit (an empty build folder and an
empty HOME, ``make signoff``, ``make handoff`` and ``make handoff-checks``
at eight threads, with the locked limits beside the clone) is recorded in
*Runs* when it ends. Clones of e89ef8d and 0ced615 were stopped by hand
when later commits corrected the ECO's frozen exceptions and moved a flat
timing bad case, and the clone of f0d26bb was stopped when the ECO's
finish stage changed at 7dece1b. The clone of 187add5 was stopped when the
top was rebuilt at aeeee88, and the clone of aeeee88 when the flat timing
slow case was found no longer to fail on that top (moved at 63e49d9).

A fresh clone of 63e49d9, after which only documents and run records
changed, with an empty build folder, an empty HOME and the locked limits
beside it, ran ``make signoff``, ``make handoff`` and ``make
handoff-checks`` at eight threads in 151 minutes, and all three passed:
``signoff lock`` and the three sign-off runs passed (SIGNOFF PASS for
``dpc_beam``, ``talus_dpc`` and ``talus_dpc_eco``, each comparing the
lock), every project check on the release's levels and on the ECO's top
passed and each bad case failed, the clock report and its bad case ran,
and every hand-off view was read back. Its databases and hand-off views are
byte for byte those of the recorded build,
except nine of the partition's hand-off reports that print the build
folder's path and the SPEF's date line.

Release 1.4 remains buildable from c030e4b, its last commit. Its release
runs are recorded below.

A fresh clone of 6a3a271 with an empty build folder and an empty HOME ran
``make signoff``, ``make handoff`` and ``make handoff-checks`` at eight
threads in 159 minutes. It rebuilt release 1.3's levels, the ECO and every
hand-off view byte for byte, except 18 hand-off reports that print the build
folder's path; the three sign-off runs passed, and so did ``make handoff``
and ``make handoff-checks``. ``make signoff`` failed all the same: the ECO's
clock slew and flat timing checks were served the release top's extraction
of the same file name and stopped as unable to run (design review C25). The
cache is keyed by content from 65239c7, and the two checks then passed on
that clone's databases. A fresh clone of 65239c7, after which only documents
and run records changed, with an empty build folder and an empty HOME then
ran the same three targets at eight threads in 179 minutes, and all three
passed: the three sign-off runs SIGNOFF PASS, every project check on the
release's levels and on the ECO's top passed and each bad case failed, and
every hand-off view was read back. Its databases and views are byte for byte
those of the recorded build, except 18 hand-off reports that print the build
folder's path. That clone had no locked limits beside it, so its three
sign-off runs did not compare the lock (``lock`` not applicable); ``signoff
run --only lock`` on each configuration in the clone afterwards, with the
limits in place, passed, and the first clone, on the same databases,
compared the lock in its full runs.

Open
----

- Top mutant 17 (``u_beam2``'s block parity) is a survivor, with neither a
  test nor a proof. It changes ``res_data`` only outside the rule of 96
  valid cycles a frame, which the cadence error stops, and ``make
  eco-mutant17-side`` finds no difference in 6,000 seeds at 96 on the
  patched RTL (release 1.4).
- The memory arrays have no test access, and no ATPG pattern set or fault
  coverage figure exists.
- No dynamic IR drop or electromigration analysis has been run, and the GDS
  has no metal fill.

Known weaknesses
----------------

- Thin margins. The top's setup at the slow aged corner is +0.210 ns on the
  ECO's top and +0.209 ns before the ECO (``u_beam3`` to ``scan_out[1]``),
  9 to 10 ps over the +0.2 ns target. Hold at the fast corner is +0.060 ns
  in the partition in shift, +0.059 ns at the ECO's top and +0.056 ns in
  flat timing before the ECO. The partitions' registers lie within 13.1 ps
  of the top's own in flat timing, ``u_beam3`` the latest. The channels are
  39.84 um against a 40 um limit and the busiest channel mouth 55% of its
  tracks against 60%.
- The partitions' inputs keep the 0.1 ns functional minimum input delay
  derived at release 1.2, and the rebuilt trees move the earliest launch
  into them. Flat timing at the fast corner holds every such crossing
  (*Talus-DPC integration notes*, constraints).
- The partition's view carries its input checks without the partition's
  derates, so flat timing is the check for paths into the partitions
  (*Talus-DPC integration notes*, partition views at the boundary).
- The fast Liberty views carry one clock-to-output arc an output at its
  early arrival, so setup at the fast corner reads optimistic by the spread
  of an output's paths: up to 0.62 ns on release 1.4's top (``make
  handoff``), not yet measured on release 1.5. Setup is judged at the slow
  corner.
- Mutation check survivors. Partition mutants 25, 95 and 104 and top mutant
  1 are proved to change no output (``make mutant-proofs``); top mutant 17
  is not.
- Size against the estimate. The partition is 1.8 times its planned 17,500
  instances in logic cells and 2.4 times in placed cells without fill. The
  planned 14-bit datapath gave 36,112 logic cells, and about 2,300 cells go
  with each bit, so even the narrowest allowed width of 12 bits stays far
  above the plan. Each of the two general twiddle multipliers and the ramp
  multiplier is about 4,300 cells, and the two 32-entry holding buffers that
  the schedule needs add 1,536 flip-flops. The partition's die is therefore
  25% taller than the first plan. A three-multiplier complex product was not
  tried. The top's own logic is well under its estimate.
- Accuracy at 12 bits. Against a double-precision reference of the same
  processing, the output error is about 5.7 LSB rms (40 dB below a signal at
  11 dB below full scale) on white and on QPSK input, and the worst error is
  23 to 29 LSB at most settings and 51 LSB at a delay near the 32-sample
  overlap. 14 bits would give 1.44 LSB rms.
- The further limits of the hand-off are listed in *Talus-DPC integration
  notes*, known limits.