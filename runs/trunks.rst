Clock trunk layers
==================

The trunk report (``scripts/check_clock_trunks.py``, ``make check-trunks``)
lists every trunk net of a level with its length and its length below
Metal4. A trunk net feeds only buffers, inverters, clock gates and
partitions' clock pins, and antenna diodes on it do not make it a leaf.
Below Metal4 a trunk net may only reach its driver and load pins, and on
every layer a piece at default width must be such pin access: it reaches
a pin shape, each piece touching the pin or another piece of the access,
and lies within 2.5 um of that pin shape.

Up to 40e6814 the flow and the report called each partition's feed, from
the branch's last repeater to ``u_beamN/clk``, a leaf. The report also let
each shape below Metal4 pass up to 3 um. Read with the new rule, the top of
40e6814 fails on the four feeds:

.. code-block:: text

   talus_dpc clk clk_u_beam0_2_out: no non-default rule; 245.9 um on Metal2 away from its pins; 18.2 um on Metal3 away from its pins; ...
   talus_dpc clk clk_u_beam3_5_out: no non-default rule; 8.4 um on Metal2 away from its pins; 45.6 um on Metal3 away from its pins; ...
   check_clock_trunks: talus_dpc FAIL, 4 of 445 trunk nets below Metal4 away from their pins or not at double width

From 7a4ab9b the flow gives the feeds the trunk rule, and the trunk session
routes them on Metal4 and above into the partition's Metal4 pin. On the top
of 4816396 each feed still ended in a default-width Metal4 stub of 1.8 to
2.0 um outside the pin (``u_beam0``: 1500.00 to 1501.98 um, against the
partition's edge at 1500.00 um), because the double-width wire keeps its
double spacing from the partition's edge. The 1.5 um reach of the first
version of the rule failed those four nets, and the reach is now 2.5 um
(60375f1). The report then passes on both levels of 4816396:

.. code-block:: text

   check_clock_trunks: dpc_beam 68839.1 um of trunk wire, 0.0 um of it below Metal4, pin access touching a pin shape and within 2.5 um of it
   check_clock_trunks: dpc_beam PASS, 657 trunk nets on Metal4 and above at double width apart from pin access, in build/dpc_beam/final.odb
   check_clock_trunks: talus_dpc 53743.2 um of trunk wire, 0.0 um of it below Metal4, 4 partition clock pins fed, pin access touching a pin shape and within 2.5 um of it
   check_clock_trunks: talus_dpc PASS, 452 trunk nets on Metal4 and above at double width apart from pin access, in build/talus_dpc/final.odb

The feeds are 290, 344, 23 and 55 um long on ``u_beam0`` to ``u_beam3``.
``check-trunks-bad`` builds a small routed block with a stub partition and
fails on a trunk without the rule, a feed at default width and a feed
with a 2 um Metal3 stub away from its pins.

A bent stub (8740bf9)
---------------------

The top of 8740bf9 failed the report on one feed, although every shape of
it lay within the reach:

.. code-block:: text

   clk      clk_u_beam1_2_out                   clock_double        343.3              0.0  FAIL 2.2 um at default width on Metal4
   check_clock_trunks: talus_dpc FAIL, 1 of 457 trunk nets below Metal4 away from their pins or not at double width

Its Metal5 trunk came down to Metal4 at y = 1057.14 um, 0.42 um below the
access point at the middle of ``u_beam1``'s clock pin (1057.09 to
1057.89 um). The router's taper then bent four times on its way to the pin:

.. code-block:: text

   NEW Metal4 TAPER ( 3019680 1057560 0 ) ( 3020160 * )
   NEW Metal4 TAPER ( 3020160 1057560 ) ( * 1057980 )
   NEW Metal4 TAPER ( 3020160 1057980 ) ( 3021120 * )
   NEW Metal4 TAPER ( 3021120 1057140 ) ( * 1057980 )

Only the first piece touches the pin, and the report judged each piece by
itself. Any stub that must change its height on the way to the pin bends,
so the report now takes as pin access every piece that reaches a pin shape
through pieces on a shared layer, each inside the pin shape grown by
2.5 um. The stub is 2.7 um of wire, all of it within 1.6 um of the pin.
The specification states the rule in the same words. ``check-trunks-bad``
gets a fourth fault, a default-width chain from the stub partition's pin
that runs 1 um east and then 4 um north, past the reach, and the report
fails it (``4.0 um at default width on Metal4``).

