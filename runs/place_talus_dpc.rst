Placement, talus_dpc
====================

The top's logic has rows in the north-middle cell, the strip above
``u_beam2`` and the east margin, plus (new) the west channel and a 12 um
strip beside the pin fields of ``u_beam0`` and ``u_beam1`` for their input
diodes. With free global placement and the hand-built clock trunk, setup
after the tree failed by 2.1 ns, and the global route found transitions of
up to 8.9 ns on partition inputs:

.. code-block:: text

   Startpoint: in_valid (input port clocked by clk)
   Endpoint: u_egress.out_data[67]$_DFF_PN0_
     13.984   data arrival time
     -2.093   slack (VIOLATED)
   u_beam1/tw_data[3]                      0.80    8.91   -8.11 (VIOLATED)
   u_branch1/tw_data[3]$_DFF_P_/Q          0.60    1.00   -0.40 (VIOLATED)

The framer compares the ``in_valid`` pin itself (``mismatch``), and
``egress_valid`` gates all 97 output registers in the same cycle. That
leaves 4.5 ns, less the clock uncertainty and setup, for five logic levels
and a fanout of 97. The placer put the framer 700 um from the ingress pins
and the output registers beside the egress pins at the south-east corner,
and the path crossed 3.5 mm. All 96 failing endpoints were on it. The
branch registers, which drive each partition's inputs, sat up to 1.2 mm
from their pins, and their wires ran down the channels, where no repeater
can stand.

Fixes, all in ``flow/talus_dpc/place.tcl``:

- The registers of ``u_framer``, ``u_egress`` and ``u_branch0`` to
  ``u_branch3`` are set in rows at their places before global placement
  and held there through it: the framer at the strip's west end beside the
  ingress pins, the egress registers right east of it, each branch at its
  partition's channel mouth, and ``u_branch2`` at the strip's east end. The
  placer's own regions diverged on boxes this small (``GPL-0304``).
- Timing-driven placement's buffers are removed after it, because they pin
  the logic to its early routes; the repair stage buffers again.
- The gates that the ``in_valid`` check shares are moved to where the
  framer's and the egress registers meet.

A first try put ``u_branch2`` in the east margin; global routing then spent
its 50 extra iterations at a time and disabled rules of clock nets there
(``GRT-0273``), because the egress wires already crowd the margin. That run
was stopped.

.. list-table::
   :header-rows: 1

   * - Figure (slow aged)
     - Free placement
     - Anchored
   * - setup WNS after repair, before the tree
     - -1.47 ns
     - 0.00 ns at a 0.3 ns margin
   * - setup WNS after the tree
     - -2.11 ns
     - 0.00 ns at a 0.3 ns margin
   * - setup WNS at global route, repaired
     - -
     - 0.143 ns
   * - worst transition at global route
     - 8.91 ns
     - one pin over 0.8 ns

The ``in_valid`` path is still the top's tightest. It exists because the
RTL compares the pin in the cycle it arrives; registering the mismatch
first would cost one cycle of ``out_valid`` response and remove it.
