Repair after routing, talus_dpc
===============================

The route stage repairs the top at global route with margins (setup
0.2 ns, hold 0.1 ns, transition 30 and then 50%), splits long clock
leaves, buffers long hold nets and pads the endpoints left short of hold. What these steps miss is repaired from the extraction of a trial route
(last section), because a repair of the routed database itself could not
be made to work with the installed router.

Repair on the routed database
-----------------------------

The first routed top, repaired at global route with the partition's
margins (setup 0.1 ns, hold 0.05 ns, transition 20%), missed on the
extracted routes:

.. code-block:: text

   figures: final slow setup_wns -0.094 setup_tns -0.24 hold_wns -0.070 hold_tns -0.45
   figures: final fast setup_wns 2.600 setup_tns 0.00 hold_wns -0.128 hold_tns -8.97
   figures: final slew 35 capacitance 0 fanout 1

Four ECO stages were tried on the routed database, each repairing on
extracted parasitics, destroying the wires of the changed nets and routing
them again with ``detailed_route``:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - extraction and repair in one session
     - the router stopped on the kept wiring (DRT-1010, a slanted Metal3
       wire on ``reg_rdata[4]``): extraction rewrites the router's patches
   * - extraction in a session of its own, repair in a second
     - routed clean, but the final extraction wrote a net with no
       connections (STA-1670 on ``clk``)
   * - the same, with every kept double-width wire copied aside and put
       back after the route
     - hold +0.031 ns and 2 transition misses, but sign-off found a Metal5
       short between ``clknet_3_7_1_clk_strip_3_out`` and ``net9936``
       (run ``talus_dpc.full`` of the first full top run)
   * - the kept double-width nets held as special nets during the route
     - the router crashed in its second pass of a session (pin access
       update), stopped in a new session on a held net's stored pin access
       (DRT-1011), and once the held set was fixed, on a pin that the held
       shapes left without access (DRT-1231)

The cause of the second and third results is the router itself. A
detailed route of the routed top with nothing changed (incremental global
route, then ``detailed_route``) shortened 53 nets, all of them trunk nets
with the double-width rule: ``clk`` from 21.3 to 8.1 um and
``clknet_5_24_0_clk_north_5_out_regs`` from 182.7 to 30.0 um. The global
route alone changed no wire. The router drops segments of the double-width
wires that it reads back, and then lays other nets where they were.

Repair before detailed routing
------------------------------

What the extracted routes showed is now repaired at global route:

.. list-table::
   :header-rows: 1

   * - Miss on the extracted routes
     - Cause
     - Step in the route stage
   * - hold -0.049 ns at the fast corner, scan inputs of the framer's
       pattern register
     - routing took up to 0.15 ns from these paths
     - every endpoint under 0.1 ns of hold with 1.5 ns of setup to spare
       gets a ``sg13g2_dlygate4sd1_1`` at its pin, and a scan input over
       100 um from its driver under 0.45 ns
   * - transition 0.84 ns at ``u_egress.data_q2[28]``
     - a ``sg13g2_dlygate4sd3_1`` beside its driver drove 480 um
     - a delay cell whose load is over 250 um away drives it through a
       ``sg13g2_buf_4``
   * - clock slew 195 ps at the typical corner, ``u_ingress.lane_data[51]``
     - a leaf net ran 1030 um to five flip-flops at the far end of the
       north cell
     - the far sinks of such a leaf get a ``sg13g2_buf_8``

``repair_timing -hold`` stops short of its margin on a few endpoints
(RSZ-0064), where a buffer at the driver would also delay a setup-critical
load, and the later transition repair takes more from them. The padding
runs after both.

Results
-------

.. list-table::
   :header-rows: 1

   * - Route stage
     - Delay cells
     - Setup, slow aged
     - Hold, fast
     - Transition misses
   * - margins only (0f5d5fc without padding)
     - 0
     - +0.086 ns
     - -0.048 ns
     - 2
   * - padding under 0.2 ns everywhere (``talus_dpc.full``, first run)
     - 1,338
     - +0.154 ns
     - -0.061 ns, 6 endpoints
     - 0
   * - padding under 0.1 ns, long scan hops under 0.45 ns (``talus_dpc.full``, f5dc5de)
     - 49
     - +0.169 ns
     - -0.063 ns, 6 endpoints
     - 3
   * - the same, then repair from the trial route (``talus_dpc.full``, b66a7ff)
     - 49 + 64
     - +0.148 ns
     - +0.072 ns
     - 0

Why the estimates missed
------------------------

The six misses of f5dc5de are the scan inputs of ``u_framer.pattern`` fed
from ``u_framer.elapsed``. The hop is short, but the launching flip-flop
sits behind the clock gate ``_3379_`` on the north cell's branch and the
capturing one on the strip's. At global route their hold read +0.38 ns
(``u_framer.pattern[23]``), routed and extracted -0.063 ns. Comparing the
two clock paths stage by stage (the routed database with its extracted
parasitics against the globally routed one with the route stage's
estimates, the fast corner alone in each session):

