Routing, dpc_beam
=================

Global routing uses Metal2 to Metal5 for signals with adjustments of 0.65
on Metal2, 0.5 on Metal3 and 0.15 above, and Metal4 to Metal5 for the
clock trunk. It routed without overflow on the first pass, with Metal2 the
fullest layer:

.. code-block:: text

   Metal2          121666         63297           52.03%             0 /  0 /  0
   Metal3          231702         98870           42.67%             0 /  0 /  0
   Metal4          299108         41671           13.93%             0 /  0 /  0
   Metal5          399099         27955            7.00%             0 /  0 /  0
   Total          1051575        231793           22.04%             0 /  0 /  0

The router keeps the clock range to non-leaf nets: of the guides' length on
trunk nets, 52 and 48 mm lie on Metal4 and Metal5 and about 15 mm on each
lower layer, all in pin stacks; leaf nets lie mostly on Metal2 and Metal3.
Setup read 0.24 ns worse on the routes than after the tree, and one round of
repair on the global-route parasitics recovered it. Antenna repair put 39
diodes in before detailed routing and 5 more after it.

Detailed routing converged in five iterations (8,243, 1,702, 1,372, 19 and
0 violations) and took 17.6 minutes on 8 threads, 3 GB. Signal wire is
1,625 mm with 263,652 vias.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - After its repair
     - Final, extracted
   * - setup WNS, slow aged
     - -0.174 ns
     - 0.069 ns
     - 0.113 ns
   * - hold WNS, fast
     - -0.031 ns
     - 0.012 ns (after diodes)
     - 0.008 ns
   * - hold WNS, slow aged
     - 0.050 ns
     - 0.154 ns
     - 0.119 ns
   * - router violations
     - -
     - -
     - 0

Sign-off on this layout (build/signoff/dpc_beam.full) passed routing, drc,
lvs, antenna, grid, ir (0.05% on each rail), power (69.3 mW at the typical
corner) and slack in both modes. It failed ``electrical/port_buffers``: 11
outputs (``scan_out[0]``, ``scan_out[2]``, ``scan_out[3]``,
``evt_saturation``, ``res_data[16]`` and 6 more) were driven straight from
flops. The repair stage now starts with ``buffer_ports``; the rebuilt
partition's figures are in the table of runs. The extended antenna deck for
partition inputs was not run on this block, since its pins are judged at
the top.
