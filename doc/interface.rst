Talus-DPC interface
===================

This note gives what is seen at the pins and in the registers of
``talus_dpc``, and the partition interface that the top drives. The function
behind it is in *Talus-DPC specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 7.5 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 40 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``in_valid``
     - in
     - 1
     - clk
     - Qualifies all four ingress lanes
   * - ``in_data``
     - in
     - 96
     - clk
     - Lane ``b`` is bits ``24b+23:24b``, I in the upper 12 bits
   * - ``out_valid``
     - out
     - 1
     - clk
     - Qualifies all four egress lanes
   * - ``out_data``
     - out
     - 96
     - clk
     - Lanes as ``in_data``; zero while ``out_valid`` is low
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - Access request, held until ``reg_ack`` rises
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 1 for a write, held with ``reg_req``
   * - ``reg_addr``
     - in
     - 12
     - reg_clk
     - Word address, held with ``reg_req``
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - Write data, held with ``reg_req``
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - Access done; falls after ``reg_req`` falls
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - Read data, valid while ``reg_ack`` is high
   * - ``reg_irq``
     - out
     - 1
     - reg_clk
     - High while ``STATUS.cadence_err`` or ``STATUS.dwell`` is set
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode: synchronized resets held inactive
   * - ``scan_in``
     - in
     - 5
     -
     - Chains 0 to 3 on ``clk``, chain 4 on ``reg_clk``
   * - ``scan_out``
     - out
     - 5
     -
     - Chain outputs

In functional use ``scan_en``, ``test_mode`` and ``scan_in`` are held low.

Ingress and egress
------------------

The ingress must carry exactly 96 valid cycles in every 256-cycle frame, in
a pattern that repeats every frame. Frame 0 begins at the first valid cycle
after the block is armed, and its pattern is captured. Two kinds of
cadence error stop the block (*Talus-DPC specification*, start, stop and
cadence errors):

- Frame 0 holds more or fewer than 96 valid cycles. The error is raised in
  the first cycle of frame 1, before any sample of the start has reached the
  egress.
- From frame 1 on, a valid cycle where the pattern has none, or a missing
  valid cycle where it has one. The error is raised in that cycle.

``out_valid`` is high exactly ``L = 842`` cycles after each ``in_valid`` of
a running block, and ``out_data`` then carries the corresponding output
sample of each lane. Block 0's output starts with the first sample. There
is no other output: ``out_valid`` is low from reset, while stopped, and from
the cycle after a stop or a cadence error until the next start's first
sample has travelled ``L`` cycles.

Register port
-------------

Protocol
~~~~~~~~

The port is a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable and
holds them until ``reg_ack`` rises. The block raises ``reg_ack`` once the
access is performed, with ``reg_rdata`` for a read. The host then drops
``reg_req``, and the block drops ``reg_ack`` at the first ``reg_clk`` edge
that samples ``reg_req`` low, before it accepts the next request.
``reg_rdata`` is zero outside an acknowledged read.

In these rules, running includes armed (``STATUS.running``).

An ordinary access is acknowledged within 8 ``reg_clk`` cycles of
``reg_req``. The exceptions are a twiddle-table read while running, which
waits for a free table cycle (at most 128 ``clk`` cycles more), and a
coefficient write, which waits for the beam's configuration link (at most
40 ``clk`` cycles more). No access waits on the host.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Reads of unlisted addresses return zero and
writes to them do nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - ``0x000``
     - ``CTRL``
     - rw
     - bit 0 ``run``, bit 1 ``commit``
   * - ``0x001``
     - ``STATUS``
     - r, w1c
     - sticky bits and read-only state, below
   * - ``0x002``
     - ``SEQUENCE``
     - r
     - bits 7:0 entry of the running dwell, bits 15:8 entry already fetched for the next dwell
   * - ``0x100`` to ``0x1FF``
     - ``TWIDDLE[256]``
     - rw
     - words 0 to 127 are multiplier 1's coefficients; 128 to 255 are storage only
   * - ``0x200`` to ``0x3FF``
     - ``SCHEDULE[256]``
     - rw
     - entry ``e``: bits 31:0 at ``0x200 + 2e``, bits 63:32 at ``0x201 + 2e``
   * - ``0x400`` to ``0x7FF``
     - ``COEF[4][2][128]``
     - w
     - beam ``b``, bank ``k``, bin ``n`` at ``0x400 + 256b + 128k + n``; reads return zero

