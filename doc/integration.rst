Talus-DPC integration notes
===========================

``talus_dpc`` is delivered as a hard block for IHP SG13G2. It holds four
hardened copies of the partition ``dpc_beam``, the top's own logic and two
SRAMs, and it has one supply (``VDD``, ``VSS``), two clocks (``clk`` at
7.5 ns and ``reg_clk`` at 40 ns) and two active-low resets. Signals are
routed up to TopMetal1, and the block's power straps use TopMetal2. Port
and register behaviour is given in *Talus-DPC interface*, and the function
in *Talus-DPC specification*.

Measured figures are not repeated in the text. They are collected in the
figures table at the end, each with the run and commit that produced it, so
that they can be refreshed when the layouts are rebuilt. The figures are
release 1.9's where their source names d4cfd53 and release 1.8's where it
names 3c5f157. Release 1.9 lays the top out again with the antenna checks
that count the SRAMs' own metal; its partition came out as release 1.8's
to the figure. The partition's come from its sign-off run
(``dpc_beam.full``), the top's from the top's sign-off runs
(``talus_dpc.full`` on release 1.8, ``talus_dpc.record`` on release 1.9),
and the flat figures from flat timing (``make check-flat-timing``). The
previous release's value follows each figure in parentheses for
comparison. The figures of release 1.6's
cadence-count ECO and metal-only change are that release's own and are kept
as such. A figure that no run of release 1.8 gives says so and keeps
release 1.7's
value. The floorplan of both levels is that of release 1.4.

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
     - Assertion and release
   * - ``rst_n``
     - 4 ``clk`` cycles
     - two-stage synchronizer on ``clk`` for both edges, then one registered
       copy per partition; a synchronizer on ``reg_clk`` that asserts at
       once and releases through two stages, for the register port's
       completion synchronizers and held acknowledgement
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - asserts at once, releases through a two-stage synchronizer on
       ``reg_clk``

Both resets are active low. ``rst_n`` is sampled on ``clk``, which must
run while it is low, and the core enters and leaves reset in step with
``clk``: the top's registers clear at the second rising ``clk`` edge after
``rst_n`` falls (the third where the fall comes too close to the first) and
the partitions' two edges later, so no SRAM control
input changes between clock edges (*Talus-DPC interface*, Resets).
``reg_rst_n``, and the register port's ``reg_clk`` copy of ``rst_n``,
assert at once. Either pin may change at any point of either clock's
cycle. Each pin has an input delay of 0 at the mean clock arrival of its
clock, a 7.5 ns maximum delay to the first register and no hold check. The
bound ignores clock latency, so it ends 7.5 ns after the clock edge at the
pin, while the pin is launched at the mean arrival, and only the rest of
the cycle is left for the route. On ``clk`` the first register is the data
pin of the synchronizer's first stage, and the margin that remains there on
the top of release 1.7 is F6. ``test_mode`` holds the synchronized resets
inactive, and ``rst_n`` and ``reg_rst_n`` are held high while the chains
shift.

The only clock crossings are the register port's request and completion
levels and the interrupt level,
each through a two-stage synchronizer, and the address, data and read data
that the handshake holds stable.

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
10 ns and the top's route to the partition pin. On the cadence ECO's top of
release 1.6, ``scan_en`` reaches the partitions' pins from 0.557 ns (fast)
to 14.242 ns (slow aged) after their mean clock arrival, and the top's flops
from 0.376 ns to 15.767 ns after theirs.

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
tighter check. The tightest is a scan exit from ``u_beam3`` (F19).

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

