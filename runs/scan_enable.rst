Scan enable timing
==================

Up to release 1.1 both modes held ``scan_en`` by case analysis, 0 in
functional mode and 1 in shift, and the flow false-pathed setup from it.
Its tree to the scan-enable pins of every scan flop and clock gate, 5,104
pins in each partition and 2,185 at the top, was timed in no mode.

Shift mode with the enable free
-------------------------------

With the case analysis taken out of both ``shift.sdc`` files, the timing
groups of sign-off on the databases of 05dcc42 and 8740bf9 read:

.. list-table:: ``scan_en`` in shift mode before the fix (ns)
   :header-rows: 1

   * - Level
     - Corner
     - Setup, rise / fall
     - Hold
   * - dpc_beam
     - slow aged
     - +7.957 / +10.271
     - +0.595
   * - dpc_beam
     - fast
     - +20.996 / +22.329
     - +0.171
   * - talus_dpc
     - slow aged
     - +5.731 / +8.273
     - +0.955
   * - talus_dpc
     - fast
     - +20.203 / +21.543
     - +0.319

Everything passed, but two causes showed:

- The partition's enable was a chain of about 50 ``sg13g2_buf_1``, some
  21 ns at the slow aged corner. No stage timed it, so none sized it.
- The top delivered the enable at the partition's pin about 13.1 ns after
  the clock, where the partition assumed 10 ns. Flat timing read the
  partition's enable at +4.454 ns, 3.1 ns below the partition's own
  figure.

At the top the enable also reaches the 90 flops and two clock gates of
chain 4 on ``reg_clk``. Timed against ``clk`` alone, those paths fell under
the 7.5 ns bound of the register port's crossings (-11.97 ns). Timed
against both clocks with the cross pairs false-pathed, sign-off's
``constrained`` check failed them as crossings without a bound. The bounds
now start at the registers, the enable keeps its 40 ns setup check against
either clock, and only the hold of the cross pairs is cut, since the
clocks are asynchronous.

Fix
---

- Shift mode holds only ``test_mode``. The partition gives ``scan_en``
  15 ns, the top's 10 ns and its route to the pin.
- The flow times the scan inputs in the shift window, five functional
  cycles after an input delay 2.5 ns short of the shift budget, in place of
  the setup false path. On the databases of 05dcc42 and 8740bf9 this gave
  +2.87 ns at the partition's enable and +4.99 ns at the top's partition
  pins, within 0.1 ns of the shift mode of sign-off.
- The partition's route stage raises the driver of every net over 200 um to
  drive strength 2 (flow/dpc_beam/route.tcl). It was added for a transition
  miss, and it also takes the enable's chain from about 21 ns to about
  6.7 ns.

Release 1.2
-----------

On the partition of a76cb12 and the top of 180844d, an OpenSTA session on
sign-off's own extraction and netlist of each level (``dpc_beam.full``,
``talus_dpc.full``), with the shift constraints, reports the worst path
from ``scan_en``:

.. list-table:: ``scan_en`` in shift mode, partition of a76cb12 and top of 180844d (ns)
   :header-rows: 1

   * - Level
     - Corner
     - Setup
     - Hold
   * - dpc_beam
     - slow aged
     - +17.382 (``u_fft.u_stage1.delay_read_address[5]``)
     - +0.796
   * - dpc_beam
     - typical
     - +20.368
     - +0.445
   * - dpc_beam
     - fast
     - +21.946
     - +0.274 (``u_config_rx.beat[4]``)
   * - talus_dpc
     - slow aged
     - +19.788 (``u_beam2/scan_en``)
     - +1.124
   * - talus_dpc
     - typical
     - +23.853
     - +0.587
   * - talus_dpc
     - fast
     - +25.950
     - +0.314 (``u_branch0/tw_q1[9]``)

The worst shift setup of the partition is this path, and the top's worst
shift setup stays the reset recovery under its 7.5 ns bound (+0.959 ns).
Shift mode now puts all 5,022 partition scan flops on port paths, and the
partition's shift port skew is 0.810 ns against the 1.2 ns limit for 40 ns.
The top's early sign-off on its synthesized netlist, where scan is not yet
inserted, applies the two hold exceptions of ``scan_en`` only once the
``reg_clk`` flops have scan-enable pins.

On the top of a76cb12 the same session read setup +19.842, +23.881 and
+25.969 ns and hold +1.048, +0.541 and +0.280 ns.

Release 1.4
-----------

The same session on sign-off's extraction of the ECO's top
(``talus_dpc_eco.full``, 6a3a271) reads setup +19.076 ns at the slow aged
corner and +25.769 ns at the fast one, both at ``u_beam3/scan_en``, and
hold +0.964 ns and +0.272 ns, both at the new ``u_framer.frame_count[8]``
register's scan enable, which the ECO joined to the nearest copy of the
enable's tree. The typical corner was not read. On release 1.3's top the
session read setup +19.08 ns and hold +0.355 ns at the fast corner.
