Repair after placement, dpc_beam
================================

The first repair of the placed partition loaded the aged slow and the fast
corner and ran ``repair_design``, setup repair with a 0.3 ns margin and hold
repair with 0.05 ns. It left a setup miss that it could not close and, among
the electrical checks, a transition of 39 ns:

.. code-block:: text

   wns max -2.90                       (placed, before repair)
   u_framer.buffer[28][8]$_DFFE_PP_/SCE (sg13g2_sdfrbpq_1)  6.85  9.74  -2.90 (VIOLATED)
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0051] Resized 1166 instances: 1166 up
   u_reorder.buffer[8][20]$_DFFE_PP_/RESET_B    0.80   38.98  -38.18 (VIOLATED)

Two causes. The flow reads the functional constraints with ``scan_en`` and
``test_mode`` free, so that shift paths get hold repair, and so it timed the
scan enable tree against the functional 7.5 ns with a 4.5 ns input budget.
Sign-off holds both ports by case analysis in every setup check and times
scan data only in shift, at 40 ns, so this path does not exist there. The
repair spent 1,166 upsizes chasing it. Second, synthesis maps one tie cell
per module, and every flop without a reset ties its ``RESET_B`` high, so a
single ``sg13g2_tiehi`` drove thousands of pins.

Fix: the flow cuts setup (not hold) from ``scan_en``, ``test_mode`` and
``scan_in`` and to ``scan_out`` in ``read_constraints``
(``flow/setup.tcl``), and the repair stage starts with
``repair_tie_fanout`` for both tie cells, one tie a pin. A later sign-off
run found outputs driven straight from flops (``port_buffers``), so the
stage now also runs ``buffer_ports`` first.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS after repair, slow aged (placement estimate)
     - -0.03 ns
     - no violation at a 0.3 ns margin
   * - worst transition
     - 38.98 ns on a tie net
     - within 0.8 ns
   * - upsized cells
     - 1,166
     - 21
   * - tie cells
     - 10
     - 4,810 high and 729 low
   * - hold buffers, almost all at SRAM inputs
     - 466
     - 477
   * - design area (cells and SRAMs)
     - 989,895 um2, 54%
     - 1,023,830 um2, 56%

The hold repair before the tree sees ideal clocks, so only the SRAM inputs
miss (0.85 to 1.16 ns of hold at the slow aged corner): 272 endpoints took
477 delay buffers. Shift-mode setup of the scan ports is not timed by the
flow and is left to sign-off's shift mode.