Release 1.6 used three of the top's spares for its own change: a NOR2, an
inverter and a ``clk`` flop of the group nearest the status register formed
the registered OR that raises ``reg_irq`` on a cadence error (*Talus-DPC
interface*, interrupt). Its released top was that change's database
(``talus_dpc_metal``), which differed from the cadence ECO's top on Metal1
to Metal3 and Via1 and Via2 only (F34). Release 1.7 carries the change in
its RTL, and none of its spares is used (F35).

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
fast corner was +0.070 ns on release 1.4's top, as in its sign-off. On
release 1.7 the top's hand-off fast view moves its arcs by up to 0.631 ns,
and its timing reports read +0.054 ns of hold at the fast corner, as in its
sign-off (``make handoff`` and ``make handoff-checks``, 1a72421 on the
layouts of 250ef4f).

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
- The partitions' registers are clocked apart from the top's own, ``u_beam1``
  the earliest and ``u_beam2`` the latest, at the finish stage and in flat
  timing at the slow aged corner (F25). Both spreads are inside the 50 ps
  target (*Talus-DPC specification*, clock tree depth).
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
- Mutation check survivors: partition mutants 17, 25, 95 and 102, top
  mutants 1 and 17 and top control mutant 95 (F50, F51). Partition mutant 17
  and top mutant 95 hold a partition's reset register (``reset_q``) at 1.
  The SBY proofs that a survivor changes no output were made on release
  1.6's survivors (partition mutants 25, 95 and 104, top mutant 1). Top
  mutant 17 has neither a test nor a proof (*Surviving mutants*).
- The partition is 1.8 times its planned size (F52), because the allowed
  datapath widths start at 12 bits, each of the three general multipliers is
  about 4,300 cells and the two 32-entry holding buffers add 1,536
  flip-flops. Its die is 25% taller than the first plan. The top's own logic
  is well under its estimate (F53).
- The 12-bit datapath has an rms error of about 5.7 LSB up to a delay of
  20.75 samples, and a worst error of 85 LSB at the largest delay that the
  ramp serves, 32 samples, where the rms error is 9.0 LSB (F54,
  *Talus-DPC specification*, datapath accuracy).
- Sign-off simulates the netlists with zero delay, from three random starts
  and from all ones. No timing-annotated gate simulation was run.

Figures
-------

Every figure comes from a run of release 1.9 (d4cfd53) or of release 1.8
(3c5f157), as its source says. Release 1.8's levels were built at 3c5f157
in a fresh clone by ``make signoff`` at eight threads; release 1.9's were
built at d4cfd53 in the working tree from an empty build folder at eight
threads by the steps of ``make signoff`` run one by one, and the sign-off
runs and project checks were run on those databases. A top figure that
cites 3c5f157 was not measured again on release 1.9.
``dpc_beam.full`` is the full sign-off run of the partition and
``talus_dpc.full`` that of the top (``report.json`` of each). The ``make``
rows are the project's checks on the same databases, and ``make
check-flat-timing`` times the top and its four partitions together.
Release 1.7's figure follows in parentheses. A figure that no run of
release 1.8 gives says so and keeps release 1.7's value, with its run. The
cadence-count ECO and the metal-only change exist only in release 1.6 (ECO
tops, e1070c9), and their own figures are kept as such.

