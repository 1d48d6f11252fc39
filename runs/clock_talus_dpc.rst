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

The output registers are held 0.3 ns after the others, inside the 0.5 ns
port skew that sign-off allows, because the framer's ``in_valid`` check
reaches them in the same cycle (see the placement record). ``reg_clk`` gets
the same treatment with one tap. Trunk nets take the kit's double-width
rule and Metal4 to TopMetal1.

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
