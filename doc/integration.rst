Talus-DPC integration notes
===========================

``talus_dpc`` is delivered as a hard block for IHP SG13G2. It holds four
hardened copies of the partition ``dpc_beam``, the top's own logic and two
SRAMs, and it has one supply (``VDD``, ``VSS``), two clocks (``clk`` at
7.5 ns and ``reg_clk`` at 40 ns) and two asynchronous resets. Signals are
routed up to TopMetal1, and the block's power straps use TopMetal2. Port
and register behaviour is given in *Talus-DPC interface*, and the function
in *Talus-DPC specification*.

Measured figures are not repeated in the text. They are collected in the
figures table at the end, each with the run and commit that produced it, so
that they can be refreshed when the layouts are rebuilt. The figures are
release 1.6's, whose layouts are built at the release 1.6 commit. The
partition's come from its sign-off run, and the top's from the sign-off run
of the released top (``talus_dpc_metal``), the metal-only change applied to
the cadence-count ECO's top. A figure that the metal-only run lacks comes from the
cadence-count ECO's run (``talus_dpc_eco``) and says so. A figure that was
not measured again on release 1.6 names the release and the commit that it
comes from. The ECO moves no cell and changes no port, pin or outline, and
the floorplan of both levels is that of release 1.4.

Outline
-------

The block is an L: its bounding box less a notch at the north-east corner,
which is left for the chip's pulse-shaping filter bank. Coordinates are in
um from the block's origin at the south-west corner.

.. list-table:: Outline of ``talus_dpc``
   :header-rows: 1

   * - Vertex
     - x
     - y
   * - south-west
     - 0
     - 0
   * - south-east
     - 4639.36
     - 0
   * - notch, south-east
     - 4639.36
     - 1497.80
   * - notch, inner corner
     - 3059.52
     - 1497.80
   * - notch, north-west
     - 3059.52
     - 2635.34
   * - north-west
     - 0
     - 2635.34

The notch is 1579.84 x 1137.54 um. Two edges of the block face it: the
notch's south edge (y = 1497.80, x from 3059.52 to 4639.36), which faces
north, and its west edge (x = 3059.52, y from 1497.80 to 2635.34), which
faces east. The ingress pins are on the first, and the second carries no
pin. The pin order file calls them ``notch_south`` and ``notch_west``.

The partitions are placed R0 at the origins below. Each is 1479.84 x
1277.64 um.

.. list-table:: Partition placement
   :header-rows: 1

   * - Instance
     - Origin (x, y)
     - Cell of the floorplan
   * - ``u_beam0``
     - 20.16, 20.16
     - south-west
   * - ``u_beam1``
     - 1539.84, 20.16
     - south-middle
   * - ``u_beam2``
     - 3059.52, 20.16
     - south-east, below the notch
   * - ``u_beam3``
     - 20.16, 1337.70
     - north-west

Pins
----

The pin order file of each level (``constraints/talus_dpc/pins.csv`` and
``constraints/dpc_beam/pins.csv``) is the source of the pin placement. It
gives every pin's edge, layer, order and box, and the floorplan draws the
pins from it. ``make check-pin-order`` compares it with the level's LEF.

.. list-table:: Pins of ``talus_dpc`` by edge
   :header-rows: 1

   * - Edge
     - Span (um)
     - Layers
     - Pins
   * - west (x = 0)
     - y 1299.80 to 1320.58
     - Metal3 and Metal5, a pair at each position, 0.42 um apart
     - ``rst_n``, ``reg_rst_n``, the register port, ``scan_en``,
       ``test_mode``, ``scan_in[4:0]``, ``scan_out[4:0]`` (94 pins)
   * - west (x = 0)
     - y 1317.56 to 1318.36 and 1322.60 to 1323.40
     - Metal5, 0.8 um wide
     - ``clk`` and ``reg_clk``, each with two free Metal5 tracks either side
   * - notch south (y = 1497.80)
     - x 3079.58 to 3171.94
     - Metal2 and Metal4 alternating, 0.96 um apart
     - ``in_valid``, ``in_data[95:0]``
   * - south (y = 0)
     - x 4541.66 to 4634.02
     - Metal2 and Metal4 alternating, 0.96 um apart
     - ``out_valid``, ``out_data[95:0]``
   * - west (x = 0)
     - y 15.56 to 2619.56
     - TopMetal2
     - ``VDD`` and ``VSS`` strap ends
   * - east (x = 4639.36)
     - y 15.56 to 1494.56
     - TopMetal2
     - ``VDD`` and ``VSS`` strap ends
   * - north, notch west
     - none
     -
     -

The register port, resets, scan and clock pins sit in the channel between
``u_beam0`` and ``u_beam3``, which carries nothing else but the clock
trunk. The egress pins are at the south-east corner.

The partition's own pins form one field on its east edge (x = 1479.84, y
967.58 to 1050.94): 100 signal pins on Metal3 and ``clk`` on Metal4. Its
supply pins are its TopMetal1 straps, 4 um wide and 30 um apart, which the
top's TopMetal2 straps cross.

Supplies
--------

The block has one supply pair and no other domain. ``VDD`` is 1.2 V
nominal, and the block is timed from 1.08 V to 1.32 V. The top's TopMetal2
straps are 4 um wide, run east to west over the whole block at a 50 um
pitch for each net, and alternate ``VSS`` and ``VDD`` 25 um apart. Every
strap end on the outline is a pin: on the west edge over the full height
and on the east edge below the notch. The pin order file lists the shapes.

The chip must connect every strap end on both edges. The IR analysis takes
ideal supplies at all of them, so the chip's own drop up to the pins is
outside the block's budget.

The block's budget is 3% of ``VDD`` per rail, shared equally by the two
levels. Drops add along the path: a cell in a partition sees the top's
drop at the partition's feed points plus the partition's own drop from
those points.