While stopped, ``SEQUENCE`` and ``STATUS.bank`` keep their last values (0
after a core reset). A start sets them to 0.

``CTRL``:

- ``run`` (bit 0). Writing 1 while stopped starts the block; the write is
  acknowledged once the block is armed. Writing 0 stops it. Hardware clears
  it on a cadence error. Writing 1 while running does nothing.
- ``commit`` (bit 1). Writing 1 marks the bank that the running dwell does
  not use as loaded for the next dwell. It reads 1 until the bank decision
  at frame position 224 of the dwell's last frame takes it. Writing 0 does
  nothing. A start clears it, so a write of ``run = 1`` and ``commit = 1``
  together starts the block with a commit pending. A stop leaves in place a
  commit that the decision has not taken.

``STATUS`` bits 0 to 11 are sticky, set by hardware and cleared by writing
1. Where hardware sets a bit in the cycle that a write clears it, the bit
stays set.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``cadence_err``
     - frame 0 does not hold 96 valid cycles, or the ingress leaves the captured pattern; drives ``reg_irq``
   * - 1
     - ``no_commit``
     - a dwell change finds no committed bank
   * - 2
     - ``coef_refused``
     - a coefficient write addressed a bank that the datapath may still read
   * - 3
     - ``twiddle_refused``
     - a twiddle-table write came while running
   * - 4
     - ``dwell``
     - the old bank is released after a dwell change; drives ``reg_irq``
   * - 8 to 11
     - ``saturation``
     - beam 0 to 3 had a saturation event
   * - 16
     - ``running``
     - read only: the block is armed or running
   * - 17
     - ``bank``
     - read only: bank of the running dwell

Interrupt
~~~~~~~~~

``reg_irq`` is high while ``STATUS.cadence_err`` or ``STATUS.dwell`` is set.
Releases before 1.6 raise it for ``STATUS.dwell`` alone, so a host written
for them must now also clear ``cadence_err`` after a cadence error.

The OR of the two bits is registered on ``clk`` and passed to ``reg_clk``
through a two-stage synchronizer. The registered level reaches ``reg_irq``
at the second ``reg_clk`` edge after it changes, or at the third where the
first edge falls too close to the change. ``reg_irq`` therefore follows
either bit within one ``clk`` cycle and three ``reg_clk`` cycles, which is
127.5 ns or under four ``reg_clk`` cycles at the rated clocks, and never
less than one ``reg_clk`` cycle after the registered level.
``STATUS.cadence_err`` is set one ``clk`` cycle after the cycle in which
the cadence error is raised, so ``reg_irq`` is high at most two ``clk``
cycles and three ``reg_clk`` cycles after the end of that cycle.

The host clears ``reg_irq`` by writing 1 to both bits (``0x011`` to
``STATUS``). A write that clears one bit leaves ``reg_irq`` high while the
other is set. The write is performed before it is acknowledged, so
``reg_irq`` is low at most one ``clk`` cycle and three ``reg_clk`` cycles
after ``reg_ack`` rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - ``reg_irq`` during the reset
     - ``reg_irq`` after the reset
   * - ``rst_n`` alone
     - falls at once, since the core reset clears the synchronizer
       asynchronously
     - low, since ``STATUS`` is clear, until a bit is set again
   * - ``reg_rst_n`` alone
     - low
     - the level of the two bits, which the reset keeps, again from the
       second or third ``reg_clk`` edge after ``reg_rst_n`` rises
   * - both
     - low
     - low

Twiddle table
~~~~~~~~~~~~~

Word ``m`` (0 to 127) holds ``W_128^(n*(k1 + 2*k2))`` with ``k1`` and
``k2`` bits 6 and 5 of ``m`` and ``n`` its lower 5 bits, as
``{re[15:0], im[15:0]}`` in Q2.14. The host loads it while stopped. Words 0
to 31 are never read by the datapath. A read while running is served in a
cycle that the broadcast does not use. A write while running is
acknowledged, not performed, and sets ``STATUS.twiddle_refused``.