.. list-table:: Measured figures
   :header-rows: 1
   :widths: 6 44 26 24

   * - #
     - Figure
     - Value
     - Run, commit
   * - F1
     - partition setup WNS, functional, slow aged
     - +0.408 ns (``u_coef_ram/b_rdata[21]`` to ``u_ramp.u_cmul.im_sum_q[14]``) (release 1.7: +0.544 ns)
     - ``dpc_beam.full``, 3c5f157
   * - F2
     - top setup WNS, functional, slow aged
     - +0.205 ns (``u_framer.position[3]`` to ``g_link[3].u_cfg_tx.payload[9]``; the output path ``u_beam3/scan_out[2]`` to ``scan_out[2]`` +0.355 ns) (release 1.8: +0.264 ns at ``scan_out[2]``, worst register path +0.377 ns)
     - ``talus_dpc.record``, d4cfd53
   * - F3
     - partition hold WNS, fast
     - +0.091 ns functional (``u_framer.buffer[0][20]`` to ``u_framer.buffer[8][23]``) and +0.077 ns in shift (``ctl_frame`` to ``u_block_control.frame_start``) (release 1.7: +0.073 ns)
     - ``dpc_beam.full``, 3c5f157
   * - F4
     - top hold WNS, fast, typical, slow aged
     - +0.079, +0.123, +0.221 ns in both modes (release 1.7: +0.054, +0.116, +0.205 ns)
     - ``talus_dpc.full``, 3c5f157
   * - F5
     - top setup WNS, shift, slow aged and fast
     - +3.161 ns slow aged (the bound of ``rst_n`` to ``u_core_reset.release_stage``) and +5.672 ns fast (release 1.8: +3.151 and +5.667 ns)
     - ``talus_dpc.record``, d4cfd53
   * - F6
     - top bound of ``rst_n`` to the data pin of its synchronizer's first stage on ``clk``, slow aged
     - +3.161 ns to ``u_core_reset.release_stage`` (release 1.8: +3.151 ns)
     - ``talus_dpc.record``, d4cfd53
   * - F7
     - top removal, fast (from the ``reg_rst_n`` synchronizer)
     - +0.271 ns (``u_port_reset.release_q`` to ``u_reg_port.read_data[1]``) (release 1.7: +0.236 ns)
     - ``talus_dpc.full``, 3c5f157
   * - F8
     - worst transition, slow aged, partition and top
     - partition 0.754 ns (``_66266_/GATE``, limit 0.8 ns); top 0.412 ns at ``u_twiddle_ram/g_narrow.u_macro/A_DIN[2]`` against its limit of 0.595 ns, the nearest to its limit (release 1.7: partition 0.696 ns, top 0.661 ns)
     - ``dpc_beam.full`` and ``talus_dpc.full``, 3c5f157
   * - F9
     - flat timing, slow aged setup and fast hold
     - +0.205 ns and +0.079 ns, both in the functional mode (release 1.8: +0.350 and +0.079 ns)
     - ``make check-flat-timing``, d4cfd53
   * - F10
     - modelled transition at ``clk`` and ``reg_clk``, slow aged, typical, fast
     - ``clk`` 0.0839, 0.0533, 0.0365 ns and ``reg_clk`` 0.0801, 0.0512, 0.0353 ns (release 1.6: ``clk`` 0.084, 0.054, 0.037 ns and ``reg_clk`` 0.080, 0.051, 0.035 ns)
     - timing reports of ``talus_dpc.full``, eaa16f3
   * - F11
     - ``clk`` mean arrival at the top's port registers, slow aged, typical, fast
     - 2.836, 1.756, 1.242 ns (the clock report's mean over the top's 2,170 ``clk`` registers, midway) (release 1.8: 2.836, 1.755, 1.242 ns)
     - ``make clock-report``, d4cfd53
   * - F12
     - ``clk`` port skew of the top, slow aged, typical, fast (limit 0.5)
     - 0.226, 0.143, 0.101 ns (release 1.7: 0.202, 0.124, 0.085 ns)
     - ``talus_dpc.full``, 3c5f157
   * - F13
     - ``reg_clk`` mean arrival at the top's port registers, slow aged, typical, fast
     - 1.409, 0.869, 0.606 ns (release 1.7: 1.427, 0.881, 0.614 ns)
     - ``talus_dpc.full``, 3c5f157
   * - F14
     - ``reg_clk`` port skew, slow aged, typical, fast (limit 1.2)
     - 0.309, 0.192, 0.131 ns (release 1.7: 0.312, 0.193, 0.131 ns)
     - ``talus_dpc.full``, 3c5f157
   * - F15
     - partition ``clk`` mean arrival from its pin, slow aged, typical, fast
     - 1.366, 0.842, 0.588 ns, midway; 1.460 ns late at the slow aged corner, within the clock report's 1.6 ns target (release 1.7: 1.515, 0.937, 0.657 ns midway and 1.617 ns late)
     - ``dpc_beam.full``, 3c5f157; ``make clock-report``, 3c5f157
   * - F16
     - partition port skew, slow aged, typical, fast (limit 0.5)
     - 0.157, 0.088, 0.065 ns (functional; 0.214 ns in shift against 1.2) (release 1.7: 0.080, 0.046, 0.040 and 0.180 ns)
     - ``dpc_beam.full``, 3c5f157
   * - F17
     - clock slew at the registers, typical, partition and top (limit 150 ps)
     - partition 44 ps; top 70 ps at ``spare_g27_flop_0/CLK`` (release 1.7: 44 ps and 78 ps)
     - ``dpc_beam.full`` and ``talus_dpc.full``, 3c5f157
   * - F18
     - clock-path slew, slow aged, partition and top (limit 0.35 ns)
     - partition 0.171 ns (``clkbuf_0__32825_/A``); top 0.163 ns (``clkbuf_4_5__f_u_sched_ram/_05_/A``) (release 1.7: 0.174 and 0.227 ns)
     - ``make project-checks``, 3c5f157
   * - F19
     - top output setup slack at the scan exits from ``u_beam3``, functional, slow aged: the worst
     - +0.355 ns at ``scan_out[2]`` (release 1.8: +0.264 ns at ``scan_out[2]``)
     - ``talus_dpc.record``, d4cfd53
   * - F20
     - top static IR drop, VDD and VSS
     - 0.66% (7.88 mV, at ``u_beam1``) and 0.61% (7.27 mV) (release 1.7: 0.67% (8.02 mV) and 0.61% (7.26 mV))
     - ``talus_dpc.full``, 3c5f157
   * - F21
     - partition static IR drop, VDD and VSS, fed at ``u_beam3``'s crossings
     - 0.040% (0.483 mV) and 0.061% (0.734 mV) (release 1.7: 0.0465% and 0.064%)
     - ``dpc_beam.full``, 3c5f157
   * - F22
     - block IR drop, sum of F20 and F21 (budget 3%)
     - 0.70% VDD (0.656% and 0.040%) and 0.67% VSS (0.606% and 0.061%), each the sum of the two runs' figures (release 1.7: 0.71% VDD and 0.67% VSS)
     - from F20 and F21
   * - F23
     - power on the workload, typical, top with four partitions and one partition
     - 275.2 mW on the top (about 229 mA at 1.2 V) and 60.9 mW on the partition (release 1.8: the same)
     - ``dpc_beam.full`` and ``talus_dpc.record``, d4cfd53
   * - F24
     - clock power on the workload, typical: one partition, the top's own cells, the flat block with four partitions
     - partition 15.74 mW; the top's own cells 12.00 mW; the flat block 74.97 mW, over its target of 72.94 mW, so the clock report fails on this target alone, 1 of its 4 (release 1.8: 15.74 mW, 12.01 mW and 74.98 mW)
     - ``dpc_beam.full``, d4cfd53; ``make clock-report`` on the activity of ``talus_dpc.record``, d4cfd53
   * - F25
     - partitions' registers against the top's own, mean arrival, slow aged
     - +1.5 to +13.2 ps midway and +5.7 to +18.9 ps late by the clock report, ``u_beam2`` the farthest; by the latest arrival in flat timing +6 to +19 ps (each partition's mean less the top's 3.010 ns), ``u_beam1`` the nearest and ``u_beam2`` the farthest (release 1.8: +5.1 to +18.5 ps late by the clock report)
     - ``make clock-report`` and ``make check-flat-timing``, d4cfd53
   * - F30
     - partition scan chains
     - 4 chains of 1276 and 1277 flops, all flushed (release 1.7: the same)
     - ``make project-checks``, 3c5f157
   * - F31
     - top scan chains
     - 4 chains of 5646, 5651, 5646 and 5651 flops and 1 chain of 97 flops on ``reg_clk``, all flushed (release 1.7: the same, with 95 on ``reg_clk``)
     - ``make project-checks``, 3c5f157
   * - F32
     - DRC and LVS, both levels
     - clean at both levels (release 1.6: clean at both levels)
     - ``dpc_beam.full`` and ``talus_dpc.full``, eaa16f3
   * - F33
     - antennas, both levels: sign-off's check, the kit's deck, the kit's deck made strict about diodes
     - 0 nets by sign-off's check at both levels; the strict deck 0 gates at both levels (release 1.8: 6 gates on the top behind ``u_sched_ram/g_wide.u_macro/A_ADDR[4]``, worst ratio 246.8); the kit's deck by hand not measured on releases 1.8 and 1.9
     - ``dpc_beam.full`` and ``talus_dpc.record``, d4cfd53; ``make project-checks``, d4cfd53
   * - F34
     - masks that the metal-only change alters
     - release 1.6 only (ECO tops, e1070c9): Metal1, Via1, Metal2, Via2 and Metal3, every one allowed (155 shapes and 54 instances differ in ``talus_dpc`` against the ECO's top); no other mask differs
     - ``make metal-checks``, release 1.6 only (ECO tops, e1070c9)
   * - F35
     - spare groups and spare cells, area and share, both levels, worst distance
     - partition 42 groups, 588 spare cells of 11,202 um2, 1.60% of its standard-cell area without fill, worst distance 159.6 um (rule 200 um, met); top 84 groups, 679 spare cells of 12,345.2 um2, 4.70% of its standard-cell area without fill, none used, and the worst distance 323.8 um with 239 cells over 200 um (rule missed; release 1.7: 677 cells, 324.2 um and 237 cells)
     - ``make check-spares``, 3c5f157
   * - F40
     - channel width between partitions (limit 40 um)
     - 39.84 um (the mouth of ``u_beam0``, x 1500.00 to 1539.84) (release 1.6: the same)
     - ``make check-floorplan-final``, eaa16f3 on the layouts of 250ef4f
   * - F41
     - channel mouth use (limit 60% of tracks)
     - 11% (``u_beam3``) to 55% (``u_beam0`` and ``u_beam1``) (release 1.6: the same)
     - ``make check-floorplan-final``, eaa16f3 on the layouts of 250ef4f
   * - F42
     - utilization, partition routed and top with partitions and SRAMs
     - partition 59.2%, top 65.7% (release 1.7: 59.6% and 65.7%)
     - ``dpc_beam.full`` and ``talus_dpc.full``, 3c5f157
   * - F50
     - partition mutants caught, all and control
     - 93.3% (survivors 17 and 25), 90.0% (survivors 95 and 102) (release 1.7: the same)
     - ``dpc_beam.full``, 3c5f157
   * - F51
     - top mutants caught, all and control
     - 93.3% (survivors 1 and 17, mutant 24 set aside by rule) and 95.0% (survivor 95, ``u_beam3.reset_q`` stuck at 1) (release 1.7: the same)
     - ``talus_dpc.full``, 3c5f157
   * - F52
     - partition logic cells (planned 17,500)
     - 38,496 cells synthesized, 31,026 of them logic cells (buffers and ties aside); 42,802 placed by sign-off's count (release 1.7: 43,194); ``make instance-counts`` was not run on release 1.8
     - ``dpc_beam.full``, 3c5f157
   * - F53
     - top's own logic cells (estimate 10,000)
     - 4,093 cells synthesized, 3,926 of them logic cells; placed instances not counted on release 1.9 (release 1.8: 11,120 by sign-off's count); ``make instance-counts`` was not run on release 1.8 or 1.9
     - ``talus_dpc.record``, d4cfd53
   * - F54
     - datapath error at 12 bits, rms and worst
     - over the six settings of ``make accuracy``, 5.74 LSB and 50.9 LSB (white), 5.68 and 50.5 LSB (QPSK); with two settings at 32 samples added, 6.70 and 83.0 LSB (white), 6.65 and 85.0 LSB (QPSK), and 9.0 LSB rms at 32 samples
     - ``model/accuracy.py`` with the eight settings of the specification's table, 4bdf6ca
