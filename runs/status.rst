Status
======

Sign-off
--------

Release 1.9 mends the antenna fault of release 1.8's top: the strict
antenna deck read 247 on Metal2 at ``u_sched_ram/g_wide.u_macro/A_ADDR[4]``,
whose diode was joined to the pin only through a higher metal, while the
router's check, blind to the metal inside the SRAM, passed. The top's flow
now reads copies of the SRAM LEFs whose input gate areas leave room for
that metal (*SRAM input antennas at the top, release 1.9*). Both levels
were built at d4cfd53 in the working tree from an empty build folder at
eight threads, by the steps of ``make signoff`` run one by one; no fresh
clone was built. The partition came out as release 1.8's, and
``dpc_beam.full`` passed against its record. The top passed sign-off with
``--record`` (30 checks; ``runs/signoff.csv`` rewritten) and with
``--release`` (31 checks). Every project check passes but the flat
timing bad case with 25 kohm at ``u_beam3``'s ``scan_out[2]``, which
leaves +0.007 ns on this top and so no longer fails (a listed miss; at
50 kohm it fails at -0.427 ns), the strict antenna
deck finding no gate at either level; the spare check and the clock
report fail on the two items of ``signoff/pending`` (239 cells over 200 um
at the top; clock power 74.97 mW against 72.94 mW), as on release 1.8.
``make handoff`` and ``make handoff-checks`` pass. The top's setup margin
is +0.205 ns, at the top and flat, on a path of its own logic (release
1.8: +0.264 ns).

Release 1.8 brings the partition's clock insertion back within its
1.6 ns target: the flow now removes the delay buffers by which the tree
builder brought every group of sinks to its latest, and the register
tree's top buffer that drove only its H-tree root, so the partition's late
mean insertion from its pin is 1.460 ns at the slow aged corner (release
1.7: 1.617 ns; *Partition clock insertion, release 1.8*). Both levels were
built at 3c5f157 in a fresh clone with an empty build folder and an empty
HOME by ``make signoff`` (216 minutes). ``dpc_beam.full`` passed. The
top's run, ``talus_dpc.full``, passed every check but ``record``, whose
figures were still release 1.7's (2636 excepted endpoints against 2634),
and ``make signoff`` stopped there. The records were then written again from the same databases
(``signoff run --record``: ``dpc_beam.record`` and ``talus_dpc.record``,
SIGNOFF PASS), and ``dpc_beam.release`` passed the release bars against
them. The project checks, the clock report, the spare check and the
hand-off were run in the same clone: they pass but for the clock power
(74.98 mW against 72.94 mW) and the top's spare reach (239 cells over
200 um, two more than release 1.7's 237), both in ``signoff/pending``.
``make signoff`` has not been run again from a fresh clone with the new
records; ``talus_dpc.release`` passed against them (30 checks). The
strict antenna deck reports 6 gates on the top (worst ratio 246.8 against
the 220 that may stand; release 1.7: 0), not traced.

Release 1.7 (4bdf6ca) mends two faults of the core reset: the register port's held
acknowledgement outlived a core reset and the held access was lost, and
the reset's asynchronous assertion changed the SRAM macros' control inputs
between clock edges. The core reset now asserts and releases in step with
``clk``, the SRAM wrappers clear their controls synchronously, and the core
reset clears the held acknowledgement. The frame 0 count and the interrupt
on a cadence error are part of the RTL, so both levels are laid out from it
and no ECO is applied. The partition and the top pass the sign-off command
(``dpc_beam.full`` and ``talus_dpc.full``). A fresh clone of 8a585ed with
an empty build folder and an empty HOME ran ``make signoff``, ``make
handoff`` and ``make handoff-checks`` in 185 minutes and gave the same
sign-off figures; ``make signoff`` failed only on the two items in
``signoff/pending``, the top's spare reach and the clock report's
partition insertion and clock power. In the same clone both levels pass
the release bars (``dpc_beam.release``, ``talus_dpc.release``). The record is *Core
reset in step with clk, release 1.7*.

Release 1.6 put spare groups into both levels, applied the cadence-count
ECO to the rebuilt top and raised ``reg_irq`` on a cadence error by a
metal-only change of that top. Its levels and ECOs build at e1070c9.

Release 1.5, below, remains buildable from e8f3dab.

