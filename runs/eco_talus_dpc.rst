Repair after routing, talus_dpc
===============================

The first routed top, repaired at global route with the partition's
margins (setup 0.1 ns, hold 0.05 ns, transition 20%), missed on the
extracted routes:

.. code-block:: text

   figures: final slow setup_wns -0.094 setup_tns -0.24 hold_wns -0.070 hold_tns -0.45
   figures: final typ setup_wns 2.067 setup_tns 0.00 hold_wns -0.082 hold_tns -1.44
   figures: final fast setup_wns 2.600 setup_tns 0.00 hold_wns -0.128 hold_tns -8.97
   figures: final slew 35 capacitance 0 fanout 1
   u_beam2/res_data[0]                     0.80    1.02   -0.22 (VIOLATED)

The misses sit on the long wires between the partitions' pins and the
branch registers: the partitions' own port buffers (``sg13g2_buf_1``) drive
200 to 300 um of top wire and a diode, and the global route's estimate of
those wires was optimistic.

An ECO stage repaired the routed database on its own extraction (16
buffers for transition, 93 for hold), destroyed the wires of the 510 nets
that changed and routed them again. The router stopped on the kept wiring:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.48, 1307.46) end=(2.4, 1306.62), layer Metal3 on net reg_rdata[4]

With every signal wire destroyed and the guides kept, it routed clean, but
the new routes of the partition inputs were far longer:

.. code-block:: text

   figures: final slow setup_wns -1.460 setup_tns -160.58 hold_wns 0.252 hold_tns 0.00
   u_beam1/smp_data[22]                    0.80    3.62   -2.82 (VIOLATED)

The ECO was dropped. The route stage now repairs at global route with the
measured gaps as margins: setup 0.3 ns, hold 0.25 ns and transition 50%
(capacitance 30%). Why the full re-route lengthened the partition input
nets was not looked into; the guides written by the incremental global
route are the first suspect.
