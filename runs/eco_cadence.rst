Cadence count ECO, talus_dpc
============================

Design review C10: the framer captured frame 0's ``in_valid`` pattern and
compared every later frame with it, but counted no samples, so a host
sending 95 or 97 valid cycles in every frame got no cadence error. Release
1.4 makes a frame 0 of any other count than 96 a cadence error, as an ECO
on the routed top of release 1.3 (eba28e8), with the partitions of release
1.3 unchanged. The RTL, model and bench changes are ``eco/cadence_count.patch``;
``make eco-src`` applies it to a copy of the sources, and ``make eco-route``
works on the release's database (*Talus-DPC specification*, cadence count
ECO).

The planner compares the release's synthesized netlist with the patched one
at every register input, clock gate, block pin and output, proves each
equal endpoint, and looks for a release net that can carry the new
behaviour:

.. code-block:: text

   endpoints compared: 7362, proved equal: 5077
   changed endpoints: 104      (96 out_data, cadence_error, ctl_frame, ctl_run,
                                ctl_swap, state[1:0], ingress lane_valid)
   new registers: 10           (frame_count[8:0], miscount)
   new clock gates: 1
   substituted nets: 1
     _0483_ takes _0483_ and ~u_framer.miscount, mending 104 endpoints
   reused layout nets: 27
   copied cells: 52
   eco check: the layout's netlist matches the resynthesized netlist at every endpoint

The first patch computed the count's verdict in the same cycle as the stop,
from the ``in_valid`` pin. Synthesis merged it into the framer's halt, so
the only net that could carry the change was the whole new halt, and a dry
run on an older top missed setup at the slow aged corner by 1.856 ns on
``in_valid`` to ``out_data``. The verdict is now a register (``miscount``),
set in frame 0's last cycle from the count and that cycle's ``in_valid``,
so the stop in the first cycle of frame 1 comes from registers, at the same
cycle as before. The next run on release 1.3's top met setup but missed
hold at the fast corner by 9 ps, from ``miscount`` to ``out_data[94]/SCD``,
which the scan insertion put next to each other; the repair now pads hold
in up to four rounds on updated timing. Both of these runs were made in
scratch folders and are not in the run table.

Bench
-----

The patched bench's ``cadence`` run holds four new tests after the
existing cadence test, each from a power-on reset with the ``unity`` case:

- ``frame_short`` and ``frame_long``: the 8-cycle strobe pattern with one
  valid cycle taken out of or added to frame 0 and every later frame (95
  and 97 valid cycles). Each checks that the cadence error is raised in
  the first cycle of frame 1, that no sample leaves, and that a restart
  with 96 valid cycles gives a full first block.
- ``frame_break``: a 16-cycle pattern of 96 valid cycles in which one valid
  cycle of frame 5 moves one cycle later, so that frame still holds 96.
  It checks that a full block left before the move, that the error stops
  the block, and the first block after a restart.
- ``frame_exact``: 12 valid cycles in every 32, ending each frame with a
  valid cycle, an arrangement of exactly 96 that no other run uses. It runs
  the case through and checks the first block after a restart.

In ``talus_dpc_eco.full`` (6a3a271) and ``talus_dpc_eco.release`` the
bench's 16 items pass, the ``cadence`` run among them (83,091 cycles, the
last block's latency 842 cycles), and the workload measures 96 samples a
beam per 256 cycles with a latency of 842 cycles for every sample.
``make eco-run-lists eco-model-check eco-bench`` on f862fbe passed the
patched model's 15 tests and the twelve runs; the RTL patch has not
changed since.

Trunk of the new clock gate
---------------------------

The first complete ECO (f862fbe) passed its own sign-off, but the project's
trunk report on its database listed 16 pieces of ``eco_gate_1_clock``, the
new clock gate's output, which feeds only the gate's two clock buffers and
is therefore a trunk net: it had no rule, default-width wire on Metal4 and
Metal5 and short runs on Metal2. From 6a3a271 the net takes the
``clock_double`` rule, ``flow/eco/trunk.tcl`` routes it alone on Metal4 to
TopMetal1 before the other changed nets, ``scripts/eco_hold.py trunk``
holds it while they are routed, and the release stage gives it back its
wiring from the trunk route. Its first trunk route met a short on Metal3
with the held net ``_0518_``, whose wire crossed ``eco_clock_buffer_2``
where the trunk's via stack comes down to the pin; a held net with Metal3
over a cell on the new trunk is now routed again with the changed nets, as
one with Metal1 or Metal2 over any new cell already was. The ECO route then
needed two rounds (6 violations against held nets in the first, 0 in the
second), and ``scripts/trunk_patches.py`` found no narrow patch.

Timing and sign-off
-------------------