Schedule
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0, 14:8, 22:16, 30:24
     - Doppler shift of beams 0 to 3, in bins
   * - 47:32
     - dwell length in blocks; 0 is taken as 1
   * - 48
     - ``last``: the next dwell is entry 0
   * - others
     - reserved, write zero

A write to the low word of an entry is held in a staging register. A write
to the high word stores the high word and the staging register in one SRAM
write, so the sequencer fetches an entry either wholly old or wholly new.
A high write leaves the staging register unchanged. Reads return the stored
halves. The sequencer fetches the next entry in the
first frame of every dwell; ``SEQUENCE`` shows which. A write to an entry
after its fetch takes effect on the next pass through the schedule.

Coefficients
~~~~~~~~~~~~

Each word is ``{re[15:0], im[15:0]}`` in Q2.14. While stopped every bank
may be written. While running, a bank may be written only when the datapath
no longer reads it: the bank of the running dwell is never writable, and
after a dwell change the old bank becomes writable at the release that sets
``STATUS.dwell``. After a start, the other bank is writable at once, since
the first dwell has no old bank. A write to a bank that the datapath may
still read is acknowledged, not performed, and sets
``STATUS.coef_refused``.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Register access and sequencer fetch on the schedule memory in one cycle
     - The fetch goes first; the access waits one cycle
   * - Twiddle read and the broadcast while running
     - The read waits for a cycle in which the broadcast sends 1.0
   * - Schedule write and the fetch of the same entry
     - A write acknowledged before the fetch is seen by it; a later one on the next pass
   * - ``commit`` and a dwell change
     - A commit performed before frame position 224 of the dwell's last frame takes effect at that change; a later one at the following change
   * - Coefficient write and the release of its bank
     - A write is judged when its message is handed to the beam's link: in or after the release cycle it is carried out, earlier it is refused
   * - Coefficient write and the multiplier's read of the other bank
     - Independent, on separate SRAM ports
   * - Sticky bit set and cleared in one cycle
     - The bit stays set
   * - ``run = 0`` written and a cadence error in one cycle
     - Both stop the block; ``cadence_err`` is set
   * - ``run = 1`` written and an ingress valid in the arming cycles
     - Samples before arming completes are ignored

Resets
------

``rst_n`` passes a two-stage synchronizer on ``clk`` at both edges, so the
core enters and leaves reset in step with ``clk``. The top's registers on
``clk`` are cleared just after the second rising ``clk`` edge after
``rst_n`` falls, or the third where the fall comes too close to the first.
Each partition receives a registered copy and registers it again, so its
registers are cleared two edges later. Each SRAM's control inputs follow
one edge after the registers of their level, so no control input of a
memory changes between ``clk`` edges. The release passes the same stages.
``reg_rst_n``, and the copy of ``rst_n`` that the register port keeps on
``reg_clk``, assert at once and are released through two-stage
synchronizers on ``reg_clk``. ``test_mode`` holds the synchronized resets
inactive, and ``rst_n`` and ``reg_rst_n`` are held high while the chains
shift.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 4 ``clk`` cycles
     - the core: framer, sequencer, partitions, register state on ``clk``, the request and completion synchronizers on ``clk``; on ``reg_clk`` the completion synchronizers and the held acknowledgement
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - the register port's ``reg_clk`` side: ``reg_ack``, ``reg_rdata``, ``reg_irq`` and the synchronizers on ``reg_clk``

The first stage samples ``rst_n`` low at one edge at least when it stays
low for two ``clk`` cycles, and every later stage then holds its level in
reset for as many cycles as the first. The minimum of four cycles keeps a
margin of two. ``clk`` must run during a core reset. Memory contents
survive both resets.

A core reset alone stops the block as a write of ``run = 0`` does and
clears every register on ``clk``, including ``CTRL``, ``STATUS`` and the
schedule staging register. Until the core enters reset the block runs on:
``out_valid`` can be high at the first two rising ``clk`` edges after
``rst_n`` falls and is low from the third, or from the fourth where the
reset is taken one edge late, and samples taken before the
reset are lost with the rest of the core's state.

