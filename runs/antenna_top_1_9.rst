SRAM input antennas at the top, release 1.9
===========================================

On the top of release 1.8 (3c5f157) the kit's antenna deck made strict
about diodes (``make check-antenna-strict``) reported 6 gate shapes, worst
ratio 246.8, while sign-off's antenna check, the router's
``check_antennas`` and the kit's own deck passed. All six lie behind one
input: ``u_sched_ram/g_wide.u_macro/A_ADDR[4]``, net
``u_sched_ram/net9199``, 247 on Metal2 against the 200 of the technology
LEF (a ratio up to 220 may stand). That net had a diode held beside the
pin by the resize stage (*SRAM input diodes* in ``flow/talus_dpc/resize.tcl``).
A ratio on Metal2 with a diode on the net means that neither the diode nor
the driver was joined to the pin's Metal2 below Metal3; that is inferred
from the report, as the routed database of release 1.8 was not kept.

Why the router's check passed
-----------------------------

An SRAM's LEF gives each input its gate area (``ANTENNAGATEAREA``, 0.20085
um2 at ``A_ADDR[4]``) and the ratio that the metal inside the macro
already reaches at the pin's layer (``ANTENNAMAXAREACAR``, 61.6 on Metal2
at ``A_ADDR[4]``; up to 70.2 in the top's SRAMs and 82.4 in the
partition's). OpenROAD's ``check_antennas`` divides only the routed metal
by the gate area. ``make check-sram-antenna-lef`` builds a test block with
one ``RM_IHPSG13_1P_256x64_c2_bm_bist`` whose ``A_ADDR[4]`` takes 185 um
of Metal2 and reads it three ways:

.. list-table::
   :header-rows: 1

   * - Case
     - Kit's LEF
     - Top's LEF copy
   * - the wire alone
     - 0 net violations (Metal2 ratio 184.2)
     - 1 (266.2)
   * - a diode joined to the wire only through Metal3
     - 0
     - 1 (the Metal2 piece alone, as the strict deck reads it)
   * - a diode joined on Metal2
     - 0
     - 0

So OpenROAD already counts a diode only from the layer that joins it, as
the strict deck does; what it missed was the macro's own metal.

Fix
---

The top's flow reads run-time copies of the three SRAM LEFs
(``scripts/sram_antenna_lef.py``, d4cfd53) in which each input pin's gate
area on a layer is scaled by (200 - c) / 200, c being the pin's
``ANTENNAMAXAREACAR`` there. The checker then holds the routed metal to
the budget that the macro leaves, and the antenna rounds after each
detailed route (``flow/talus_dpc/detail.tcl``) repair what it reports. The
GDS, sign-off and the hand-off read the kit's LEFs. The partition keeps
the kit's LEFs; its strict check passes.

Result
------

Both levels were built at d4cfd53 from an empty build folder at eight
threads. The partition is release 1.8's to the figure (setup +0.408 ns,
hold +0.077 ns; ``dpc_beam.full`` SIGNOFF PASS against its record).

.. list-table::
   :header-rows: 1

   * - Top route
     - Antenna rounds, nets reported
     - Diodes added by repair
   * - trial
     - 13, 3, 0
     - 15 and 4
   * - final
     - 31, 7, 0
     - 34 and 10

The resize stage held 120 diodes beside the 120 SRAM input pins that logic
drives, as before. The strict deck then reports no gate on either level:

.. code-block:: text

   check_antenna_strict: dpc_beam PASS, no gate reported in build/dpc_beam/final.gds
   check_antenna_strict: talus_dpc PASS, no gate reported in build/talus_dpc/final.gds

The top's worst setup path is now in its own logic,
``u_framer.position[3]`` to ``g_link[3].u_cfg_tx.payload[9]``, at
+0.205 ns flat at the slow aged corner (release 1.8: +0.350 ns flat),
against the +0.2 ns that the specification asks.
