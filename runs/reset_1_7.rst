Core reset in step with clk, release 1.7
========================================

Release 1.7 mends two faults of the core reset ``rst_n`` and lays both
levels out again with the mend. The frame 0 count and the interrupt on a
cadence error, which releases 1.4 to 1.6 added as ECOs on routed tops, are
now part of the RTL, so the new layout carries them and no ECO is applied.

Faults
------

- **Held acknowledgement.** ``reg_ack`` was ``pending & (done_seen |
  acked)``, and ``acked`` was cleared only by the register-port reset. A
  core reset cleared ``done_seen`` but not ``acked``, so an acknowledgement
  that the host still held outlived the reset, and the request to the core,
  withdrawn at the completion, was never presented again. A held
  ``CTRL.run = 1`` write was undone by the reset and lost (``CTRL`` read
  0).
- **SRAM controls between clock edges.** The core reset asserted
  asynchronously at every level, and each SRAM wrapper cleared its
  ``enable_q`` and ``write_q`` with it, so ``A_MEN``, ``A_WEN`` and
  ``A_REN`` (and the ``B_`` pins) could fall at any point of the ``clk``
  cycle, inside the macros' setup or hold window, on all 18 macros. No
  constraint timed it.

Mend
----

- The core reset's synchronizer on ``clk`` (``u_core_reset``) now passes
  both edges through its two stages, without an asynchronous clear. The
  branch copy and each partition's reset register are plain registers, so
  every register on ``clk`` enters and leaves reset in step with ``clk``:
  the top's registers after the second rising edge after ``rst_n`` falls,
  the partitions' two edges later.
- The SRAM wrappers clear their control registers with a synchronous reset,
  so a macro's control inputs change only at ``clk`` edges, and each path
  into them is a timed register-to-macro path.
- The register port clears ``acked`` with the completion synchronizer on
  the core reset's ``reg_clk`` copy, which still asserts at once, so
  ``reg_ack`` falls as ``rst_n`` falls. While that copy lasts, the request
  to the core follows the open transaction (``pending & reg_req``), so the
  core performs a held access again once it is out of reset.

What each reset does, and when a held ``reg_req`` counts, is stated in
*Talus-DPC interface*, Resets. The minimum length of ``rst_n`` stays at four
``clk`` cycles.

Tests
-----

The bench's reset run gains two tests, and a check beside the bench watches
the macros' control pins. Each fails on the RTL of e1070c9 with its two
patches applied (the design before the mend) and passes on release 1.7.

- ``held_access``: six repetitions of a held ``CTRL.run = 1`` write, a held
  twiddle read, a ``STATUS`` read and a ``CTRL.run`` write dropped before
  the reset, with ``rst_n`` low for four ``clk`` cycles at a random point
  of the cycle. ``reg_ack`` is read 0.01 ns after ``rst_n`` falls and at
  every ``reg_clk`` edge of the reset. Before the mend (57 failures):
  ``reg_ack 1 0.01 ns after rst_n fell``, ``0 acknowledgements after a
  core reset ... expected one``, ``read 0x000 gives 00000000, expected
  00000001``.
- ``sram_steps``: eight core resets in four-beam traffic, the first 0.2 ns
  after a rising edge, then every beam clipping under a high-gain bank
  with eight core resets while a clipping block is in the FFT, each
  followed by a start with zeros that must give zero outputs and no
  saturation bit.
- ``make sram-steps``: the bench built with ``tb/sram_steps/bind.sv``,
  which binds a checker into each of the 18 macros and fails the run on
  any control change away from a rising edge of the macro's clock.
  Sign-off's bench may not bind into the design, so the check runs beside
  it. Before the mend: ``u_twiddle_ram.g_narrow.u_macro.u_step_check:
  A_MEN, A_WEN, A_REN changed to 000 at 197493.950 ns, 0.200 ns after the
  rising edge of A_CLK``, on 17 macros. ``make sram-steps-bad`` restores
  the asynchronous assertion and the single-port wrappers' asynchronous
  clear in a copy of the RTL, and fails as expected.