.. code-block:: text

   check_clock_trunks: talus_dpc 53797.2 um of trunk wire, 0.0 um of it below Metal4, 4 partition clock pins fed, pin access reaching a pin shape within 2.5 um of it
   check_clock_trunks: talus_dpc PASS, 457 trunk nets on Metal4 and above at double width apart from pin access, in build/talus_dpc/final.odb

The top of 4816396 passes the new rule as it passed the old one (452 nets).

Earlier runs
------------

Up to 4d67fc4 the top kept one net on the list:

.. code-block:: text

   talus_dpc reg_clk reg_clk: 6.4 um on Metal3
   check_clock_trunks: talus_dpc FAIL, 1 of 445 trunk nets below Metal4 or at default width, listed in build/checks/trunks/talus_dpc.txt

The ``reg_clk`` pin was drawn on a Metal3 track of the register port's pin
row, where pins alternate between Metal3 and Metal5 at 0.42 um. Routed in
the trunk session, its trunk climbed to Metal5 in front of the neighbouring
pins and the trial route was left with five markers, a short to
``reg_addr[6]`` among them. So a trunk net that leaves a port pin below
Metal4 keeps a copy of the rule (``clock_double_pin``,
``scripts/trunk_port_nets.py``) and is routed with the signals, and it left
its pin on Metal3. At 40e6814 the pin is drawn on Metal5 like ``clk``'s, 12
tracks above it and beyond the signal pins, with two free Metal5 tracks
either side (``flow/talus_dpc/floorplan.tcl``). The script then moves no
net (``trunk_port_nets: 0 trunk nets from pins below Metal4``), the trunk
session routes ``reg_clk`` with the other trunk nets, and the trial and
final routes end with no marker.

The same script gives the trunk rule to a leaf net that the top's global
route stage split behind a buffer of its own. Such a net then feeds only
that buffer, so the report counts it as a trunk net, and without the rule it
was routed at default width (``clknet_5_23_1_clk_north_5_out_regs``, 633 um
on Metal4 and Metal5 at 43ab870). At 40e6814 the split net is
``clknet_5_20_1_clk_north_5_out_regs``.

Trunk route and hold
--------------------

The detailed router has one layer range for every net, so the trunk gets a
session of its own (``flow/trunk_route.tcl``). Every other signal net is
made special there and loses its guides, and the trunk nets (the nets with
the ``clock_double`` rule) are routed on the clock layers alone, Metal4 and
Metal5 in the partition and Metal4 to TopMetal1 at the top. Pins are still
reached from Metal1 by via stacks. Antennas of the trunk are checked and
repaired in the same session.

The router must then keep that wiring. Left as regular wiring without
guides, it was routed again in the router's last iterations (317 of 641
nets back below Metal4), and it is read back narrower than it was written,
which gave 358 spacing markers on the trunk. The one we looked at
(``clknet_1_0_0__32652_`` at 232.1, 1003.4 um) lies inside the drawn metal
of a double-width jog, where two pieces read back at default width leave a
0.28 um gap. So ``scripts/trunk_hold.py``
copies each trunk net's wiring, shape for shape, into special wiring and
removes the regular wiring. The router keeps special wiring as it is and
routes around its exact shapes. The detail stage then gives the other nets
their guides back, routes them, and the trunk gets its regular wiring back
from the trunk session unchanged. Two faults of the first attempts had to
be handled in the hold:

- The path iterator leaves out the router's patches (RECT), 5,084 of them in
  the partition. Without them in the copy, the other nets were routed
  against via landings that were too short, and the kit's DRC deck (back
  end only, on a GDS streamed without fill) found 144 spacing markers
  (M2.b 136, M4.b 7, M3.b 1), such as a signal's Via2 landing 0.125 um
  from a trunk patch on Metal2. The hold now reads the
  patches from the wire data.
- The router crashed writing pin access (``dbITerm::setAccessPoint``) when
  the database carried the trunk session's access points. The hold drops
  them, so the second route computes pin access afresh.