* the first buffer of the gate's delay chain, ``clk_gate1737_delaygate1_1``,
  lies 1,219 um from the branch buffer that drives it, on a clock net
  without the double-width rule that the global router lays on Metal2 and
  Metal3. The platform's estimate gives those layers 2.5 and 1.5 ohm/um,
  where the kit's sheet resistance gives 0.5 ohm/um. Estimated, the stage
  took 0.47 ns, extracted 0.14 ns: the launch clock was read 0.33 ns late;
* with the kit's resistance on Metal2 to Metal5 in the estimate, the
  launch clock matched to 0.03 ns, but the capture path's trunk stages
  each extracted 0.01 to 0.02 ns slower than estimated, 0.19 ns over its
  length, and hold still read 0.18 ns better than extracted.

No margin on the estimate covers that without padding hundreds of
endpoints: a margin of 0.1 ns plus 15% of the uncommon clock latency
reached 508 scan inputs before the counting script stopped on a port
startpoint. The repair is therefore taken from the extraction.

Repair from the trial route
---------------------------

The top is routed twice (``make top-droute``):

#. ``detail`` routes the global route as it stands (the trial route);
#. ``eco_plan`` extracts the trial route at the slow aged and fast corners
   and writes ``eco_plan.tcl``: each endpoint under 0.08 ns of hold gets a
   ``sg13g2_dlygate4sd1_1`` at its pin where that covers the shortfall, or
   a ``sg13g2_dlygate4sd3_1``, if setup keeps the cell's slow delay and
   0.3 ns to spare; each net with a pin over 95% of the 0.8 ns transition
   limit gets a ``sg13g2_buf_4`` beside its driver;
#. ``eco_route`` makes those repairs on the globally routed database,
   legalises, routes the changed nets globally again (incremental global
   route), and routes the top in detail from there.

Nothing is routed into the trial route itself, so the router never reads
back the double-width wires that it shortens (above). The second detailed
route takes as long as the first (10 minutes at eight threads).

On b66a7ff the plan held 64 delay cells (6 of the larger kind: five of the
framer's pattern inputs and one configuration link's scan input) and one buffer, on
``u_beam0``'s ``res_data[4]``. The trial route's extracted figures and the
final ones:

.. code-block:: text

   figures: trial slow setup_wns 0.180 setup_tns 0.00 hold_wns 0.081 hold_tns 0.00
   figures: trial fast setup_wns 2.360 setup_tns 0.00 hold_wns -0.063 hold_tns -0.22
   figures: trial slew 3 capacitance 0 fanout 0
   figures: final slow setup_wns 0.185 setup_tns 0.00 hold_wns 0.229 hold_tns 0.00
   figures: final typ setup_wns 1.733 setup_tns 0.00 hold_wns 0.149 hold_tns 0.00
   figures: final fast setup_wns 2.357 setup_tns 0.00 hold_wns 0.072 hold_tns 0.00
   figures: final slew 0 capacitance 0 fanout 0

Sign-off's run ``talus_dpc.full`` on b66a7ff read setup +0.148 ns (slow
aged) and hold +0.072 ns (fast), with no transition miss.

A repair that a second route undoes would show in the final figures; a
third pass is not in the flow. Endpoints that the final route leaves under
0.08 ns are not repaired again.

Repairs with a held trunk
-------------------------

Since 43ab870 each route first routes the clock trunk alone and holds it
(``runs/trunks.rst``). The repairs are therefore made in a session of their
own (``flow/talus_dpc/eco.tcl``), which writes the repaired global route,
and the trunk and the other nets are routed from there. At 886f0e1 the trial
route called for 45 repairs, all delay cells:

.. code-block:: text

   figures: trial slow setup_wns 0.179 setup_tns 0.00 hold_wns 0.155 hold_tns 0.00
   figures: trial fast setup_wns 2.292 setup_tns 0.00 hold_wns 0.038 hold_tns 0.00
   figures: final slow setup_wns 0.173 setup_tns 0.00 hold_wns 0.299 hold_tns 0.00
   figures: final typ setup_wns 1.655 setup_tns 0.00 hold_wns 0.175 hold_tns 0.00
   figures: final fast setup_wns 2.297 setup_tns 0.00 hold_wns 0.077 hold_tns 0.00

At 40e6814 (``reg_clk`` pin on Metal5, the 0.3 ns ingress margin of
``flow/talus_dpc/margins.tcl``, every stage at eight threads) the trial
route called for 69 repairs, 66 delay cells and 3 buffers:

.. code-block:: text

   figures: trial slow setup_wns 0.159 setup_tns 0.00 hold_wns 0.077 hold_tns 0.00
   figures: trial fast setup_wns 2.203 setup_tns 0.00 hold_wns 0.010 hold_tns 0.00
   figures: trial slew 9 capacitance 0 fanout 0
   figures: final slow setup_wns 0.155 setup_tns 0.00 hold_wns 0.278 hold_tns 0.00
   figures: final typ setup_wns 1.530 setup_tns 0.00 hold_wns 0.180 hold_tns 0.00
   figures: final fast setup_wns 2.199 setup_tns 0.00 hold_wns 0.074 hold_tns 0.00
   figures: final slew 0 capacitance 0 fanout 0

Sign-off's run ``talus_dpc.full`` on 40e6814 read setup +0.261 ns (a scan
output; +0.352 ns to registers) and hold +0.074 ns (fast), with no
transition miss.