The existing tests now expect the top's registers cleared after the second
rising edge after ``rst_n`` falls (``out_valid`` may be high at the first
two edges) and a coefficient write dropped only by a reset that falls up to
23 ``clk`` cycles after its acknowledgement, five edges earlier than
before. No check was removed or widened beyond that latency.

Sign-off's mutants, with the bench of release 1.7:

.. list-table::
   :header-rows: 1

   * - Level
     - All drawn
     - Control logic
     - Survivors
   * - ``talus_dpc``
     - 28 of 30
     - 19 of 20
     - 1 and 17 (listed before), 95 (``u_beam3.reset_q`` stuck at 1)
   * - ``dpc_beam``
     - 28 of 30
     - 18 of 20
     - 25, 95 and 102 (listed before), 17 (``reset_q`` stuck at 1)

Mutants 95 at the top and 17 in the partition leave a partition that never
resets. A shadow copy of each mutant driven with the same inputs through
all twelve runs gave no difference on ``out_valid``, ``out_data``,
``reg_ack``, ``reg_rdata`` or ``reg_irq``: a partition's ``run`` falls one
edge before its reset, and every register that the reset clears is also
cleared by a stop or the FFT's flush, or loaded again by the next start.
This is a comparison over the bench's inputs, not a proof, so both stay as
survivors. A version of the bench with the macro checker bound inside it
caught both in sign-off's mutant run, but sign-off's design check refuses
a bench that binds into the design.

Layout and sign-off
-------------------

Both levels were laid out from the mended RTL with the floorplan of
release 1.4 and the spare plan of release 1.6. The partition was built at
219c728. The top's first build at 219c728 failed sign-off's clock check in
shift: the spare flop ``spare_g79_flop_0``, outside every region, had been
hung on the west branch's root net ahead of its delay chain (clock slew
0.436 ns, shift port skew 1.778 ns against 1.2 ns). The spare flops
outside the regions now hang on the spare branch whose junction is nearer
(250ef4f), and the top was built again from its clock stage. Both levels
were then signed off with the bench of eaa16f3:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dpc_beam.full``
     - ``talus_dpc.full``
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - Setup, slow aged
     - +0.544 ns
     - +0.251 ns (``u_beam3/scan_out[2]`` to ``scan_out[2]``)
   * - Hold, fast
     - +0.073 ns
     - +0.054 ns
   * - Cells synthesized, placed
     - 38,496, 43,194
     - 4,093, 11,223
   * - Static IR drop, VDD and VSS
     - 0.047%, 0.064%
     - 0.668%, 0.605%
   * - Mutants, all and control
     - 93.3%, 90%
     - 93.3%, 95%

Routing left no overflow and no violation at either level. The clock
report misses two targets, the partition's late mean insertion (1.617 ns
against 1.6 ns) and the flat clock power (79.31 mW against 72.94 mW), and
the spare check misses at the top (237 cells over 200 um); each is a row
of ``signoff/pending``.

A fresh clone of 8a585ed with an empty build folder and an empty HOME ran
``make signoff`` at eight threads in 178 minutes and rebuilt both levels
with the same figures: ``dpc_beam.full`` and ``talus_dpc.full`` SIGNOFF
PASS with setup +0.54423 and +0.251254 ns and hold +0.072649 and
+0.053712 ns, as in the records. The target ended with exit 2 on the two
pending items, ``check-spares`` at the top and ``clock-report``, with the
same figures; every other project check passed and every bad case failed
as expected. ``make handoff`` and ``make handoff-checks`` passed in the same
clone, and ``signoff run --release`` passed at both levels
(``dpc_beam.release``, ``talus_dpc.release``, 29 and 30 checks).

Flat timing's open spares
-------------------------

