Clock tree, dpc_beam
====================

The tree is built from the repaired placement with the aged slow and the
fast corner loaded, leaf clusters of at most 8 sinks within 50 um, a buffer
every 100 um and the builder's own rules off. Trunk nets (those that feed
only buffers and clock gates) then take the kit's double-width rule and
Metal4 to Metal5; leaf nets route like signals.

Three runs decided the settings. The first stopped in the builder:

.. code-block:: text

   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1405.7 um.
   [ERROR CTS-0118] No phyiscal master cell found for dummy cell sg13g2_inv_4.

The builder puts the 83 clock gates with the 8 SRAM clock pins on its macro
tree and, by default, clusters them across the whole block. Its dummy loads
come from a Liberty cell that it cannot map back to a layout with two
corners loaded. Fix: the macro tree gets the same kind of limits as the
register tree (8 sinks within 100 um), and dummy loads are off.

The second run built the tree, but the port net missed the transition limit:

.. code-block:: text

   clkbuf_regs_0_clk/A                     0.80    0.82   -0.02 (VIOLATED)
   clkbuf_0_clk/A                          0.80    0.82   -0.02 (VIOLATED)

Both roots sit in the middle of the block, some 700 um from the clock pin on
the east edge, and the port's ``sg13g2_buf_2`` drives that wire alone. A
``sg13g2_buf_16`` at the pin brought the roots to 0.468 ns, still over the
0.35 ns clock-path limit: the builder's own long-wire repair sizes its
repeaters for the 0.8 ns data limit. The third run adds
``repair_clock_nets -max_wire_length 200`` after the pin buffer, which put
57 repeaters on 35 nets.

.. list-table::
   :header-rows: 1

   * - Figure (slow aged, placement estimate)
     - Run 2
     - Run 3
   * - transition at the roots
     - 0.82 ns
     - under 0.16 ns
   * - worst transition on the clock network
     - 0.82 ns
     - 0.160 ns, no pin over 0.35 ns
   * - largest fanout in the tree
     - 8
     - 8
   * - trunk nets with the double-width rule
     - 624
     - 679
   * - buffers from the root to a register
     - 12 to 13
     - 12 to 13 plus the pin buffer
   * - register clock pins, earliest to latest
     - 2.48 to 2.80 ns
     - 2.13 to 3.10 ns with the SRAM clock pins (routed, extracted)
   * - hold buffers after the tree
     - 417
     - 329

After the tree the constraints are read again with ``::clock_tree_built``
set, so the port budgets count from the registers' mean arrival, and setup
and hold are repaired with both corners loaded. Setup needed nothing at a
0.3 ns margin. The insertion delay (about 2.6 ns at the slow aged corner,
12 to 13 buffers deep) is large for a block of this size. It was left as it
is, because the top balances against it and the skew inside the partition
passed sign-off's port skew check. The tree's depth was not tried at a
larger buffer distance.
