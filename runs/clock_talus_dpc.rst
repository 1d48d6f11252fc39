Clock trees, talus_dpc
======================

The top's ``clk`` reaches its own registers in three regions with rows (the
north-middle cell, the strip above ``u_beam2`` and the east margin) and the
clock pins of the four partitions, each of which adds its own insertion
delay of about 2.6 ns at the slow aged corner. The pin is on the west edge,
in the channel between ``u_beam0`` and ``u_beam3``.

The first run gave the tree builder the whole clock, with the partitions'
pins as macro sinks, and the settings that served the partition:

.. code-block:: text

   [INFO CTS-0012]     Minimum number of buffers in the clock path: 18.
   [INFO CTS-0013]     Maximum number of buffers in the clock path: 19.
      5.49         network latency u_branch1/link_data_q1[0]$_DFF_PN0_/CLK
             13.10 network latency u_egress.out_data[4]$_DFF_PN0_/CLK
   wns max -9.48

The builder lays one H-tree over the bounding box of the L and places its
buffers over partitions, channels and the notch, where there are no rows.
Legalized, they moved hundreds of microns, and the registers' latency spread
over 7.6 ns.

The trunk is now laid by the stage itself (``flow/talus_dpc/clock.tcl``).
Repeaters (``sg13g2_buf_16``) at most 500 um apart run along the west
channel, which got rows for them and for the register port's repeaters, to
the crossing west of the north-middle cell. From there branches go to each
partition's clock pin, with the last repeater in the diode strip or row
beside the pin, and to one tap for each region of top logic. The tree
builder then grows a tree below each tap only (``-clk_nets`` with the taps
and every gated clock below them). Last, the stage balances the branches at
the slow aged corner: each region's registers against each partition's
clock pin plus the midpoint of its view's clock tree paths (2.60 ns),
adding ``sg13g2_buf_4`` stages in front of the early branches.

.. code-block:: text

   clock: round 1, target 5.641 ns, north 3.963 strip 4.205 east 3.229 egress 2.952 u_beam0 3.981 u_beam1 4.917 u_beam2 5.641 u_beam3 4.476
   clock: round 3, target 6.021 ns, north 5.953 strip 5.989 east 5.967 egress 6.273 u_beam0 5.933 u_beam1 5.880 u_beam2 6.002 u_beam3 6.021

The builder puts the clock gates on its macro tree below a tap, which
left the registers behind each gate 0.5 to 1.1 ns ahead of the others at
the slow corner. The first routed top missed hold by 0.12 ns at the fast
corner from a gated register (``u_reg_access.wdata``) to an ungated one
(``u_sched_ram/wdata_q``), with 0.6 ns of skew between their branches. A
second phase now balances each gate of ``clk`` against the same target,
with buffers in front of its clock pin:

.. code-block:: text

   clock: gate round 1, target 6.017 ns, gate:_3385_ 5.193 gate:_3378_ 4.922 ... gate:u_twiddle_ram/_11_ 5.334
   clock: gate round 2, target 6.017 ns, gate:_3385_ 6.076 gate:_3378_ 6.194 ... gate:u_twiddle_ram/_11_ 6.073

The output registers are held 0.2 ns after the others (``egress_offset`` in
``flow/talus_dpc/balance.tcl``, 0.3 ns before 4816396), inside the 0.5 ns
port skew that sign-off allows, because the framer's ``in_valid`` check
reaches them in the same cycle (see the placement record). The built top of
eba28e8 has them at 5.305 ns against the top's mean of 5.099 ns at the slow
aged corner (``finish.log``), and sign-off reads the latest of them
0.212 ns after the mean on the ECO's top (``talus_dpc_eco.full``, ``clk``
port skew). ``reg_clk`` gets the same treatment with one tap. Trunk nets take
the kit's double-width rule and Metal4 to TopMetal1.

.. list-table::
   :header-rows: 1

   * - Figure (slow aged, after post-tree repair)
     - Builder alone
     - Hand-built trunk
   * - register latency, earliest to latest
     - 5.49 to 13.10 ns
     - branch means 5.93 to 6.02 ns, output registers 6.27 ns
   * - setup WNS
     - -9.48 ns
     - 0.00 ns at a 0.3 ns margin (after the placement changes)
   * - hold buffers
     - 948, hold not met
     - 475
   * - largest fanout in the trees
     - 8
     - 8