Release 1.5 rebuilds the clock trees of both levels, with the RTL, the
function and the bench unchanged. The partition was built at b9358b6. The
top was built at e89ef8d and again from its trial route's repair plan at
aeeee88, and the cadence-count ECO was applied to the top of aeeee88 with
the ECO flow reworked after review. The partition passes the full sign-off
command and its release bars (``dpc_beam.full`` with 29 checks,
``dpc_beam.release`` with 30). The top of aeeee88 before the ECO passes the
full sign-off command and its release bars (``talus_dpc.full`` and
``talus_dpc.release``, 31 checks each), and so does the ECO's top
(``talus_dpc_eco.full`` and ``talus_dpc_eco.release``, 32 checks each). On
the release's levels the project checks pass (scan flush, clock-path slew,
trunks, flat timing, final floorplan, TopMetal2 spacing, strict antennas),
and so do the ECO's checks on its top, and every bad case fails; the flat
timing slow case moved to ``scan_out[1]`` at 63e49d9, since at
``scan_out[0]`` the top of aeeee88 read +0.069 ns with it. ``make handoff``
and ``make handoff-checks`` pass. A fresh clone of 63e49d9 with the locked
limits beside it passed ``make signoff``, ``make handoff`` and ``make
handoff-checks`` in 151 minutes, and its databases and hand-off views
are byte for byte those of the recorded build,
except nine of the partition's hand-off reports that print the build
folder's path and the SPEF's date line (*Runs*, release-1.5).

Release 1.4 was release 1.3's two levels with the cadence-count ECO on the
top, built at 6a3a271, and a fresh clone of 65239c7 passed ``make
signoff``, ``make handoff`` and ``make handoff-checks`` in 179 minutes,
byte for byte. It remains buildable from c030e4b.

The flow's wire estimate is fitted per layer to extraction
(``flow/wire_rc.tcl``), and only drivers of nets over 400 um are raised
(*Wire estimate and transitions, both levels*). The partition's inputs take
a minimum input delay of 0.1 ns from the top's earliest launch
(*Partition setup margin, dpc_beam*), and its grid has Metal5 straps
(*Partition power grid on Metal5, dpc_beam*).

Clock trees
-----------

On release 1.8 the partition's clock reaches its registers 1.460 ns after
its pin at the slow aged corner, late mean (1.366, 0.842 and 0.588 ns
midway at the slow aged, typical and fast corners), 7 to 8 buffers deep,
within the 1.6 ns target; release 1.7's was 1.617 ns. The builder's latency
balance had padded every group of sinks to the SRAM wrappers' gated
read-data registers; its delay buffers are now removed (*Partition clock
insertion, release 1.8*). The top's port registers see the clock 2.931 ns
after the port, late mean, against 3.2 ns, and flat timing puts the
partitions' registers +5.1 to +18.5 ps from the top's own (``make
clock-report``, 3c5f157). The clock power of the flat block with four
partitions on the workload is 74.98 mW, down from 79.31 mW on release 1.7
but over its 72.94 mW ceiling, which stays open. The trees were rebuilt in
release 1.5 for insertion as well as skew (*Clock tree, dpc_beam*; *Clock
trees, talus_dpc*).

Antennas
--------

Sign-off's antenna check passes both levels of release 1.5 (0 nets), and the
kit's deck made strict about diodes (``make check-antenna-strict``) finds no
gate in the partition or on the rebuilt top (``make project-checks``,
aeeee88) or on the ECO's top (``make eco-checks``, aeeee88). The kit's own
deck, run by hand on the partition's GDS and on the ECO's top with its
partitions, reports no item (6 and 11 minutes), as at release 1.4. On release 1.2 the strict deck reported two SRAM input
gates inside the partition, whose Metal3 runs joined their drivers only
through Metal4. Every SRAM input that logic drives, at both levels, now has
a diode held in front of its pin, as each partition input at the top has
beside its pin (*SRAM input antennas, dpc_beam*, design review C17).

Clock balance and flat timing
-----------------------------

Flat timing joins the top's wire to each partition's at its pins, on one
merged SPEF per corner. On the rebuilt top of aeeee88 before the ECO, flat
timing passes at every corner and mode (``make project-checks``), with
+0.295 ns setup at the slow aged corner from ``u_beam3``'s
``u_reorder.buffer[22][21]`` to ``scan_out[1]`` and +0.056 ns hold at the
fast corner from ``u_branch1/result_data[14]`` to ``u_egress.data_q2[38]``.
By the latest arrival at the slow aged corner the partitions' registers lie
-4.7 to +13.1 ps from the top's own (3.173 ns), ``u_beam3`` the latest.
Flat timing of the ECO's top (``make eco-checks``) passes with +0.256 ns
setup and +0.058 ns hold, and puts the partitions -4.4 to +12.2 ps from the
top's registers. At the finish stage of the rebuilt top the partitions'
registers lie -10 to +8 ps from the top's own at the slow aged corner,
midway. On the top of e89ef8d the same checks had put ``u_beam0`` 50.4 ps
ahead on the ECO's top, 0.4 ps past the 50 ps target. On release 1.4's ECO
top of 6a3a271, flat timing passed at every corner and mode with +0.065 ns
setup and +0.070 ns hold, and the partitions lay -19 to +9 ps from the
top's registers by the latest arrival. The partition's fast view is
written without the output load and from the early clock-to-output
arrivals, and the hand-off fast Liberty of both levels is written by the
same procedures.