On ``reg_clk`` the core reset clears the completion synchronizers and the
held acknowledgement at once, so ``reg_ack`` and ``reg_rdata`` fall as
``rst_n`` falls and stay low while the core is in reset, and no access is
performed. An access in flight, or one acknowledged whose ``reg_req`` the
host still holds, is performed again after the reset and acknowledged
then. Its first performance was undone by the reset, so a write lands
once. ``reg_req`` counts as still high if the register port samples it
high at its last ``reg_clk`` edge before the third rising ``clk`` edge
after ``rst_n`` rises, where the core, out of reset, first samples the
request. An access whose ``reg_req`` is low by then is not performed again,
so a host that keeps ``reg_req`` high until it sees ``reg_ack`` has its
access performed, and one that dropped it before ``rst_n`` rose does not.

A coefficient write is acknowledged when its message is handed to the
beam's configuration link, and its SRAM write follows up to 27 ``clk``
cycles later. A core reset whose ``rst_n`` falls up to 23 ``clk`` cycles
after the acknowledgement reaches the partition before that write and drops
the message, so after a core reset the host reloads the coefficients it
wrote in the last microsecond.

A register-port reset alone forces ``reg_ack``, ``reg_rdata`` and
``reg_irq`` low. The core finishes an access that it had begun and then
waits for the request to fall. After the reset, the port accepts a new
request only once the core has finished the old one, so no request is taken
twice and no acknowledgement belongs to an earlier request.

Both together behave as a power-on reset: the block is stopped, every
register is clear, and the memories keep their contents.

A request that the host raises in the first ``reg_clk`` cycle after either
reset, or both, ends is served. After a register-port reset it may first
wait for the core to finish an access that it had begun. A request that is
high while ``reg_rst_n`` is low is taken after the reset ends. The level of
``reg_irq`` through each reset is given under Interrupt, above.

Partition interface
-------------------

Each ``dpc_beam`` copy has these pins. Every one is registered on both
sides, apart from the scan pins.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - ``rst_n`` is the top's synchronized core reset, one registered copy per partition
   * - ``smp_valid``, ``smp_data``
     - in
     - 1, 24
     - this beam's ingress lane
   * - ``res_valid``, ``res_data``
     - out
     - 1, 24
     - this beam's egress lane, ``res_data`` zero while ``res_valid`` is low
   * - ``tw_data``
     - in
     - 32
     - multiplier 1's coefficient, broadcast
   * - ``ctl_frame``
     - in
     - 1
     - high in the cycle in which a frame's first sample is at the pins
   * - ``ctl_run``
     - in
     - 1
     - high while running; low returns the partition to its start state
   * - ``ctl_swap``
     - in
     - 1
     - with ``ctl_frame``: this frame's block takes the staged settings
   * - ``cfg_valid``, ``cfg_data``
     - in
     - 1, 2
     - serial configuration link
   * - ``evt_saturation``
     - out
     - 1
     - one-cycle pulse, at most one a frame
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan; ``scan_out`` tied low until insertion

The partition's frame position ``c`` is 0 in the cycle with ``ctl_frame``.
The first ``ctl_frame`` after ``ctl_run`` rises begins frame 0 and always
comes with ``ctl_swap``. ``res_valid`` is ``smp_valid`` delayed by 834
cycles, which is the partition latency, for every sample of a running
block.

``tw_data`` in frame position ``c`` carries multiplier 1's coefficient for
slot position ``(c - TWIDDLE_PHASE) mod 128`` (``dpc_pkg``), and
``0x40000000`` for slot positions 0 to 31.

The configuration link carries one message at a time. ``cfg_valid`` is high
for every cycle of a message and low for at least one cycle between
messages. ``cfg_data`` carries two bits a cycle, most significant first: a
2-bit type, then the payload.

.. list-table::
   :header-rows: 1

   * - Type
     - Payload
     - Cycles
     - Effect
   * - 0
     - 8-bit address (bank in bit 7, bin in bits 6:0), 32-bit word
     - 21
     - coefficient write, performed within 4 cycles of the last
   * - 1
     - bank (1 bit), Doppler shift (7 bits)
     - 5
     - staged settings, taken by the next ``ctl_swap``

The top sends the staged settings for the next dwell after the dwell's
commit decision at frame position 224 of its last frame, and they are
complete at least two cycles before the ``ctl_swap`` that takes them.