The project's list of drivers that flat timing accepts without parasitics
excused every spare gate's output by pattern (``spare_g*/Y``,
``spare_g*/X`` and the partitions' copies) for the reason that an open
spare drives no net. The metal-only change of release 1.6 wires two of the
top's spares (``spare_g39_nor2_0/Y``, ``spare_g39_inv_0/Y``), which the
patterns still matched. The entries now carry the word ``open``, and
``scripts/check_flat_timing.py`` accepts such a driver only if its net
reaches no other pin in the netlist.

The first count of pins took the text of each connection as one net. The
netlist writer connects bus pins (the SRAMs' ``A_ADDR`` and ``A_DIN``, the
partitions' buses at the top) as concatenations of one net per bit, so a
spare wired to one bit of a bus pin and to nothing else still counted as
open. The count now takes each net inside a concatenation, each bit of a
vector or of a port, and no constant, on the pin that it reaches.

Two bad cases in ``make check-flat-timing-bad`` copy the top's netlist and
wire an open spare inverter, ``spare_g0_inv_0``, whose output the writer
leaves unconnected: ``wired_spare`` to a new buffer's input, ``bus_spare``
to bit 7 of a new macro's ``A_ADDR`` alone. Each reads the project's list
with the added cell's outputs, which drive nothing. Runs on the release 1.7
top (typical corner, functional mode):

.. list-table::
   :header-rows: 1

   * - Case
     - Counting
     - Result
   * - ``bus_spare``
     - whole connection as one net (0d3eb77)
     - PASS, 179 s: the wired spare accepted as open
   * - ``bus_spare``
     - each net of a connection (e54b0cd)
     - FAIL as expected: ``listed as open by spare_g*/Y but driving 1
       pins: spare_g0_inv_0/Y``
   * - ``wired_spare``
     - each net of a connection (e54b0cd)
     - FAIL as expected, the same line

The flat check itself, with the list and the new count, passes on the
release 1.7 top: 2,316 drivers without parasitics, all listed, none of the
open ones driving a pin, in both modes at three corners (``make
check-flat-timing``, 296 s). The released top of release 1.6 was rebuilt at e1070c9 by ``make
metal-gds`` at eight threads in a clone of its own, and the flat check of
07dfb3f, with its list, was run on it, with that release's constraints.
Its own figures came again (flat setup +0.288 ns, hold +0.066 ns, as
release 1.6 recorded):

.. list-table::
   :header-rows: 1

   * - Run on release 1.6's released top
     - Result
   * - the check and list of 07dfb3f, both modes, three corners
     - PASS, 225 s: 2,314 drivers without parasitics, all listed; the two
       wired spares drive pins, so the pass shows their nets annotated
   * - the same, functional and typical, with the parasitics of
       ``metal_sticky_or`` left out (``edit_top_spef.py --net``)
     - FAIL as meant, 116 s: ``listed as open by spare_g*/Y but driving 1
       pins: spare_g39_inv_0/Y``
   * - the check and list of e1070c9 on the same SPEF
     - PASS, 96 s: the wired spare's net accepted without parasitics, the
       fault that the ``open`` entries mend

The commands, run in that clone's root with ``HEAD`` the 07dfb3f tree::

  python3 HEAD/scripts/check_flat_timing.py --top-netlist build/metal/talus_dpc/final.v \
    --partition-netlist build/dpc_beam/final.v --top-odb build/metal/talus_dpc/final.odb \
    --partition-odb build/dpc_beam/final.odb --jobs 4 --extracted \
    --unannotated HEAD/constraints/talus_dpc/flat_unannotated.txt --work build/checks/metal_flat_head
  python3 HEAD/tests/cases/check_flat_timing/edit_top_spef.py --odb build/metal/talus_dpc/final.odb \
    --corner typ_1p20V_25C --extracted --net metal_sticky_or --drop build/checks/metal_sticky_dropped.spef

and the check again with ``--modes func --corners typ_1p20V_25C
--top-spef build/checks/metal_sticky_dropped.spef``, once with the 07dfb3f
script and list and once with the clone's own.