.. list-table:: Static IR budget per rail
   :header-rows: 1

   * - Share
     - Budget
     - From
     - To
   * - top
     - 1.5%
     - the TopMetal2 pins on the outline
     - the top's cells and the partitions' TopMetal1 pins
   * - partition
     - 1.5%
     - the crossings of the top's TopMetal2 straps
     - the partition's cells
   * - block
     - 3%
     - the outline
     - any cell

Sign-off checks each level against its 1.5%. The measured drops and their
sum are in the figures table (F20 to F22), and the supply current follows
from the power there (F23).

Clocks and resets
-----------------

.. list-table:: Clocks at the pins
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Drives
   * - ``clk``
     - 7.5 ns
     - 40 ns
     - datapath, sequencer, the core side of the register port, scan chains 0 to 3
   * - ``reg_clk``
     - 40 ns
     - 40 ns
     - the host side of the register port, scan chain 4

The clocks are asynchronous to each other. The constraints take an
``sg13g2_buf_2`` as the source of every input, the clocks included, which
gives the transition at the clock pins in the figures table (F10). A
slower edge at the pin adds to the insertion delay and must be timed
again. The constraints allow 0.225 ns of setup and 0.05 ns of hold
uncertainty, and the chip's clock jitter must fit in them.

``clk`` runs east from its pin on a repeated trunk to the top's logic and
to each partition's clock pin. The trunk has a repeater at most every
1000 um and no padding chains, and each partition's tree takes about half
of the insertion delay (F11, F15). Port budgets count from the mean clock
arrival at the block's own registers, as sign-off times them. The chip's
clock must therefore reach the ``clk`` pin earlier than the chip's own
registers by that arrival (F11 at each corner). A chip clock that reaches
its launching and capturing registers with the same insertion delay sees
the budgets as they are, and any difference adds to or takes from them.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - Release
   * - ``rst_n``
     - 4 ``clk`` cycles
     - two-stage synchronizer on ``clk``, then one registered copy per
       partition, and a second synchronizer on ``reg_clk`` for the register
       port's completion synchronizers
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - two-stage synchronizer on ``reg_clk``