.. list-table:: Flow figures (extracted), release 1.3 top and ECO
   :header-rows: 1

   * - Figure
     - Release 1.3 (eba28e8)
     - ECO (f862fbe)
     - ECO (6a3a271)
   * - setup WNS, slow aged / typical / fast (ns)
     - +0.162 / +1.502 / +2.250
     - +0.078 / +1.502 / +2.250
     - +0.065 / +1.502 / +2.250
   * - hold WNS, slow aged / typical / fast (ns)
     - +0.287 / +0.170 / +0.075
     - +0.238 / +0.131 / +0.068
     - +0.241 / +0.134 / +0.070
   * - setup and hold TNS, every corner (ns)
     - 0, 0
     - 0, 0
     - 0, 0
   * - transition, capacitance, fanout misses
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - scan chains (``make eco-check-scan``)
     - 5538, 5543, 5539, 5543, 90 flops
     - 5538, 5544, 5548, 5543, 90 flops, flushed
     - 5538, 5544, 5548, 5543, 90 flops, flushed

The worst setup path at the slow aged corner runs from
``u_reg_access.address[3]`` to ``u_sequencer.blocks_left[3]``. Four of its
nets (``_0478_``, ``_1004_``, ``_1005_`` and ``net8253``) were routed again
by the ECO, being held nets whose wire lay over a new cell, and are
longer than in release 1.3 (52 to 104 um, 102 to 233 um, 67 to 121 um and
65 to 75 um of wire); the path had over 0.24 ns of slack in release 1.3.
The worst hold path at the fast corner runs from the new ``miscount``
register to ``u_egress.out_data[94]``'s scan input.

Sign-off of the ECO (``signoff/talus_dpc_eco.toml``, which includes the
top's limits) on 6a3a271, ``talus_dpc_eco.full`` with the record written:
SIGNOFF PASS, 31 checks; ``talus_dpc_eco.release`` on the same database:
SIGNOFF PASS, 32 checks. Its frozen check finds no change of ports, pins,
pin order, outline or placement against release 1.3's top, and the clock
tree's changes are those that ``except`` names (the new clock gate, its
buffers and the new flops). TNS is 0 at every corner and mode in both the
sign-off runs and the hand-off timing reports (*Hand-off timing of
talus_dpc*), since no endpoint has negative slack.

.. list-table:: ECO targets and sign-off figures
   :header-rows: 1

   * - Figure
     - Target
     - ``talus_dpc_eco.full``, 6a3a271
     - f862fbe, for comparison
   * - cells added
     - at most 100
     - 82
     - 82
   * - cells removed
     - at most 20
     - 0
     - 0
   * - cells resized
     - 0
     - 0
     - 0
   * - cells moved
     - 0
     - 0
     - 0
   * - nets rerouted
     - at most 200
     - 184
     - 179
   * - setup WNS, functional, slow aged / fast (ns)
     - no negative slack
     - +0.065 / +2.282 (release 1.3: +0.139 / +2.275)
     - +0.095 / +2.283
   * - hold WNS, functional, slow aged / fast (ns)
     - no negative slack
     - +0.242 / +0.070 (release 1.3: +0.288 / +0.075)
     - +0.238 / +0.068
   * - shift mode, setup WNS slow aged / hold WNS fast (ns)
     - no negative slack
     - +0.897 / +0.070 (release 1.3: +0.900 / +0.075)
     - +0.897 / +0.068
   * - flat timing, setup WNS slow aged / hold WNS fast (ns)
     - no negative slack
     - +0.065 / +0.070 (release 1.3: +0.142 / +0.075)
     - not run
   * - worst transition, slow aged
     - 0.8 ns
     - 0.550 ns, as in release 1.3
     - 0.550 ns

The project's checks on the ECO's database (``make eco-checks``, 6a3a271):
scan flush of five chains (5538, 5544, 5548, 5543 and 90 flops), clock-path
slew 0.255 ns against 0.35 ns, trunk report empty (460 trunk nets, one of
them the ECO's), flat timing passing at every corner and mode (its worst
setup path is the sign-off one, its worst hold path the same
``miscount`` path), final floorplan, TopMetal2 spacing and strict antennas
at both levels: every check passes.

On f862fbe's database the trunk report failed as described above; scan
flush, clock-path slew, flat timing, final floorplan and TopMetal2 spacing
passed, and the strict antenna check of its top was stopped unfinished when
the ECO was routed again.

Fresh-clone runs
----------------

A fresh clone of 6a3a271 with an empty build folder and an empty HOME ran
``make signoff``, ``make handoff`` and ``make handoff-checks`` at eight
threads in 159 minutes. Both levels of release 1.3 and the ECO were
rebuilt byte for byte: the synthesized and final netlists, DEF and GDS of
both levels and of the ECO, the ECO's database, the partition's LEF, timing
views and insertion delays, and every hand-off view but 18 reports that
print the build folder's path. ``dpc_beam``, ``talus_dpc`` and
``talus_dpc_eco`` each passed sign-off, every release project check passed
and each of its bad cases failed, and ``make handoff`` and ``make
handoff-checks`` passed. ``make signoff`` still failed (exit 2): in
``make eco-checks`` the clock slew and flat timing checks of the ECO's top
stopped as unable to run, because they were served the release top's
extraction of the same file name, written after the ECO was routed
(design review C25). With ``scripts/parasitics.py`` keyed by the
database's content (65239c7), the two checks on that clone's databases
passed: clock-path slew 0.255 ns, flat setup +0.065 ns and hold +0.070 ns,
as in the recorded build.