The latency is high: about 6 ns at the slow corner, set by the partitions'
2.6 ns and the 4.5 mm trunk to ``u_beam2``. Under the 5% early and late
derates, every path from a port to a register pays about 0.6 ns of it,
since sign-off's port budgets count from the mean arrival and no
reconvergence credit applies. A shallower partition tree would return most
of that; it was not tried.

Balance against the partitions (4816396)
----------------------------------------

At 40e6814 flat timing put the partitions' registers 0.28 ns after the
top's own (mean arrival at the slow aged corner), and the top's repair
stages hid it by timing the ingress against 3.3 ns. Two causes showed once
the final database was timed both ways:

- The platform's clock wire estimate (2.5 ohm/um) read the branches 0.14
  to 0.65 ns slower than the extracted route, the long ones the most. The
  trunk runs on Metal4 and above at double width, about 0.32 ohm/um. The
  same database estimated with ``set_wire_rc -clock -resistance 3.2e-04
  -capacitance 1.7e-04`` came within 0.04 ns of its extraction at every
  branch, so the tree stage now balances with those values.
- Each partition's registers came in at its clock pin plus the midpoint of
  its view's clock tree paths. The views' session now writes the mean
  arrival at the partition's registers (``insertion_CORNER.json``), late
  and midway between early and late, and the balance reads it.