Clock trunks
------------

Each level routes its clock trunk alone on the clock layers and holds it as
fixed wiring while the other nets are routed (``flow/trunk_route.tcl``,
``scripts/trunk_hold.py``). The trunk report lists every trunk piece below
Metal4 or narrower than the rule. Both lists are empty on release 1.5's
levels (363 trunk nets in the partition, 273 at the top of aeeee88 before
the ECO; ``make project-checks``). The hold widens the router's
default-width patches at via stacks, and on the routed top
``scripts/trunk_patches.py`` squares those that it could not widen without
crowding a neighbour (*Clock trunk layers*).

Scan enable
-----------

``scan_en`` is free in shift mode at both levels and timed on both edges at
every corner, and the flow times it in the shift window (*Scan enable
timing*).

Cadence count ECO
-----------------

Release 1.4 added the count of frame 0's valid cycles (design review C10) as
an ECO on the routed top: a patch under ``eco/`` for the RTL, model and
bench, and ``make eco-route`` on the database. Release 1.5 applies the same
patch to the rebuilt top with the flow reworked after review (K1, K3, K4):
new cells on free sites clear of held wire, ECO routing below TopMetal1,
every rerouted net written with its cause, the new flop's chain position and
the new gate's tap chosen by clock arrival, one ``[frozen]`` exception for
each kind of added cell, and the release's cells held in repair. On the
rebuilt top the ECO adds 73 cells by sign-off's count (among them a clock
gate, 10 registers and one antenna diode), removes, resizes and moves none,
and reroutes 105 nets, each for a changed pin (``reroutes.rpt``). The new
gate's branch is 0.029 ns ahead of its partner registers at the slow aged
corner. Sign-off reads +0.210 ns of setup on the ECO's top against +0.209 ns
before it. On the ECO's top every project check passes (aeeee88): scan
flush (chains of 5539 to 5547 flops and 90), clock-path slew (0.196 ns at
``eco_clock_buffer_2/A``), trunks, flat timing, final floorplan, TopMetal2
spacing, strict antennas, and the setup lost against the base, 0.007 ns.
On the top of e89ef8d the final floorplan check first failed because the
ECO's database kept its routing session's signal layers (Metal2 to
Metal5), and the ECO's finish stage now gives back the level's. ``make handoff`` writes the ECO's top
as the released top (*Cadence count ECO, talus_dpc*).

Bench and RTL
-------------

At 40e6814 the bench's restart and coefficient-link reset runs were
sign-off's extra bench, because a design description may list twelve runs
at most. Since 63ab5b8 a run may hold several tests in sequence, each after
a full reset, and the fifteen scenarios fit in twelve runs with no extra
bench (``make run-lists`` keeps ``tb/runs.txt`` and both lists in step).
SBY proves that four of the five survivors of the mutation check change no
output, and top mutant 17 stays a survivor. It changes ``res_data`` only
for an ingress pattern that breaks the rule of 96 valid cycles a frame,
which release 1.4's cadence check stops before any output, and ``make
mutant17-side`` and ``make eco-mutant17-side`` find no difference in 6,000
seeds inside the rule (*Surviving mutants*, design review C10).

The RTL was frozen at 158b3b6 and has changed once since, at cf1506f, for
the failing bench run ``restart``. A stop and a soon restart in a clipping
stream reported old clips, because the FFT slots kept the valid tags of the
stopped run. They are now cleared while the partition is stopped. Any
further RTL change needs a reason from a report, a review or a failing
test.

Accuracy
--------

The 12-bit datapath's error against a double-precision reference of the
same processing is about 5.7 LSB rms on white and on QPSK input at 11 dB
below full scale up to a delay of 20.75 samples, and 9.0 LSB rms with a
worst error of 85 LSB at the largest delay, 32 samples
(``model/accuracy.py`` with eight settings, 4bdf6ca). The settings, inputs and table are
in *Talus-DPC specification*, datapath accuracy.