A fresh clone of 65239c7, with the same empty build folder and HOME, then
ran the same three targets at eight threads in 179 minutes, and all three
passed: ``dpc_beam``, ``talus_dpc`` and ``talus_dpc_eco`` SIGNOFF PASS,
every project check on the release's levels and on the ECO's top passed
(clock-path slew 0.255 ns, flat setup +0.065 ns and hold +0.070 ns on the
ECO), each bad case failed, and every hand-off view was read back. Its
databases and views are byte for byte those of the recorded build, except
18 hand-off reports that print the build folder's path. That clone had no locked limits beside it, so its three sign-off
runs did not compare the lock (``lock`` not applicable); ``signoff run
--only lock`` on each configuration in the clone afterwards, with the
limits in place, passed, and the first clone, on the same databases,
compared the lock in its full runs.

On the rebuilt top (release 1.5)
--------------------------------

Review found three faults in release 1.4's ECO (design review K1, K3,
K4). The hold step freed every held net whose Metal1 or Metal2 wire lay
over a new cell, so 184 nets were routed again against 112 changed ones,
and the top's worst path lost 0.18 ns on four of them. The new ``miscount``
flop went into the chain ahead of an output register clocked 0.2 ns late,
which set the block's worst hold (+0.070 ns). One frozen exception covered
every kind of added cell. The ECO now places new cells on free sites clear
of held wire, routes below TopMetal1, writes each rerouted net with its
cause (``reroutes.rpt``), picks chain positions and the new gate's tap with
the clock arrival in view, and names its cells by kind. On release 1.4's
base it rerouted 114 nets and moved the gate's branch from +0.275 to
-0.068 ns against its partners (slow aged), but the new check of setup
lost against the base (``make check-eco-setup``) read 0.072 ns, on the
ECO's own path from ``in_valid`` through the new gating cell to the
output registers.

That path decided the rebuilt top's repair margin. With the release's
cells held, the new ``sg13g2_and2_1`` (0.24 ns) lands on the ``in_valid``
check, whose fanout buffers in the release are ``sg13g2_buf_1``:

.. code-block:: text

   base e89ef8d's flow without margin (b9358b6): ECO setup -0.025 ns at u_egress.out_data[36]
   0.3 ns of margin on in_valid (b2c64aa):      ECO setup +0.109 ns at u_egress.out_data[58], base +0.294 ns
   0.55 ns of margin (e89ef8d):                 ECO setup +0.237 ns at the final stage, base +0.236 ns
   the top rebuilt from its repair plan (aeeee88): ECO setup +0.256 ns at the check, base +0.263 ns

.. list-table:: The ECO on the rebuilt tops (e89ef8d, aeeee88), against release 1.4's
   :header-rows: 1

   * - Figure
     - Release 1.4 (6a3a271 on eba28e8)
     - First rebuilt top (e89ef8d)
     - Release 1.5 (aeeee88)
   * - cells added, removed, resized, moved
     - 82, 0, 0, 0
     - 73, 0, 0, 0
     - 73, 0, 0, 0
   * - nets rerouted (target)
     - 184 (200)
     - 106, every one with changed pins (120)
     - 105, every one with changed pins (120)
   * - setup WNS, slow aged, ECO and base
     - +0.065, +0.139 ns
     - +0.197, +0.196 ns
     - +0.210, +0.209 ns
   * - setup lost against the base (``make check-eco-setup``)
     - -
     - -0.001 ns (7dece1b)
     - 0.007 ns
   * - hold WNS, fast, ECO and base
     - +0.070, +0.075 ns
     - +0.064, +0.062 ns
     - +0.059, +0.056 ns
   * - new gate's branch against its partners, slow aged, typical, fast
     - +0.275, +0.171, +0.127 ns
     - -0.011, -0.022, -0.029 ns
     - -0.029, -0.032, -0.035 ns
   * - sign-off
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks

Figures are from ``talus_dpc_eco.full`` and ``talus_dpc.full`` at each
commit, the ECO's finish log, ``reroutes.rpt`` and ``make eco-checks``. The 73 added cells are 52 logic
cells, the gate, its two buffers, 10 registers, the repair and tap buffers
and one antenna diode. No changed net missed hold by 0.1 ns, so the ECO
added no delay cell, and the frozen exceptions now list the diode and no
delay cells: the first sign-off of this ECO failed its frozen check on
both. On the top of aeeee88 the worst setup path of both tops is the scan
exit from ``u_beam3`` to ``scan_out[1]``. The ECO's worst register path,
from ``u_framer.position[0]`` to ``g_link[0].u_cfg_tx.payload[38]``, reads
+0.256 ns against +0.320 ns on its base; the cause of that 0.064 ns was not
traced. On the top of e89ef8d the worst path was the exit to
``scan_out[0]``, 3 ps short of the +0.2 ns target. The new gate's branch
comes 0.029 ns ahead of its partners on the top of aeeee88, against 0.011
ns on the top of e89ef8d.