.. list-table:: Partition insertion delay from its clock pin, 05dcc42 (views' sessions, 5030 registers)
   :header-rows: 1

   * - Corner
     - Mean, midway (ns)
     - Mean, late (ns)
     - Earliest to latest, late (ns)
   * - slow aged
     - 2.471
     - 2.623
     - 2.423 to 3.228
   * - typical
     - 1.493
     - 1.589
     - 1.469 to 1.935
   * - fast
     - 1.040
     - 1.109
     - 1.031 to 1.328

The tree stage still balances on estimates, in steps of one
``sg13g2_buf_4`` (about 0.12 ns), and at 05dcc42 its last round left the
strip and ``u_beam0`` 0.13 ns early. The trial route's extraction then
corrects the partitions (``flow/talus_dpc/eco_plan.tcl``). A first version
put ``sg13g2_buf_4`` stages in front of each early branch head by their
light-load delay. In front of a head, where the trunk wire has slowed the
edge, each added 0.17 to 0.25 ns in place of 0.12 ns, and the routed top
left ``u_beam0`` 0.141 ns ahead of the top's mean while the others came
within 0.023 ns. The stage now tries each edit of a partition's branch head
on the extracted trial route, measures it and keeps the nearest: a resize
of the head, a buffer in front of it, or both. Where a partition would stay
more than 30 ps off, it also tries delaying every region of the top.

.. code-block:: text

   eco plan: clock u_beam0 +0.032 ns against the top's mean 5.506 ns with {resize sg13g2_buf_8}
   eco plan: clock u_beam1 -0.003 ns against the top's mean 5.506 ns with {insert sg13g2_buf_16 resize sg13g2_buf_8}
   eco plan: clock u_beam2 -0.010 ns against the top's mean 5.506 ns with {resize sg13g2_buf_4}
   eco plan: clock u_beam3 -0.023 ns against the top's mean 5.506 ns with {}
   eco plan: clock balance within 0.032 ns, regions {}

The finish stage reports each branch's mean arrival at every corner,
midway between early and late as the port budgets take it, with each
partition at its pin plus its own insertion delay of that corner:

.. list-table:: Mean clock arrival of ``clk`` at the final top, 4816396 (finish stage, extracted)
   :header-rows: 1

   * - Corner
     - Top's registers
     - north, strip, east, output registers
     - ``u_beam0`` to ``u_beam3``
     - Partitions against the top
   * - slow aged
     - 5.213
     - 5.183, 5.250, 5.159, 5.308
     - 5.239, 5.216, 5.198, 5.183
     - +0.026, +0.002, -0.015, -0.030
   * - typical
     - 3.145
     - 3.131, 3.174, 3.085, 3.172
     - 3.137, 3.146, 3.150, 3.117
     - -0.008, +0.001, +0.005, -0.027
   * - fast
     - 2.189
     - 2.182, 2.212, 2.129, 2.190
     - 2.167, 2.187, 2.196, 2.163
     - -0.022, -0.001, +0.007, -0.026

Flat timing with joined parasitics (``make check-flat-timing``) measures
the latest arrival at every register instead. There the top's 2077
registers average 5.516 ns at the slow aged corner and the partitions
5.578, 5.562, 5.549 and 5.512 ns, so ``u_beam0`` is 62 ps and ``u_beam1``
46 ps late by that measure. The output registers are now held 0.2 ns after
the others, not 0.3 ns. Sign-off's ``clk`` port skew is 0.184 ns at the
slow aged corner (0.484 ns at 40e6814), and every stage times the ingress
at the specification's 3.0 ns, since ``flow/talus_dpc/margins.tcl`` is
gone.

.. list-table::
   :header-rows: 1

   * - Figure, slow aged
     - 40e6814
     - 4816396
   * - partitions against the top's registers, latest arrival (flat)
     - +0.095 to +0.435 ns
     - -0.004 to +0.062 ns
   * - the same, midway (finish stage)
     - not measured
     - -0.030 to +0.026 ns
   * - ``clk`` port skew (limit 0.5 ns)
     - 0.484 ns
     - 0.184 ns
   * - ingress input delay in the repair stages
     - 3.3 ns
     - 3.0 ns
   * - setup WNS, sign-off
     - +0.261 ns
     - +0.345 ns
   * - flat setup WNS, functional
     - +0.352 ns
     - +0.180 ns

Insertion at the edge the top delivers (8740bf9)
------------------------------------------------

At 4816396 the flat latest-arrival measure put ``u_beam0`` 62 ps and
``u_beam1`` 46 ps after the top's registers, while the finish stage read
them within 30 ps. Timed flat, midway between early and late, the
partitions came 19 to 35 ps later than the finish stage had read them, and
the difference followed the clock's transition at each partition's first
buffer (``clkbuf_pin16206/A``). The views' session drives the clock port
with an ideal edge. Timed alone with a transition set at its port, the
partition's midway mean rises by 31 ps at 0.05 ns:

.. code-block:: text

   SLEW 0.00 n 5030 late 2.6234 early 2.3202 mid 2.4718
   SLEW 0.05 n 5030 late 2.6558 early 2.3495 mid 2.5027
   SLEW 0.10 n 5030 late 2.6874 early 2.3781 mid 2.5328

The top delivered 0.034 to 0.064 ns at the four pins, which accounts for
20 to 41 ps of the difference. The views' session now writes the mean
arrival against the transition at the port, from 0 to 0.4 ns, and the tree,
ECO plan and finish stages read it at the transition that each partition's
pin sees at that corner. With the plan's new edits:

.. code-block:: text

   eco plan: clock u_beam0 +0.001 ns against the top's mean 5.552 ns with {insert sg13g2_buf_16 resize sg13g2_buf_8}
   eco plan: clock u_beam1 -0.003 ns against the top's mean 5.552 ns with {insert sg13g2_buf_16}
   eco plan: clock u_beam2 +0.018 ns against the top's mean 5.552 ns with {resize sg13g2_buf_4}
   eco plan: clock u_beam3 +0.022 ns against the top's mean 5.552 ns with {resize sg13g2_buf_4}

.. list-table:: Partitions against the top's registers, 8740bf9 (ps; u_beam0 to u_beam3)
   :header-rows: 1

   * - Corner
     - Finish stage, midway
     - Flat, midway
     - Flat, latest arrival
   * - slow aged
     - +1, +10, +7, +13
     - +1, +11, +5, +13
     - +7, +20, +16, +20
   * - typical
     - -21, +6, +16, -7
     - not measured
     - -19, +11, +22, -4
   * - fast
     - -29, +1, +13, -15
     - not measured
     - -29, +6, +18, -13

.. list-table:: Mean clock arrival of ``clk`` at the final top, 8740bf9 (finish stage, midway, ns)
   :header-rows: 1

   * - Corner
     - Top's registers
     - north, strip, east, output registers
     - ``u_beam0`` to ``u_beam3``
   * - slow aged
     - 5.243
     - 5.224, 5.260, 5.307, 5.306
     - 5.245, 5.254, 5.251, 5.256
   * - typical
     - 3.162
     - 3.154, 3.181, 3.172, 3.171
     - 3.141, 3.167, 3.178, 3.155
   * - fast
     - 2.199
     - 2.196, 2.217, 2.186, 2.189
     - 2.170, 2.200, 2.212, 2.184

.. list-table:: Partition insertion delay from its clock pin by the transition at the pin, 05dcc42 (views' sessions, mean midway, ns)
   :header-rows: 1

   * - Corner
     - 0 ns
     - 0.05 ns
     - 0.1 ns
     - 0.2 ns
   * - slow aged
     - 2.471
     - 2.502
     - 2.532
     - 2.578
   * - typical
     - 1.493
     - 1.518
     - 1.543
     - 1.575
   * - fast
     - 1.040
     - 1.059
     - 1.078
     - 1.102

The top's registers average 5.243 ns (finish stage, midway) and 5.547 ns
(flat, latest arrival) at the slow aged corner. The flat midway figures
come from a one-off ``sta`` session on the flat check's merged SPEF, which
is not part of the repository; the other columns are ``finish.log`` and
``make check-flat-timing``.

.. list-table::
   :header-rows: 1

   * - Figure, slow aged
     - 4816396
     - 8740bf9
   * - partitions against the top, latest arrival (flat)
     - -4 to +62 ps
     - +7 to +20 ps
   * - partitions against the top, midway (finish stage)
     - -30 to +26 ps
     - +1 to +13 ps
   * - flat setup WNS, functional
     - +0.180 ns
     - +0.180 ns
   * - flat hold WNS, functional, fast
     - +0.029 ns
     - +0.033 ns
   * - ``clk`` port skew, sign-off (limit 0.5 ns)
     - 0.184 ns
     - 0.188 ns
   * - setup WNS, sign-off
     - +0.345 ns
     - +0.306 ns

The top's own registers moved too: the tree stage balanced on the new
insertion and put its target 12 ps later (5.526 ns), and sign-off's worst
setup path is now inside the top (``u_framer.position[5]`` to
``u_reg_access.done``, +0.306 ns, ``talus_dpc.full`` at 8740bf9).

Shallower trunk (release 1.5)
-----------------------------

On release 1.4's databases the top's registers came in at 5.101 ns at the
slow aged corner, midway between early and late, 35 to 39 buffers below
the pin (``make clock-report`` on the ECO's top of 6a3a271). Of the mean
path, 1.98 ns were the ``sg13g2_buf_4`` chains in front of the early branch
heads (97 cells), 1.74 ns the hand-built trunk, with repeaters every 500 um
and one at each leg's end, and about 1.3 ns the builder's trees below the
taps. The partitions' own 2.6 ns set the target that the chains padded the
top's regions to. A further 100 ``sg13g2_buf_4`` stood in front of the
clock gates.

The partition's tree is now 1.5 ns (*Clock tree, dpc_beam*), and the
stage (``flow/talus_dpc/clock.tcl``) changed in three steps, each judged
at the clock stage:

- Trunk repeaters at most 1000 um apart: the target fell from 4.59 to
  4.50 ns on release 1.4's partition views and u_beam2's path from 2.3 to
  1.9 ns (trial on the release 1.4 placement).
- Repeaters spread evenly along each branch instead of one at each leg's
  end, so short jogs no longer take a stage: ``u_beam2``'s path went from
  10 stages to 8 and the stage's balance target from 3.39 to 3.19 ns late
  (0e45bac).
- Balance without padding chains. An early branch is laid again with one
  more repeater along its own route for each 0.15 ns that it is early, and
  four rounds bring every branch within 0.12 ns of the target. A clock gate
  takes its clock from the deeper net of its region's ungated tree that
  suits it, and one or two ``sg13g2_buf_4`` in front of it make up the
  rest. The first version let a gate move onto a net below another gate,
  which left two gates 1.2 ns late, and left the builder's buffers that had
  fed only the moved gate driving nothing, which stopped the trunk route
  (17b9cca). Both are fixed.

The trial route's extraction then trims each partition's branch head, as
before, and the ECO stage resizes cells against that extraction: the global
route's estimate read the worst path (``g_link[1].u_cfg_tx.payload[35]``)
0.2 ns better than the extraction, and the final route missed by 0.024 ns
without it (d7b1671).

.. code-block:: text

   clock: trunk round 1, target 3.317 ns, north 2.809 strip 2.713 east 2.062 egress 1.874 u_beam0 2.428 u_beam1 2.887 u_beam2 3.317 u_beam3 2.583
   clock: trunk round 4, target 3.207 ns, north 3.074 strip 3.099 east 3.121 egress 3.353 u_beam0 3.134 u_beam1 3.065 u_beam2 3.207 u_beam3 3.099
   eco plan: clock balance within 0.021 ns, regions {insert sg13g2_buf_16}
   balance: slow top 2.989 ns, north 2.928 strip 3.007 east 3.033 egress 3.245 u_beam0 2.938 u_beam1 2.979 u_beam2 2.980 u_beam3 2.955

.. list-table:: Top clock before and after, routed and extracted
   :header-rows: 1

   * - Figure
     - Release 1.4 (top of eba28e8)
     - First rebuild (e89ef8d)
     - Release 1.5 (aeeee88)
   * - mean arrival at the top's registers, slow aged, typical, fast
     - 5.099, 3.077, 2.142 ns
     - 2.989, 1.844, 1.307 ns
     - 2.991, 1.844, 1.306 ns
   * - partitions' clock pins, slow aged, late
     - 2.71 to 2.76 ns
     - 1.57 to 1.62 ns
     - 1.61 to 1.64 ns
   * - buffers from the pin to a register
     - 35 to 39
     - 20 to 25
     - 20 to 25
   * - clock buffers
     - 773: trunk 37, branch chains 97 ``sg13g2_buf_4``, gate chains 100 ``sg13g2_buf_4``, builder 539
     - 591: trunk 65, branch trims 6, gate trims 27 ``sg13g2_buf_4``, builder 493 (leaves on ``sg13g2_buf_8``)
     - 592: trunk 65, branch trims 7, gate trims 27 ``sg13g2_buf_4``, builder 493
   * - hold cells
     - 403
     - 206
     - 208
   * - clock power of the top's own cells, workload, typical
     - 15.25 mW (total 311.9 mW)
     - 10.77 mW (total 269.7 mW)
     - 10.80 mW (total 269.7 mW)
   * - setup WNS, slow aged
     - +0.139 ns
     - +0.196 ns (``u_beam3`` to ``scan_out[0]``)
     - +0.209 ns (``u_beam3`` to ``scan_out[1]``)
   * - hold WNS, fast
     - +0.075 ns
     - +0.062 ns
     - +0.056 ns
   * - port skew, sign-off's worst figure
     - 0.412 ns
     - 0.368 ns
     - 0.368 ns
   * - flat timing: setup slow aged, hold fast
     - +0.142, +0.075 ns
     - +0.254, +0.047 ns
     - +0.295, +0.056 ns
   * - flat timing: partitions against the top's registers, late mean, slow aged
     - -17 to +11 ps
     - -50 to -4 ps
     - -4.7 to +13.1 ps

Arrivals, depth, buffers and hold cells are from ``make clock-report``;
power, setup, hold and port skew from the sign-off runs
(``talus_dpc.full``), and the flat rows from ``make check-flat-timing``.
On the first rebuild (e89ef8d) the worst setup path was the scan chain's
exit from ``u_beam3`` to ``scan_out[0]``, which keeps the data pins' 3.75
ns budget in functional mode, 4 ps short of the release's +0.2 ns target,
and the partitions' registers came in 0.009 to 0.051 ns ahead of the top's
own at the finish stage (midway, slow aged). ``u_beam0``'s branch was the
earliest: the trial route's extraction had put it 0.003 ns after the top's
mean with its head resized to ``sg13g2_buf_4``, and the final route came
0.054 ns earlier. The next section finds the cause and gives the rebuild
of aeeee88, whose figures are the last column.

Balance on the trial route's wire, and setup at the scan exits (aeeee88)
------------------------------------------------------------------------

The top of e89ef8d missed two targets by a few ps: setup +0.196 ns on the
scan exit from ``u_beam3`` to ``scan_out[0]`` against +0.2 ns, and flat
timing put ``u_beam0``'s registers 50.4 ps ahead of the top's own on the
ECO's top against 50 ps. The top was rebuilt twice from the trial route's
repair plan (``flow/talus_dpc/eco_plan.tcl``), with the clock trees, the
placement and the trial route unchanged.

The balance miss came from the plan's own measure. OpenSTA drops a net's
parasitics once a pin is connected to it or taken off it, so a buffer
tried in front of a branch head left the trunk net that fed the head
without its wire, and the net stayed so after the edit was undone. The
plan read ``u_beam0``'s branch 0.003 ns after the top's mean; on the final
route the regions and partitions behind an inserted buffer came 45 to 72
ps later than the plan had read them, while ``u_beam0``, behind none, came
10 ps later. Timed again with the trial route's parasitics read back after
the edits (a probe session on the trial route of e89ef8d), the release's
own edits give the final route's arrivals within 4 to 16 ps:

.. code-block:: text

   branch     plan at e89ef8d   parasitics read again   final route of e89ef8d
   top mean   3.0996            3.1650                  3.1719 ns
   u_beam0    3.1119            3.1310                  3.1222 ns
   u_beam1    3.1020            3.1636                  3.1664 ns
   u_beam2    3.0975            3.1637                  3.1678 ns
   u_beam3    3.0934            3.1420                  3.1393 ns

The plan now reads the parasitics again after each edit that inserts a
buffer, with the buffer's input named in place of the head's, and so its
hold and transition steps, which had run on the same unwired trunk nets,
read the trial route's wire too.

Two setup repairs were judged at the finish stage:

- 1703184: a repeater halfway along each net of more than 1000 um on a path
  under 0.35 ns at the trial route. Three nets qualified, one for each of
  the scan exits of ``scan_out[0]``, ``[2]`` and ``[3]``, each about 1460
  um from the east channel round the corner into the middle one. The
  repeater gained ``scan_out[0]`` 6 ps and cost ``scan_out[2]`` 0.21 ns:
  the split net came out longer (331 fF against 238 fF) and each half paid
  a buffer. Setup at the finish stage fell to +0.085 ns. Withdrawn.
- aeeee88: the ECO stage sizes cells against the trial route's extraction
  to a margin of 0.35 ns instead of 0.25 ns. Of the exit's loss from the
  trial route to sign-off (+0.266 to +0.197 ns), 0.03 ns came with the
  final route and 0.04 ns from the port budget's reference register, which
  sign-off picks with one corner loaded and the flow with two. Sized on the
  trial route of e89ef8d (a probe session), the exit read +0.379 ns with 18
  cells resized; in the rebuild 18 cells were resized, and the finish stage
  read +0.263 ns.

.. code-block:: text

   eco plan: clock balance within 0.015 ns, regions {insert sg13g2_buf_16}
   figures: final slow setup_wns 0.263 setup_tns 0.00 hold_wns 0.202 hold_tns 0.00
   figures: final fast setup_wns 2.370 setup_tns 0.00 hold_wns 0.056 hold_tns 0.00
   balance: slow u_beam0 -0.005 ns against the top's registers
   balance: slow u_beam1 -0.010 ns against the top's registers
   balance: slow u_beam2 -0.009 ns against the top's registers
   balance: slow u_beam3 +0.008 ns against the top's registers

The new balance clocks ``u_beam3`` 0.048 ns later than at e89ef8d, which the
partition's scan exits pay: their worst is now ``scan_out[1]``.