.. list-table::
   :header-rows: 1

   * - Level
     - Before (single route)
     - Held trunk
     - Router markers
     - Extra time, 8 threads
   * - dpc_beam
     - 279 of 639 fail (final database at cf1506f)
     - 639 of 639 pass (fae5fba)
     - 0
     - 2 min trunk route, hold and release under 1 min
   * - talus_dpc
     - 206 of 434 fail (final database at cf1506f)
     - 439 of 439 pass (40e6814; 444 of 445 at 886f0e1)
     - 0 in the trial and the final route
     - 2 min for each of the two trunk routes at 8 threads

Earlier experiments
-------------------

The attempts below led to the held trunk. They ran on copies of the
partition's global-routed database before fae5fba, at four threads, and
none of them is in the flow.

.. list-table::
   :header-rows: 1

   * - Experiment
     - Trunk report
     - Router markers
     - Time
   * - Flow as it is (final database)
     - 259 of 639 fail
     - 0
     - about 14 min
   * - Trunk guides below Metal4 cut to each pin box plus 1 um, trunk routed alone
     - 157 of 640 fail
     - 0
     - 318 s
   * - The same with every layer below Metal4 barred for that route
     - 640 of 640 pass
     - 0
     - 340 s
   * - Trunk wires kept, every other net routed in a new session
     - not run
     - 336 left after 11 iterations
     - stopped

The router treats a guide only as a cost in its first iterations, so cut
guides alone are not enough, and ``detailed_route`` has no layer range for
each net. Its layer range is read once in a session, so a second route in
the same session kept the signals on Metal4 and Metal5 too. In a new
session the router left the kept trunk alone and routed around it, but all
336 markers are Metal4 and Metal5 spacing on single trunk nets, at
double-width jogs and via landings, although the same wires had none before
they were written and read back. This matches the router's loss of
double-width wires that it reads back (see the ECO record), and those
markers could not be repaired with the trunk held.

Three more experiments on the same database, at four threads, none of
them in the flow:

.. list-table::
   :header-rows: 1

   * - Experiment
     - Trunk report
     - Router markers
     - Time
   * - Trunk rule widened to 1.0 um on Metal2 and Metal3, every net routed together
     - 272 of 640 fail
     - 0
     - 17 min
   * - Trunk guides below Metal4 cut to each pin box plus 1 um, every step of
       the router told to follow the guides (``-single_step_dr``, 16 steps)
     - 155 of 640 fail
     - 0 after 13 steps
     - 22 min
   * - Trunk alone on Metal4 and Metal5, written, read back in a new session
       and checked by the router's own checker (``drt::check_drc``)
     - not run
     - 0 when routed; 41 once read back
     - 6 min
   * - The same trunk read back, every other net's guides given back, every
       net routed (six threads)
     - 141 of 640 fail
     - 0
     - 18 min
   * - Trunk alone, then the rest in the same session
     - not run
     - the second route stopped (DRT-0218)
     - 6 min

The router snaps guides to its 7.2 um gcells, so cut guides still give
Metal2 and Metal3 across a whole gcell, and most failing nets join buffers
in the same or the next gcell (median 7 um below Metal4). Where every pin
of a trunk net lies in one gcell, the global router gives it only Metal1
and Metal2 guides, whatever its clock layers (``_32568_``). The wide rule
made no difference.

The 41 markers after read-back are all Metal4 spacing on single trunk
nets, 0.04 um wide, where a via's landing meets a double-width jog
(``clknet_7_50_0_clk_regs`` at 381.5, 806.6 um). The same wires had none in
the session that routed them. The marker on ``clknet_6_5_0_clk_regs`` at
151.56, 338.1 um lies inside the wire's drawn 0.4 um width, so that one
is no sliver in the layout. The others were not examined. The router reads double-width wires back
differently from how it wrote them, which is also what shortened trunk
nets in the ECO attempts (``eco_talus_dpc.rst``).

Given back its guides, the router routes the kept trunk nets again, and
141 of them come back below Metal4. In one session the router reads the
design only once (one DRT-0150 in the log), and the second route stopped
with DRT-0218 (guide not connected to the design) on the other nets, whose
guides lie on layers outside the first route's range.

The 41 markers after read-back are the same effect as the 358 above: the
router reads double-width pieces back at default width. The hold avoids it
by giving the router the trunk as special wiring with its exact shapes.