Both resets assert asynchronously and are active low. Each pin has an input
delay of 0 at the mean clock arrival of its clock, a 7.5 ns maximum delay to
the first register and no hold check. The bound ignores clock latency, so it
ends 7.5 ns after the clock edge at the pin, while the pin is launched at
the mean arrival. Only the rest of the cycle after that arrival is left for
the route. On the released top of release 1.6 at the slow aged corner,
``clk`` reaches its registers 2.943 ns after the edge on average (F11),
which leaves 4.557 ns. Sign-off launches ``rst_n`` at the late arrival of
the register nearest the mean, and after the route to the synchronizer and
its recovery time 3.141 ns remain (F6, from the timing reports of
``talus_dpc_metal.full``; 3.293 ns on release 1.5's top). Release 1.4's ECO top, with its clock at 5.101 ns,
left 0.897 ns. A chip reset that is released later than the block's mean
clock arrival must stay within that margin. ``reg_rst_n`` keeps 5.008 ns in
the same way after the mean arrival of ``reg_clk`` (F13). ``test_mode``
holds both inactive. The only clock crossings are the register port's
request and completion levels, each through a two-stage synchronizer, and
the address, data and read data that the handshake holds stable.

Constraints
-----------

Each level has a functional and a shift mode
(``constraints/LEVEL/func.sdc`` and ``shift.sdc``). Input and output delays
are given against the mean clock arrival at the level's registers. Every
minimum delay is 0 except at the partition's functional inputs, which carry
0.1 ns (below).

.. list-table:: Port budgets of ``talus_dpc``
   :header-rows: 1

   * - Ports
     - Clock
     - Functional, max (ns)
     - Shift, max (ns)
   * - ``in_valid``, ``in_data`` (input)
     - ``clk``
     - 3.0
     - 10.0
   * - ``out_valid``, ``out_data`` (output)
     - ``clk``
     - 3.75
     - 10.0
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` (input)
     - ``reg_clk``
     - 18.0
     - 10.0
   * - ``reg_ack``, ``reg_rdata``, ``reg_irq`` (output)
     - ``reg_clk``
     - 18.0
     - 10.0
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]`` (input)
     - ``clk``
     - 3.0
     - 10.0
   * - ``scan_out[3:0]`` (output)
     - ``clk``
     - 3.75
     - 10.0
   * - ``scan_in[4]``, ``scan_out[4]``
     - ``reg_clk``
     - 18.0
     - 10.0
   * - ``rst_n``, ``reg_rst_n``
     - none
     - 7.5 maximum delay
     - 7.5 maximum delay

Both modes share the rest: cell and net derates of 0.95 early and 1.05 late,
a 20 fF load on every output, a 0.8 ns transition limit and 0.35 ns on clock
paths. The crossings between ``clk`` and ``reg_clk`` keep a 7.5 ns maximum
delay and no hold check, counted in shift mode from the registers. In
functional mode ``scan_en`` and ``test_mode`` are 0 by case analysis. In
shift mode ``test_mode`` is 1 and ``scan_en`` is free, so both of its edges
are timed, against ``clk`` for chains 0 to 3 and against ``reg_clk`` with
the same 10 ns budget for chain 4. The partition's pins are registered on
both sides, and its own constraints give each side 4.5 ns of the period. Its
functional inputs also carry a minimum input delay of 0.1 ns after the
partition's mean clock arrival, which the timer counts from the early
arrival at the register nearest that mean. On the cadence ECO's top of
release 1.6, flat at the fast corner, the earliest data reaches a partition
input 0.130 ns after that arrival (``u_beam3``'s ``smp_data[2]``, 0.041 ns
after the mean), and the other copies 0.170 to 0.191 ns after it (``make
input-arrivals``). Flat timing at the fast corner holds every crossing into
a partition (F9). In shift the partition gives ``scan_en`` 15 ns, the top's
10 ns and the top's route to the partition pin, and ``scan_en`` reaches the
partitions' pins from 0.557 ns (fast) to 14.242 ns (slow aged) after their
mean clock arrival, and the top's flops from 0.376 ns to 15.767 ns after
theirs.

In functional mode the scan ports take the budgets of the data ports beside
them. A chip register on ``clk`` that drives ``scan_in`` keeps 3.0 ns for
its clock-to-output and route, as for ``in_data``, and one that samples
``scan_out`` keeps 3.75 ns, as for ``out_data``. Chain 4 takes the register
port's 18.0 ns against ``reg_clk``. In functional use the chip holds
``scan_en``, ``test_mode`` and ``scan_in`` low and does not sample
``scan_out``, so these budgets ask nothing more of it. They are kept
because the hand-off Liberty views are written from the functional
constraints with ``scan_en`` and ``test_mode`` freed, so that the views
carry the scan arcs that the chip's shift timing reads. Holding ``scan_in``
low in that mode drops its setup and hold arcs from the views, and cutting
``scan_out`` stops the fast view, which needs a clock-to-output arc at
every output (trial hand-off sessions on the ECO's top). Sign-off also
times every port that a mode does not hold constant. In shift the same
paths have 30 ns after the 10 ns budgets, so the functional budgets are the
tighter check. The tightest is ``u_beam3`` to ``scan_out[0]`` (F19).

Scan and test
-------------

Every flip-flop is a scan flop (``sg13g2_sdfrbpq``). In shift, ``test_mode``
is 1 and both clocks run at 40 ns. ``scan_en`` is 1 while the chains shift
and opens every clock gate, and it falls before the capture edge.
``test_mode`` holds the synchronized resets inactive, and ``rst_n`` and
``reg_rst_n`` are held high while the chains shift. In functional use ``scan_en``,
``test_mode`` and ``scan_in`` are held low.

.. list-table:: Scan chains of ``talus_dpc``
   :header-rows: 1

   * - Chain
     - Clock
     - Order from ``scan_in`` to ``scan_out``
   * - 0 to 3
     - ``clk``
     - the top's own ``clk`` flops of chain ``c``, then chain ``c`` of
       ``u_beam0``, ``u_beam1``, ``u_beam2`` and ``u_beam3``
   * - 4
     - ``reg_clk``
     - the top's ``reg_clk`` flops

The chain lengths are in the figures table (F30, F31). No chain ends on a
synchronizer's first stage.

The SRAMs are the kit's ``_bm_bist`` macros, and their BIST ports are not
brought out. Every ``*_BIST_*`` input is tied low, so the functional ports
are selected, ``*_BM`` is tied high (every bit written) and ``*_DLY`` is
tied high. The memory arrays therefore have no test access at the block's
pins, and scan covers only the registers around them.

Spare cells
-----------

From release 1.6 both levels carry groups of spare cells for fixes on the
metal and via layers (*Talus-DPC specification*, spare cells). Each group
holds inverters, NAND2, NOR2, an AND-OR gate (and a mux in the partition),
an XOR and scan flops with reset, its inputs tied low through ``sg13g2_tielo``
cells and its outputs open. The flops are clock sinks of the built trees and
sit in the scan chains, so the chain lengths include them (F30, F31). Every
spare cell is named ``spare_gN_KIND_M``, and the instance counts list them
apart from the logic (F52, F53). Every placed standard cell of either level
has each kind of spare within 200 um.

Release 1.6 uses three of the top's spares for its own change: a NOR2, an
inverter and a ``clk`` flop of the group nearest the status register now
form the registered OR that raises ``reg_irq`` on a cadence error
(*Talus-DPC interface*, interrupt). The released top is that change's
database (``talus_dpc_metal``), which differs from the cadence ECO's top on
Metal1 to Metal3 and Via1 and Via2 only (F34).

Routing over the block
----------------------

The block uses Metal1 to TopMetal1 for signals and grids, and TopMetal2 for
its straps over the whole outline. The hand-off LEF obstructs every
occupied layer over the outline, so the chip routes nothing over the block.
The notch is free on every layer.

Views
-----

``make handoff`` writes the views of both levels into
``build/handoff/LEVEL/`` from the final databases as they stand. It
rebuilds no flow stage, and each view is a stage of its own, so a current
view is not written again. ``make check-handoff`` reads every view back
into the timer and compares the netlist's ports with the LEF's pins.

.. list-table:: Hand-off views of each level
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``LEVEL.gds``
     - the flow's final GDS; the top's holds the partitions' GDS. It has
       filler cells and no metal fill
   * - LEF
     - ``LEVEL.lef``
     - pins with their layers, supply pins (TopMetal2 on the top,
       TopMetal1 on the partition), obstructions per layer; the top's L
       outline as a polygon on the OVERLAP layer
   * - Liberty
     - ``LEVEL_slow_1p08V_125C_aged.lib``, ``LEVEL_slow_1p08V_125C.lib``,
       ``LEVEL_typ_1p20V_25C.lib``, ``LEVEL_fast_1p32V_m40C.lib``
     - one corner per session; the top's reads the partition's Liberty of
       the same corner
   * - netlist
     - ``LEVEL.v``, ``LEVEL_pg.v``
     - without and with supply pins
   * - SPEF
     - ``LEVEL_max.spef``, ``LEVEL_nom.spef``, ``LEVEL_min.spef``
     - one per RC corner
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - written from the mode's constraints read on the final database and
       its slow extraction, so the mean-arrival references are numbers
   * - pin file
     - ``LEVEL_pins.csv``
     - a copy of the level's pin order file
   * - timing reports
     - ``timing/LEVEL_MODE_CORNER.rpt``
     - setup and hold of each mode at the four Liberty corners
   * - trunk report
     - ``LEVEL_trunks.txt``
     - every clock trunk piece below Metal4 or narrower than the trunk
       rule, with what was counted and not listed (*Talus-DPC
       specification*, clock trunks)

After a change of the design or the flow, ``make`` rebuilds the levels,
``make signoff`` signs them off, and ``make handoff`` then writes the views
again, followed by ``make check-handoff`` and ``make check-pin-order``.

Partition views at the boundary
-------------------------------

The top is signed off with each ``dpc_beam`` as a Liberty view. Every output
of the view has one arc from ``clk``, and that arc holds the partition's
clock tree, the launching register and its output buffer. Flat timing times
the same stages cell by cell, with the wire of the two levels joined at the
partition pins. On release 1.4's ECO top, sign-off and flat timing both read
+0.070 ns of hold slack at the fast corner, on the same path inside the top
(``u_framer.miscount`` to the scan input of ``u_egress.out_data[94]``;
``talus_dpc_eco.full`` and ``make eco-checks``, 6a3a271). On the rebuilt top
before the ECO, sign-off reads +0.056 ns of hold at the fast corner inside
the top (``u_branch1/result_data[14]`` to ``u_egress.data_q2[38]``), and
flat timing +0.056 ns on the same path (``talus_dpc.full`` and ``make
project-checks``, aeeee88).

The comparison below was made on release 1.1 (top of 8740bf9, partition of
05dcc42). There the top's sign-off read +0.075 ns of hold slack at the fast
corner and flat timing +0.033 ns, but the two figures belonged to different
paths. The top's worst path stayed inside the top (``u_reg_access.busy`` to
the scan input of ``g_link[0].u_cfg_tx.remaining[0]``), and flat timing
read it at +0.075 ns as well. Flat timing's worst path ran from
``u_beam3``'s result register to ``u_branch3/result_data[5]``, and the view
read that path at +0.093 ns. The boundary path therefore differed by 60 ps
between the two analyses.

.. list-table:: Hold of ``u_beam3`` ``res_data[5]`` to ``u_branch3/result_data[5]``, fast corner (ns)
   :header-rows: 1

   * - Stage
     - Flat timing
     - Top with the view
   * - launch clock at ``clk_u_beam3_5/X``
     - 1.066
     - 1.066
   * - feed wire and partition clock tree to the register
     - 0.965
     - in the arc
   * - register clock to Q
     - 0.134
     - in the arc
   * - output buffer
     - 0.090
     - in the arc
   * - feed wire to ``u_beam3/clk``
     - in the tree
     - 0.003
   * - view arc ``clk`` to ``res_data[5]``
     - the three stages above
     - 1.248
   * - wire to the capturing register
     - 0.005
     - 0.003
   * - data arrival
     - 2.260
     - 2.320
   * - capture clock
     - 2.328
     - 2.328
   * - uncertainty less reconvergence credit
     - +0.006
     - +0.006
   * - library hold time
     - -0.107
     - -0.107
   * - slack
     - +0.033
     - +0.093

The whole difference is in the view's arc, which is 61 ps slower than the
same stages timed flat. We measured each cause by timing the partition
alone at the fast corner with the top's load on the pin. The figures
below are after the 0.95 early derate.

.. list-table:: Causes of the slower arc, fast corner
   :header-rows: 1

   * - Cause
     - Effect on the arc
   * - the functional constraints' 20 fF output load is kept in the arc,
       and the top adds its own load through the table
     - +33.9 ps
   * - the arc is written from the late arrivals, which read the upper end
       of the kit's pin capacitance ranges
     - +32.6 ps
   * - the view is written with an ideal edge at its clock pin, where the
       top delivers 15 ps
     - -5.5 ps
   * - total
     - +61.0 ps

The derates do not add to the difference, because the arc is written
without them and the top derates it once, as flat timing derates every
stage. The joined wire differs by under 2 ps, and the capture clock,
uncertainty and reconvergence credit are the same in both analyses. The
insertion delays that the view carries for the top's clock balance do not
enter the path.

From release 1.2 the fast view is written without the output load and
from the early arrivals (``flow/timing_views.tcl``). Retimed with such a view,
the top of 8740bf9 reads the same path at +0.028 ns against flat timing's
+0.033 ns,
and it becomes the top's worst hold path at the fast corner. Over the 100
result and event outputs of the four partitions, the view moves from 56
to 68 ps above flat timing to 4.5 to 8.9 ps below it. Most of what
remains is the ideal clock edge, which errs on the safe side for hold. The
slow and typical views keep the output load, so their output arcs err on
the safe side for setup (59 to 83 ps slower than flat timing at the slow
corner).

The checks at the partition inputs go the other way. The view carries
them without the partition's derates, and at the fast corner it reads 27
to 58 ps more hold slack than flat timing at ``u_beam3``'s inputs. At the
slow corner it reads 0.09 to 0.44 ns more setup slack at the partition
inputs, and the scan chain from ``u_beam2`` into ``u_beam3`` is at +0.345
ns in the view against +0.180 ns flat. Flat timing is therefore the check
for paths into the partitions.

The hand-off Liberty views of both levels (``build/handoff/LEVEL/``) are
written by the same procedures as the partition's timing views
(``flow/timing_views.tcl``): the fast view without the output load and with
its clock-to-output arcs at the early arrivals. Each arc is moved by the
early minus the late arrival from its own clock, with paths from input ports
cut, since the top's ``reg_irq`` otherwise read its late arrival from
``test_mode`` (5.25 ns after the register's, in a trial of the move without
the cut). The partition's hand-off fast view equals its timing view in every
timing table. The top's hand-off fast view moved its arcs by up to 0.62 ns
on release 1.4's ECO top of 6a3a271, as on release 1.3's top (``make
handoff``; 0.58 ns on the top of a76cb12, at ``reg_rdata``, where the
register read multiplexer joins short and long paths), so its setup at the
fast corner reads that much optimistic. Setup is judged at the slow corner,
whose views keep the late arcs and the load. The top's hand-off hold at the
fast corner was +0.070 ns on release 1.4's top, as in its sign-off. These
figures were not measured on release 1.5's hand-off views, which ``make
handoff-checks`` reads back.

Corners and aging
-----------------

.. list-table:: Timing corners
   :header-rows: 1

   * - Corner
     - Cells
     - SRAMs
     - RC
     - Use
   * - ``slow_1p08V_125C_aged``
     - kit's slow, aged
     - kit's slow, aged
     - max
     - setup sign-off
   * - ``slow_1p08V_125C``
     - kit's slow as installed
     - kit's slow as installed
     - max
     - hand-off views and reports, to show what aging costs
   * - ``typ_1p20V_25C``
     - kit's typical
     - kit's typical
     - nom
     - power, clock slew
   * - ``fast_1p32V_m40C``
     - kit's fast
     - kit's fast at -55 C
     - min
     - hold sign-off

The aged corner is derived from the kit's slow views. It scales the delay
and output transition tables of every cell and SRAM by 1.05, and their
setup, hold, recovery, removal and pulse-width windows by 1.05 where they
are positive. A negative window is kept, because scaling it would add
margin. The typical and fast corners carry no aging. The kit has no fast
SRAM view at -40 C, so its -55 C view stands in.

The routed layout is extracted with the kit's nominal rules. The max and
min RC corners scale the capacitance by 1.12 and 0.88, the spread of the
kit's other rule sets.

Known limits
------------

- Thin margins: setup of the top and flat setup at the slow aged corner (F2,
  F9), hold at the fast corner in both levels and in flat timing (F3, F4,
  F9), the channel width against 40 um (F40) and the channel mouths against
  60% (F41).
- The ``in_valid`` path to the output registers is among the top's tightest,
  because the RTL compares the pin in the cycle it arrives. The output
  registers are clocked about 0.25 ns after the others for it, and the top's
  repair keeps 0.55 ns more on that path, which the cadence ECO lengthens.
- The partitions' registers are clocked 9 to 51 ps ahead of the top's own at
  the finish stage of the rebuilt top (slow aged, midway), ``u_beam0`` the
  earliest (F25). In flat timing by the latest arrival at the slow aged
  corner they lie 5 to 50 ps ahead, at the edge of the 50 ps target
  (*Talus-DPC specification*, clock tree depth).
- Under the 5% derates every port path still pays part of the clock
  insertion delay, about 3 ns at the top's registers and 1.5 ns inside a
  partition at the slow aged corner (F11, F15).
- Flat timing joins the top's wire to the partitions' at their pins. The 384
  unused read outputs of the partitions' two-port SRAMs have no parasitics
  and are listed as such. Coupling between the levels is not extracted,
  since the top is extracted against the partitions' abstracts.
- The IR analysis is static, with ideal supplies at the pins. The partition
  is fed at ``u_beam3``'s strap crossings, the worse of the two offsets at
  which the copies lie under the top's straps. No dynamic IR drop or
  electromigration analysis was run.
- Power comes from a zero-delay workload simulation, so glitch power is left
  out.
- DRC does not check density, and the GDS has no metal fill. The SRAMs are
  black boxes in DRC and LVS, and at the top so are the partitions, which
  pass in their own run. The top's antenna check skips the partitions'
  inputs, whose LEF has no gate area; the top holds a diode on a site beside
  each partition input pin instead, and the partition one in front of each
  SRAM input that logic drives. The kit's deck made strict about diodes
  (``make check-antenna-strict``) finds no gate at either level (*Talus-DPC
  design review*, C17).
- Equivalence is proved with ``scan_en`` and ``test_mode`` at 0, without the
  scan outputs. Scan is checked by a flush simulation of every chain. There
  is no ATPG pattern set and no fault coverage figure, and only the
  functional and shift modes are constrained.
- The memory arrays have no test access, as their BIST ports are tied off.
- The crossing check is structural. Gray coding, pulse widths and the
  stability of held data are left to the bench.
- Mutation check survivors: partition mutants 25, 95 and 104, top mutants 1
  and 17 (F50, F51). SBY proves that the first four change no output. Top
  mutant 17 has neither a test nor a proof (*Surviving mutants*).
- The partition is 1.8 times its planned size (F52), because the allowed
  datapath widths start at 12 bits, each of the three general multipliers is
  about 4,300 cells and the two 32-entry holding buffers add 1,536
  flip-flops. Its die is 25% taller than the first plan. The top's own logic
  is well under its estimate (F53).
- The 12-bit datapath has an rms error of about 5.7 LSB and a worst error of
  about 51 LSB at a delay near the overlap (F54, *Talus-DPC specification*,
  datapath accuracy).
- Sign-off simulates the netlists with zero delay, from three random starts
  and from all ones. No timing-annotated gate simulation was run.

Figures
-------

Every figure comes from a run at the commit shown. ``dpc_beam.full`` is the
full sign-off run of the partition, ``talus_dpc.full`` that of the rebuilt
top before the ECO, ``talus_dpc_eco.full`` that of the cadence-count ECO's
top and ``talus_dpc_metal.full`` that of the released top (``report.json`` of
each). The ``make`` rows are the project's checks on the same databases. A
figure of an older release is marked with its release. The top's figures
are given for the ECO's top or the released top, as named, followed by the
top before the ECO. A figure that no run of release 1.6 gives reads "not
measured on release 1.6" and gives release 1.5's value.

.. list-table:: Measured figures
   :header-rows: 1
   :widths: 6 44 26 24

   * - #
     - Figure
     - Value
     - Run, commit
   * - F1
     - partition setup WNS, functional, slow aged
     - +0.288 ns (``u_coef_ram/b_rdata[3]`` to ``u_ramp.u_cmul.im_sum_q[15]``; +0.445 ns at release 1.5)
     - ``dpc_beam.full``, the release 1.6 commit
   * - F2
     - top setup WNS, functional, slow aged
     - +0.316 ns on the released top (``u_beam3/scan_out[2]`` to ``scan_out[2]``, worst register path +0.406 ns; +0.210 ns at release 1.5); +0.316 ns on the top before the ECO (``u_beam3/scan_out[2]`` to ``scan_out[2]``, worst register path +0.422 ns; +0.209 ns at release 1.5)
     - ``talus_dpc_metal.full`` and ``talus_dpc.full``, the release 1.6 commit; release 1.5's ``talus_dpc_eco.full``, aeeee88
   * - F3
     - partition hold WNS, fast
     - +0.054 ns in shift and functional (``scan_in[1]`` to ``u_reorder.buffer[23][23]``; +0.060 and +0.073 ns at release 1.5)
     - ``dpc_beam.full``, the release 1.6 commit
   * - F4
     - top hold WNS, fast, typical, slow aged
     - +0.079, +0.135, +0.243 ns on the released top (+0.059, +0.123, +0.202 ns at release 1.5); +0.079, +0.135, +0.243 ns on the top before the ECO
     - ``talus_dpc_metal.full`` and ``talus_dpc.full``, the release 1.6 commit; release 1.5's ``talus_dpc_eco.full``, aeeee88
   * - F5
     - top setup WNS, shift, slow aged and fast
     - +3.141 ns slow aged (the bound of ``rst_n`` to ``u_core_port_reset.release_q``) and +5.639 ns fast on the released top (+3.293 and +5.713 ns at release 1.5); +3.141 and +5.638 ns on the top before the ECO
     - ``talus_dpc_metal.full`` and ``talus_dpc.full``, the release 1.6 commit; release 1.5's ``talus_dpc_eco.full``, aeeee88
   * - F6
     - top bound of ``rst_n`` to its synchronizer, slow aged
     - +3.141 ns on the released top (+3.293 ns at release 1.5); +3.141 ns on the top before the ECO
     - ``talus_dpc_metal.full`` and ``talus_dpc.full``, the release 1.6 commit; release 1.5's ``talus_dpc_eco.full``, aeeee88
   * - F7
     - top removal, fast (from the ``reg_rst_n`` synchronizer)
     - +0.176 ns on the released top (+0.192 ns at release 1.5); +0.176 ns on the top before the ECO
     - ``talus_dpc_metal.full`` and ``talus_dpc.full``, the release 1.6 commit; release 1.5's ``talus_dpc_eco.full``, aeeee88
   * - F8
     - worst transition, slow aged, partition and top
     - partition 0.762 ns (``_66000_/GATE``, limit 0.8 ns; 0.701 ns at release 1.5); 0.729 ns at ``wire11444/A`` on the released top (the pin worst against its limit 0.424 ns against 0.595 ns at release 1.5); 0.729 ns at ``wire11444/A`` on the top before the ECO
     - ``dpc_beam.full``, ``talus_dpc_metal.full`` and ``talus_dpc.full``, the release 1.6 commit; release 1.5's ``talus_dpc_eco.full``, aeeee88
   * - F9
     - flat timing, slow aged setup and fast hold
     - +0.288 ns (inside ``u_beam3``, the path of F1) and +0.066 ns (inside ``u_beam1``) on the released top; the same figures on the ECO's top (+0.256 and +0.058 ns at release 1.5); +0.288 and +0.066 ns on the top before the ECO (+0.295 and +0.056 ns at release 1.5)
     - ``make metal-checks``, ``make eco-checks`` and ``make project-checks``, the release 1.6 commit; release 1.5's ``make eco-checks``, aeeee88
   * - F10
     - modelled transition at ``clk`` and ``reg_clk``, slow aged, typical, fast
     - ``clk`` 0.084, 0.054, 0.037 ns and ``reg_clk`` 0.080, 0.051, 0.035 ns on the released top (``clk`` 0.083, 0.053, 0.036 ns and ``reg_clk`` 0.080, 0.051, 0.035 ns at release 1.5); the same on the top before the ECO
     - timing reports of ``talus_dpc_metal.full`` and ``talus_dpc.full``, the release 1.6 commit, and of release 1.5's ``talus_dpc_eco.full``, aeeee88
   * - F11
     - ``clk`` mean arrival at the top's port registers, slow aged, typical, fast
     - 2.943, 1.822, 1.290 ns on the released top (2.992, 1.845, 1.306 ns at release 1.5); 2.942, 1.822, 1.290 ns on the top before the ECO (sign-off's mean, midway)
     - ``talus_dpc_metal.full`` and ``talus_dpc.full``, the release 1.6 commit; release 1.5's ``talus_dpc_eco.full``, aeeee88
   * - F12
     - ``clk`` port skew of the top, slow aged, typical, fast (limit 0.5)
     - 0.208, 0.131, 0.093 ns on the released top (0.266, 0.158, 0.113 ns at release 1.5); the same on the top before the ECO
     - ``talus_dpc_metal.full`` and ``talus_dpc.full``, the release 1.6 commit; release 1.5's ``talus_dpc_eco.full``, aeeee88
   * - F13
     - ``reg_clk`` mean arrival at the top's port registers, slow aged, typical, fast
     - 1.438, 0.893, 0.626 ns on the released top (1.285, 0.798, 0.558 ns at release 1.5); the same on the top before the ECO
     - ``talus_dpc_metal.full`` and ``talus_dpc.full``, the release 1.6 commit; release 1.5's ``talus_dpc_eco.full``, aeeee88
   * - F14
     - ``reg_clk`` port skew, slow aged, typical, fast (limit 1.2)
     - 0.339, 0.210, 0.143 ns on the released top (0.368, 0.226, 0.152 ns at release 1.5); the same on the top before the ECO
     - ``talus_dpc_metal.full`` and ``talus_dpc.full``, the release 1.6 commit; release 1.5's ``talus_dpc_eco.full``, aeeee88
   * - F15
     - partition ``clk`` mean arrival from its pin, slow aged, typical, fast
     - 1.440, 0.892, 0.625 ns, midway (1.520, 0.938, 0.658 ns at release 1.5)
     - ``dpc_beam.full``, the release 1.6 commit
   * - F16
     - partition port skew, slow aged, typical, fast (limit 0.5)
     - 0.044, 0.032, 0.029 ns (functional; 0.159 ns in shift against 1.2, all scan flops on ``scan_en``; 0.163, 0.097, 0.058 and 0.259 ns at release 1.5)
     - ``dpc_beam.full``, the release 1.6 commit
   * - F17
     - clock slew at the registers, typical, partition and top (limit 150 ps)
     - partition 42 ps (44 ps at release 1.5); 122 ps at ``spare_g47_flop_0/CLK`` on the released top (118 ps at release 1.5); 117 ps on the top before the ECO
     - ``dpc_beam.full``, ``talus_dpc_metal.full`` and ``talus_dpc.full``, the release 1.6 commit; release 1.5's ``talus_dpc_eco.full``, aeeee88
   * - F18
     - clock-path slew, slow aged, partition and top (limit 0.35 ns)
     - partition 0.166 ns (``clkbuf_0__32690_/A``; 0.173 ns at release 1.5); 0.168 ns on the released top and on the ECO's top (``clkbuf_4_2__f_u_sched_ram/_04_/A``; 0.196 ns at release 1.5); 0.168 ns on the top before the ECO (``clkbuf_4_2__f_u_sched_ram/_04_/A``; 0.190 ns at release 1.5)
     - ``make metal-checks``, ``make eco-checks`` and ``make project-checks``, the release 1.6 commit; release 1.5's ``make eco-checks``, aeeee88
   * - F19
     - top output setup slack at the scan exits from ``u_beam3``, functional, slow aged: the worst
     - +0.316 ns at ``scan_out[2]`` on the released top (+0.210 ns at ``scan_out[1]`` at release 1.5); +0.316 ns at ``scan_out[2]`` on the top before the ECO
     - ``talus_dpc_metal.full`` and ``talus_dpc.full``, the release 1.6 commit; release 1.5's ``talus_dpc_eco.full``, aeeee88
   * - F20
     - top static IR drop, VDD and VSS
     - 0.78% (9.41 mV) and 0.61% (7.37 mV) on the released top (0.67% and 0.59% at release 1.5); 0.78% (9.39 mV) and 0.61% (7.37 mV) on the top before the ECO
     - ``talus_dpc_metal.full`` and ``talus_dpc.full``, the release 1.6 commit; release 1.5's ``talus_dpc_eco.full``, aeeee88
   * - F21
     - partition static IR drop, VDD and VSS, fed at ``u_beam3``'s crossings
     - 0.0475% (0.57 mV), 0.042% (0.50 mV) (0.057% and 0.042% at release 1.5); at ``u_beam0``'s 0.049% and 0.048% at release 1.4
     - ``dpc_beam.full``, the release 1.6 commit; ``make beam-ir-positions``, d349ef8
   * - F22
     - block IR drop, sum of F20 and F21 (budget 3%)
     - 0.83% VDD and 0.66% VSS with the released top (0.72% VDD, 0.64% VSS at release 1.5); 0.83% VDD and 0.66% VSS with the top before the ECO
     - from F20 and F21
   * - F23
     - power on the workload, typical, top with four partitions and one partition
     - 280.1 mW on the released top (269.8 mW at release 1.5); 280.1 mW (about 233 mA at 1.2 V) on the top before the ECO; partition 61.9 mW (60.0 mW at release 1.5)
     - ``talus_dpc_metal.full``, ``talus_dpc.full`` and ``dpc_beam.full``, the release 1.6 commit; release 1.5's ``talus_dpc_eco.full``, aeeee88
   * - F24
     - clock power on the workload, typical: one partition, the top's own cells, the flat block with four partitions
     - partition 16.66 mW (15.19 mW at release 1.5); the top's own cells 12.53 mW on the released top (10.81 mW at release 1.5) and 12.53 mW on the top before the ECO; the flat block 79.19 mW with the ECO's top, over its target of 72.94 mW, so the clock report fails on this one of its 6 targets (71.58 mW at release 1.5)
     - ``dpc_beam.full``, ``talus_dpc_metal.full``, ``talus_dpc.full`` and ``make clock-report``, the release 1.6 commit; release 1.5's ``talus_dpc_eco.full`` and ``make clock-report``, aeeee88
   * - F25
     - partitions' registers against the top's own, mean arrival, slow aged
     - -2 to +21 ps at the finish stage of the top before the ECO, midway (-10 to +8 ps at release 1.5); +6.5 to +29.4 ps in flat timing by the latest arrival on the top before the ECO, ``u_beam3`` the latest (-4.7 to +13.1 ps at release 1.5); +5.5 to +28.4 ps in flat timing on the released top and on the ECO's top, ``u_beam3`` the latest (-4.4 to +12.2 ps at release 1.5)
     - ``finish.log``, ``make project-checks``, ``make eco-checks`` and ``make metal-checks``, the release 1.6 commit; release 1.5's ``make eco-checks``, aeeee88
   * - F30
     - partition scan chains
     - 4 chains of 1276 and 1277 flops, spare flops included (1255 and 1256 at release 1.5)
     - ``make project-checks``, the release 1.6 commit
   * - F31
     - top scan chains
     - 4 chains of 5643, 5648, 5654 and 5648 flops and 1 chain of 94 flops on ``reg_clk`` on the released top and on the ECO's top, spare flops included, all flushed (5539, 5547, 5544 and 5543 flops and 1 chain of 90 at release 1.5); 4 chains of 5643, 5648, 5644 and 5648 flops and 1 chain of 94 flops on the top before the ECO
     - ``make metal-checks``, ``make eco-checks`` and ``make project-checks``, the release 1.6 commit; release 1.5's ``make eco-checks``, aeeee88
   * - F32
     - DRC and LVS, both levels
     - clean on the partition, on the top before the ECO, on the ECO's top and on the released top (clean at release 1.5)
     - ``dpc_beam.full``, ``talus_dpc.full``, ``talus_dpc_eco.full`` and ``talus_dpc_metal.full``, the release 1.6 commit; release 1.5's ``talus_dpc_eco.full``, aeeee88
   * - F33
     - antennas, both levels: sign-off's check, the kit's deck, the kit's deck made strict about diodes
     - 0 nets by sign-off's check on the partition, on the top before the ECO and on the released top; the strict deck 0 gates in the partition and 2 gates at about (2488, 2258) um on the top before the ECO (12 items, rule Ant.b on Metal2 to TopMetal2), and the same 2 gates on the ECO's top and on the released top (0 nets and 0 gates at release 1.5); the kit's deck by hand 0 items on the partition's GDS and on the ECO's top at release 1.5
     - ``dpc_beam.full``, ``talus_dpc.full`` and ``talus_dpc_metal.full``, the release 1.6 commit; ``make project-checks``, ``make eco-checks`` and ``make metal-checks``, the release 1.6 commit; release 1.5's ``talus_dpc_eco.full`` and ``make eco-checks``, aeeee88; the kit's deck by hand on the GDS of b9358b6 and aeeee88
   * - F34
     - masks that the metal-only change alters
     - Metal1, Via1, Metal2, Via2 and Metal3, every one allowed (155 shapes and 54 instances differ in ``talus_dpc`` against the ECO's top); no other mask differs (no metal-only change at release 1.5)
     - ``make metal-checks``, the release 1.6 commit
   * - F35
     - spare groups and spare cells, area and share, both levels, worst distance
     - partition 42 groups, 588 spare cells of 11,202 um2, 1.58% of its standard-cell area without fill, worst distance 159.7 um (rule 200 um, met); top 84 groups, 676 spare cells of 12,149 um2, 4.55% of its standard-cell area without fill (4.58% before the ECO), 3 of them used by the metal-only change; the top fails its 200 um rule on 238 cells, worst 323.2 um (``wire11002`` to ``spare_g20_flop_0``), before the ECO, on the ECO's top and on the released top alike (no spare cells at release 1.5)
     - ``make check-spares``, the release 1.6 commit
   * - F40
     - channel width between partitions (limit 40 um)
     - 39.84 um
     - top floorplan of eba28e8, which ``make check-floorplan-final`` passes at aeeee88
   * - F41
     - channel mouth use (limit 60% of tracks)
     - 11% to 55%
     - ``make check-floorplan-final``, e89ef8d (same floorplan at aeeee88)
   * - F42
     - utilization, partition routed and top with partitions and SRAMs
     - partition 59.6% (58.8% at release 1.5); 65.8% on the released top (65.6% at release 1.5); 65.7% on the top before the ECO
     - ``dpc_beam.full``, ``talus_dpc_metal.full`` and ``talus_dpc.full``, the release 1.6 commit; release 1.5's ``talus_dpc_eco.full``, aeeee88
   * - F50
     - partition mutants caught, all and control
     - 96.7% (survivors 25, 95, 104, each proved to change no output), 90.0%
     - ``dpc_beam.full``, the release 1.6 commit
   * - F51
     - top mutants caught, all and control
     - 93.3% (survivors 1 and 17, 23 set aside by rule) and 100% on the released top's RTL (93.3% and 100% on the patched RTL at release 1.5); 93.3% (survivors 1 and 17, 23 set aside by rule) and 100% on the RTL before the ECO
     - ``talus_dpc_metal.full`` and ``talus_dpc.full``, the release 1.6 commit; release 1.5's ``talus_dpc_eco.full``, aeeee88
   * - F52
     - partition logic cells (planned 17,500)
     - 38,354 cells synthesized, 30,871 of them logic cells (buffers and ties aside); 43,061 placed without fill and taps, 588 of them spares, and 113,382 with fill (42,333 and 113,771 at release 1.5)
     - ``dpc_beam.full`` and ``make instance-counts``, the release 1.6 commit
   * - F53
     - top's own logic cells (estimate 10,000)
     - 4,015 cells synthesized and 3,853 logic cells on the released top's RTL (4,019 and 3,861 on the patched RTL at release 1.5); 11,318 placed without fill and taps on the released top, 676 of them spares, and 153,729 with fill (9,991 and 152,775 at release 1.5); 3,944 cells synthesized and 3,783 logic cells before the ECO
     - ``talus_dpc_metal.full`` and ``talus_dpc.full`` (``synth_cells``) and ``make instance-counts``, the release 1.6 commit
   * - F54
     - datapath error at 12 bits, rms and worst
     - 5.74 LSB and 50.9 LSB (white), 5.68 and 50.5 LSB (QPSK)
     - ``make accuracy``, model at 7a4ab9b
