Talus-DPC specification
=======================

Talus-DPC precompensates four beams of the gateway modulator for delay and
Doppler. Each beam passes through one copy of the hardened partition
``dpc_beam``, which filters it by overlap-save: 128-point blocks with 32
samples of overlap, a forward FFT, a per-bin complex multiply with the
dwell's linear phase ramp, a Doppler bin rotation, an inverse FFT, and the 96
new samples of each block sent on. The top level ``talus_dpc`` holds what the
four copies share: the dwell sequencer and its schedule, the twiddle table,
the ingress and egress pipelines and the register port. The four copies run
in lockstep from one clock and one frame counter.

The block is built on IHP SG13G2 for 133 MHz (7.5 ns) at the slow corner
(1.08 V, 125 C) with a 5% aging derate on every cell and macro delay. Port
and register behaviour is given in *Talus-DPC interface*; this note covers
the function, the schedule, the floorplan and the clocking.

The aged corner is derived from the kit's slow views. Aging slows every
transistor, so the delay and output transition tables of the cells and
SRAMs grow by 5%. Their setup, hold, recovery, removal and pulse-width
windows come from the same internal delays and grow by 5% where they are
positive. A negative window is kept as it is, because scaling it would add
margin. The typical and fast corners carry no aging, and the kit's fresh
slow corner is reported beside the aged one to show what aging costs.

Function
--------

Normal operation
~~~~~~~~~~~~~~~~

The ingress carries four 24-bit samples per valid cycle, one per beam, with
I in the upper 12 bits and Q in the lower 12, two's complement. Exactly 96
cycles of every 256-cycle frame are valid, in a pattern that repeats every
frame. Any such pattern is accepted: the 50 Msps strobe (3 valid cycles in
every 8), a 16-cycle strobe, or a 96-cycle burst are all examples.

After a start, the first valid sample begins frame 0 and dwell entry 0. The
pattern of frame 0 is captured into a 256-bit register and its valid cycles
are counted. Every later ``in_valid`` is compared with the pattern. The 96
samples of frame ``f`` are the new samples of block ``f``. Block ``f`` holds
128 samples: the last 32 samples of block ``f-1`` (the overlap) followed by
its own 96. Block 0's overlap is zero.

Each block is transformed, multiplied bin by bin with the dwell's phase ramp,
rotated by the beam's Doppler shift, and transformed back. Positions 32 to
127 of the result are the block's output samples. The egress repeats the
ingress pattern exactly ``L`` cycles later, with ``L = 842`` for every beam,
every pattern and every sample.

Fixed-point format
~~~~~~~~~~~~~~~~~~

We use ``W`` for ``DATAPATH_WIDTH``, the number of bits of I and of Q inside
the partition. It is one package parameter (``dpc_pkg::DATAPATH_WIDTH``)
with an allowed range of 12 to 16. Every internal value is a two's
complement pair ``(re, im)`` of ``W`` bits each. In an SRAM word the pair is
packed as ``re`` in bits ``2W-1:W`` and ``im`` in bits ``W-1:0``, with the
upper bits zero.

Arithmetic is defined by four operations, used everywhere below:

- ``sat(v)`` clips ``v`` to ``[-2^(W-1), 2^(W-1)-1]``. A clip is a
  saturation event.
- ``half(v) = (v + 1) >> 1`` with an arithmetic shift (round half up).
- ``cmul(x, c)`` multiplies by a coefficient ``c = (cr, ci)`` of 16 bits in
  Q2.14 (1.0 is 16384): ``re = sat((xr*cr - xi*ci + 8192) >> 14)``,
  ``im = sat((xr*ci + xi*cr + 8192) >> 14)``.
- ``mj(x) = (xi, sat(-xr))``, a multiplication by ``-j``.

Coefficients from angles are ``cr = floor(16384*cos(theta) + 0.5)`` and
``ci = floor(16384*sin(theta) + 0.5)``. ``W_N^e`` has ``theta = -2*pi*e/N``.

An ingress sample ``(i, q)`` enters the datapath as
``(i * 2^(W-12), q * 2^(W-12))``.

FFT
~~~

One radix-2² single-delay-feedback pipeline serves both passes. It takes 128
points in natural order and gives them in bit-reversed order: the value at
slot position ``p`` (0 to 127) is bin ``bitrev7(p)``. Its stages, in data
order, are:

1. BF2I over 128 (delay 64), BF2II over 64 (delay 32), then multiplier 1
   with coefficient ``W_128^(n*(k1 + 2*k2))``, where ``k1`` and ``k2`` are
   bits 6 and 5 of the slot position and ``n`` is its lower 5 bits.
2. BF2I over 32 (delay 16), BF2II over 16 (delay 8), then multiplier 2 with
   ``W_32^(n*(k1 + 2*k2))``, where ``k1`` and ``k2`` are bits 4 and 3 and
   ``n`` is bits 2 to 0.
3. BF2I over 8 (delay 4), BF2II over 4 (delay 2), then multiplier 3 with
   ``W_8^(n*(k1 + 2*k2))``, where ``k1`` and ``k2`` are bits 2 and 1 and
   ``n`` is bit 0.
4. A radix-2 butterfly over 2 (delay 1).

A BF2I over ``M`` takes ``a = x[i]`` and ``b = x[i + M/2]`` for ``i`` below
``M/2`` and gives ``a + b`` at ``i`` and ``a - b`` at ``i + M/2``. A BF2II
over ``M`` does the same on each half of the enclosing BF2I block, except
that in the second half ``b`` is first replaced by ``mj(b)``. The final
butterfly does the same with ``M = 2``.

In the forward pass every butterfly output is ``sat(half(a + b))`` or
``sat(half(a - b))``. Only ``a - b`` with ``a`` at the top of the range and
``b`` at the bottom can clip, so the forward transform is the DFT divided by
128 for every input whose complex magnitude stays below ``2^(W-1)``.
Larger inputs can also clip in multiplier 1, where a rotation by 45 degrees
moves magnitude from one component into the other. In the inverse pass every butterfly output is ``sat(a + b)``
or ``sat(a - b)``, and the transform is unscaled. The inverse DFT is taken
as ``swap(FFT(swap(x)))``, where ``swap`` exchanges ``re`` and ``im``, so the
pipeline itself never changes direction. Multipliers 1 to 3 use ``cmul`` in
both passes.

Multiplier 1's 128 coefficients are the first 128 words of the twiddle table,
which the host loads (*Talus-DPC interface*, twiddle table). For slot
positions 0 to 31 the coefficient is 1.0 and the broadcast sends the
constant ``0x40000000`` instead of reading the table. Multiplier 2 uses a
32-entry constant table and multiplier 3 the eight constants of ``W_8``.

Ramp multiplier and Doppler rotation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The forward output for bin ``b`` is multiplied by the ramp coefficient of
bin ``b`` in the block's bank: ``y = cmul(X[b], C[bank][b])``. The product
is then turned by ``j^q``: for ``q = 1`` it becomes ``(sat(-yi), yr)``, for
``q = 2`` ``(sat(-yr), sat(-yi))`` and for ``q = 3`` ``(yi, sat(-yr))``.

A Doppler shift of ``d`` bins (0 to 127) writes bin ``b``'s product at mid
buffer address ``(b + d) mod 128``, and the inverse pass reads the buffer in
natural order. In overlap-save this turns each block's output by
``exp(j*2*pi*d*96/128)`` relative to the block before, which is three
quarter turns per bin of shift. The quarter-turn count ``q`` of the ``j``-th
block of a dwell (``j`` from 0) is therefore ``(3*d*j) mod 4``, and the
output is continuous within a dwell.

Output stage
~~~~~~~~~~~~

The inverse output at positions 32 to 127 is rounded to 12 bits:
``round12(v) = clip((v + 2^(W-13)) >> (W-12))`` for ``W`` above 12, and
``v`` itself for ``W = 12``, where ``clip`` limits to ``[-2048, 2047]`` and
a clip is a saturation event. Positions 0 to 31 are dropped. The lane is
``{round12(re), round12(im)}``.

With ``|C| = 1`` the path has unity gain: the forward scaling by 1/128 is
undone by the unscaled inverse. The rounding of seven forward stages, three
multipliers and the ramp leaves a small error: in the model's unity test
(48 blocks of white input) the output differs from the input by at most
24 LSB of the 12-bit output at ``W = 12``, the width built, 5 LSB (about
1.2 LSB rms) at ``W = 14`` and 1 LSB at ``W = 16``. Longer runs and other
settings are covered under *Datapath accuracy* below. The
round-half-up bias of ``half`` collects at time 0 of each block, so a ramp
that delays by close to 32 samples moves it into the first kept positions.

Datapath accuracy
~~~~~~~~~~~~~~~~~

We measure the datapath's error against the same processing in double
precision: block 0's zero overlap, the forward DFT divided by 128, the ramp
coefficients as loaded (their Q2.14 values taken as exact), the block's
quarter turn, the bin shift and the unscaled inverse DFT. The reference has
the design's scaling and unity gain, so the difference is the rounding of
the butterflies and multipliers and the quantization of the twiddles.
The ramp serves delays from 0 to 32 samples, the overlap. A larger delay
wraps within the block: the first kept positions then take samples from the
block's end. ``model/accuracy.py`` runs the reference model at the built
width (``W = 12``, read from ``dpc_pkg``) on four beams for each delay and
Doppler setting, 200 blocks a beam, and takes the error of I and of Q in
LSB of the 12-bit output. ``make accuracy`` runs six settings; the table
adds two at the largest delay, 32 samples. Two inputs are used, both at 578 LSB rms per
component, 11 dB below the 2048 LSB full scale:

- White: I and Q independent and uniform over the integers -1001 to 1000,
  the level of the model's unity test. The peak magnitude is 1414 LSB.
- QPSK: random symbols at a quarter of the sample rate, shaped by a
  root-raised-cosine filter with roll-off 0.25 over 16 symbols and rounded
  to 12 bits. The signal occupies 31% of the sample rate (15.6 MHz at
  50 Msps), and its peak magnitude is 1437 LSB.

The seeds are fixed, and the run fails if any block clips, because a clip
is not quantization. The figures below come from one run of
``model/accuracy.py`` with the eight settings of the table, each given by
``--setting`` in the table's order, at 4bdf6ca, which takes 54 s on one
thread. Its first six rows are those of ``make accuracy``.

.. list-table:: Error at ``W = 12``, LSB of the 12-bit output
   :header-rows: 1

   * - Delay (samples)
     - Doppler shift (bins)
     - White, max
     - White, rms
     - QPSK, max
     - QPSK, rms
   * - 0
     - 0
     - 26.0
     - 4.65
     - 23.0
     - 4.63
   * - 5
     - 1
     - 27.3
     - 5.65
     - 29.0
     - 5.61
   * - 3.37
     - 37
     - 27.7
     - 5.68
     - 26.1
     - 5.64
   * - 12.25
     - 64
     - 25.6
     - 5.69
     - 25.4
     - 5.60
   * - 20.75
     - 127
     - 26.2
     - 5.76
     - 26.4
     - 5.67
   * - 30.9
     - 2
     - 50.9
     - 6.79
     - 50.5
     - 6.72
   * - 32
     - 0
     - 81.0
     - 8.97
     - 82.0
     - 8.97
   * - 32
     - 2
     - 83.0
     - 8.99
     - 85.0
     - 8.97
   * - all
     - all
     - 83.0
     - 6.70
     - 85.0
     - 6.65

Up to a delay of 20.75 samples the rms error is about 5.7 LSB, 40 dB below
the signal at this level, and the worst error 23 to 29 LSB, on either
input. Without delay or shift the rms error is lower, because a product
with 1.0 in the ramp multiplier is exact. Delays close to the overlap raise
the error, because the rounding bias of the forward pass collects at time 0
of each block and the ramp moves it into the first kept positions: at 30.9
samples the worst error is 51 LSB, and at 32 samples, the largest delay, it
is 85 LSB, with 9.0 LSB rms (36 dB below the signal). The mean error is
+0.27 LSB without delay, +2.4 LSB at 32 samples without shift, and below
0.07 LSB at the other settings. Over these 800 blocks the worst error
without delay or shift is 26 LSB, above the 24 LSB that the model's unity
test finds over 48 blocks.

Full-band white input at this level can exceed full scale after a
half-sample delay. With ``--setting 20.5 127`` the white input clips in 9
of 800 blocks and QPSK in none, so the six settings avoid half-sample
delays. The same eight settings at other widths, with
``--exclude-clipped`` because one white block clips at 3.37 samples, give
a worst error of 21 LSB and 1.66 LSB rms at ``W = 14``, and 5 LSB and
0.47 LSB rms at ``W = 16``, in each case at 32 samples; up to 30.9 samples
the worst is 12.3 and 3.4 LSB.

Saturation events
~~~~~~~~~~~~~~~~~

A saturation event is any clip in a valid slot: a butterfly of either
pass, a multiplier, an ``mj``, the ramp product or its turn, or the output
rounding of positions 32 to 127.
Two or three slots share the FFT pipeline at any time, so a clip is not
tied to one block. Each partition collects every clip of a valid slot over
a frame and gives one ``evt_saturation`` pulse at position 0 of the next
frame, and the top sets the beam's sticky status bit. A block whose passes
clip in several frames therefore gives several pulses. Slots before block 0
never raise an event. Clips of slots still in flight when the block stops
are dropped: the FFT slots lose their valid tags while the partition is
stopped, so a restart, however soon after the stop, reports no clip of the
old stream.

Reference model
~~~~~~~~~~~~~~~

``model/dpc_model.py`` implements this section bit for bit, with the dwell
schedule, the bank swap, the Doppler rotation with its block turn and the
saturation flags, and generates the expected outputs that the testbench
reads. Where this text and the model disagree, both are wrong until fixed.

Dwells and coefficient banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A dwell is a whole number of blocks with one set of settings: the Doppler
shift of each beam and the coefficient bank. The dwell schedule holds one
64-bit entry per dwell (*Talus-DPC interface*, schedule). A start runs entry
0 from block 0. Each entry gives the dwell's length in blocks, and the
sequencer then moves to the next entry, or back to entry 0 after an entry
with its ``last`` bit set.

Each partition's coefficient memory holds two banks of 128 words. The first
dwell after a start uses bank 0. At every later dwell change the sequencer
swaps to the other bank if the host has committed it (``CTRL.commit``).
The bank is decided at frame position 224 of the dwell's last frame, and the
decision takes the commit. If no commit is pending, the new dwell keeps the current
bank and ``STATUS.no_commit`` is set. The Doppler shifts always come from
the new entry.

A block's settings are fixed when its forward pass starts and travel with
it, so the last block of one dwell and the first block of the next never
mix banks or shifts even though their bins pass the ramp multiplier only 128
cycles apart. The old bank is read until the old dwell's last block has
passed the ramp multiplier in all four copies, which is at frame position
``RELEASE_POSITION`` (192) of the new dwell's first frame. There the
sequencer sets ``STATUS.dwell`` (and ``reg_irq``), and only from there on
may the old bank be written. A coefficient write to a bank that the
datapath may still read is acknowledged, not performed, and sets
``STATUS.coef_refused``. ``STATUS.dwell`` is set in the first frame of every
dwell, including the first after a start.

A full reload of four beams is 512 coefficient writes, about 123 us at six
``reg_clk`` cycles each, or 64 blocks. Dwells that are reloaded in full must
therefore last at least 66 blocks. Shorter dwells can reuse a bank by
committing without rewriting it.

The guard at each dwell edge covers the overlap: the first block of a new
dwell still holds 32 samples of the old dwell, and the filter's transient
from the change of settings falls into those 32 positions, which are
dropped. The source places the 32-sample guard of its own waveform there.

Start, stop and cadence errors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writing ``CTRL.run = 1`` while stopped starts the block. The sequencer reads
entry 0, sends each partition its settings and arms the framer before the
write is acknowledged. The first valid sample after arming is sample 0 of
frame 0, block 0 and dwell entry 0. A source that starts its stream after
the acknowledgement therefore has its first sample taken as the first of the
first dwell. Samples before arming are ignored.

Writing ``CTRL.run = 0`` stops the block at once: samples in flight are
dropped, ``out_valid`` falls in the next cycle, and the overlap and the slot
valid bits return to their start state. Memory contents
are kept.

A valid sample where the captured pattern has none, or a missing one where
it has one, is a cadence error. It sets ``STATUS.cadence_err`` (and ``reg_irq``), clears ``CTRL.run`` and stops the block as
above. The egress stays silent until the host starts the block again,
which begins again at entry 0 with the first valid sample after arming. A
restart within a dwell would leave every later block misaligned with the
source's dwell edges, and nothing on the ingress marks a dwell, so the
block never restarts by itself.

A frame 0 that does not hold exactly 96 valid cycles is also a cadence
error, even when every later frame repeats it. The count is complete in the
first cycle of frame 1, and the block stops in that cycle, in the same way
and with the same status bit as for a pattern error. No sample of that start
reaches the egress, since ``L`` is longer than a frame, and ``out_valid``
stays low. The host must correct its source and start the block again. The
new start captures and counts a new frame 0.

Interrupt on cadence error
~~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_irq`` is raised on a cadence error as well as on a dwell change. One
register, ``u_reg_access.irq_level``, takes the OR of
``STATUS.cadence_err`` and ``STATUS.dwell`` on ``clk`` and is reset with the
sticky bits by the core reset. It drives the two-stage synchronizer into
``reg_clk``. The OR is registered because a gate in front of a synchronizer
could pass a glitch across the crossing.

Releases 1.4 to 1.6 added the frame 0 count and this interrupt as ECOs on
routed tops: the count as a functional ECO with its own sign-off
configuration (``signoff/talus_dpc_eco.toml``), and the interrupt as a
metal-only change with spare cells (``signoff/talus_dpc_metal.toml``). From
release 1.7 both are part of the RTL and both levels are laid out with
them. The ECO flows, their patches under ``eco/`` and their configurations
stay in the tree outside the build, and run at e1070c9.

Frame schedule and memories
---------------------------

Each partition has four two-port 256x32 SRAMs. Every SRAM sits behind a
wrapper that registers address, data and enables on the way in and the data
on the way out, so a read requested in cycle ``t`` is usable in cycle
``t + 3`` and a read requested after a write's request cycle sees the new
word. No logic sits between the macro's output and its register, because
the clock-to-output takes about 5.4 ns at the slow corner.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Words 0 to 127
     - Words 128 to 255
   * - ``u_in_ram``
     - input ring, sample index mod 128
     - mid buffer of odd blocks
   * - ``u_delay_ram``
     - FFT first delay (64 words used)
     - unused
   * - ``u_coef_ram``
     - ramp coefficients, bank 0
     - bank 1
   * - ``u_reorder_ram``
     - mid buffer of even blocks
     - output reorder buffer

The FFT pipeline is busy every cycle. Each 256-cycle frame carries one
128-cycle forward slot and one 128-cycle inverse slot. Cycles below count
from the partition pins, where the frame's first sample and ``ctl_frame``
arrive at frame position 0, and the constants are those of ``dpc_pkg``.

.. list-table::
   :header-rows: 1

   * - Step of block ``f``
     - First cycle, from ``F = 256f + 162``
     - Length
   * - Forward reads of the input ring, natural order
     - ``F``
     - 128
   * - FFT input, forward slot
     - ``F + 3``
     - 128
   * - Ramp product written to the mid buffer, bit-reversed order
     - ``F + 157``
     - 128
   * - Inverse reads of the mid buffer, natural order
     - ``F + 384``
     - 128
   * - FFT input, inverse slot
     - ``F + 387``
     - 128
   * - Output written to the reorder buffer (positions 32 to 127)
     - ``F + 539``
     - 128
   * - Egress reads of the reorder buffer, send order
     - from ``F + 667``
     - as the pattern allows
   * - Sample 0 at the partition's ``res`` pins
     - ``F + 672``
     -

Block ``f``'s forward pass starts 162 cycles into frame ``f``. A sample at
position ``t`` of the frame with index ``s`` in it has at most 160 idle
cycles before it, so ``t - s`` is at most 160, and its forward read comes
``162 + 32 + s - t`` cycles after it arrives. The ingress holding buffer
delays a write by at most 30 cycles, so every read follows its write. Its
overwrite by sample ``n + 128`` comes in the next frame, after the read.

Mid buffers alternate by block parity, so block ``f + 1``'s products, which
arrive while block ``f`` is read, never land in block ``f``'s buffer. The
last mid write of a block (``F + 284``) precedes its first inverse read by
100 cycles.

The output reorder buffer alternates its addressing by block parity: even
blocks write the ``p``-th output at address ``p`` (the bit-reversed slot
order), odd blocks at ``bitrev7(p)`` (the natural position). Reads follow
the other map. Block ``f + 1``'s ``p``-th write then always lands on the
word that holds block ``f``'s position ``p``, exactly 256 cycles after that
word was written and more than 128 cycles after block ``f`` may first read
it. Sample ``s`` of block ``f`` must therefore be read before cycle
``F + 539 + 256 + 32 + s``, while it is sent at ``F + 672 + t`` with
``t - s`` at most 160. A read ahead of at most a few samples meets that
bound for every ingress pattern. A circular buffer by send order does not:
with a burst entered 20 samples in, block ``f + 1``'s position 112 is
written before block ``f``'s sample 48 is due, and no egress offset serves
both that sample and sample 7.

Port schedule over two frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycles count from ``F`` of an even block ``f``. The pattern repeats every
512 cycles.

.. list-table:: ``u_in_ram``
   :header-rows: 1

   * - Cycles
     - Port A
     - Port B
   * - 0 to 28
     - mid writes of block ``f - 1``
     - forward reads of block ``f``
   * - 29 to 127
     - ingress writes
     - forward reads of block ``f``
   * - 128 to 255
     - ingress writes
     - inverse reads of block ``f - 1``
   * - 256 to 383
     - ingress writes
     - forward reads of block ``f + 1``
   * - 384 to 412
     - ingress writes
     - ingress writes
   * - 413 to 511
     - mid writes of block ``f + 1``
     - ingress writes

.. list-table:: ``u_reorder_ram``
   :header-rows: 1

   * - Cycles
     - Port A
     - Port B
   * - 27 to 154
     - egress reads
     - output writes of block ``f - 2``
   * - 157 to 282
     - mid writes of block ``f``
     - egress reads
   * - 283 to 284
     - mid writes of block ``f``
     - output writes of block ``f - 1``
   * - 285 to 383
     - egress reads
     - output writes of block ``f - 1``
   * - 384 to 410
     - output writes of block ``f - 1``
     - inverse reads of block ``f``
   * - 411 to 511
     - egress reads
     - inverse reads of block ``f``

Ingress writes take port A when it is free and port B otherwise, one a
cycle. The output writes skip positions 0 to 31, which leaves those cycles
free for egress reads too. ``u_delay_ram`` is written on port A and read on
port B in every cycle. ``u_coef_ram`` is read on port B during the
multiplier's 128 cycles of each frame and written on port A by
configuration messages.

Holding buffers
~~~~~~~~~~~~~~~

Two windows carry two fixed accesses on one SRAM: cycles 0 to 28 on
``u_in_ram``, where ingress writes wait, and cycles 283 to 284 and 384 to
410 on ``u_reorder_ram``, where egress reads wait. The ingress holding
buffer and the egress buffer are 32 entries of 24 bits each. The egress
reader requests the next sample in send order whenever a port is free and
the buffer, counting reads in flight, holds fewer than 32.

``model/schedule.py`` replays this schedule cycle by cycle for every 3-in-8
strobe at every phase, the 16-cycle pattern at every phase, a 96-cycle
burst entered at every sample, runs of two bursts with every split, and
random patterns. It checks at most two accesses per SRAM and cycle, every
read after its write and before its overwrite, and the send of every
sample. Over 3,343 patterns the ingress buffer peaked at 30 entries and
every egress depth of 28 or more passed, while 24 failed.

Departure from the customer's allocation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The customer's plan puts both reorders in the fourth SRAM. We keep the odd
blocks' mid buffer in the spare upper half of ``u_in_ram`` instead. One
in-place mid buffer with rotation would fit in ``u_reorder_ram``, but it
needs the bin-to-address map stored (two 128 x 7-bit tables) and an egress
prefetch of about 39 samples, because mid traffic would then hold both
ports of ``u_reorder_ram`` for about 98 cycles a frame. That is about 2,700
flip-flops per partition. The upper half of ``u_in_ram`` costs nothing.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - ``in_*`` pins to partition pins (input register and three stages)
     - 4
   * - Sample 0 at the partition pins to its forward slot
     - 162
   * - Forward slot start to first output write (3 + 150 + 231 + 3 + 150 + 2)
     - 539
   * - First output write to sample 0 at the ``res`` pins
     - 133
   * - Partition pins to ``out_*`` pins (three stages and output register)
     - 4
   * - ``L``
     - 842

``L`` is the same for every sample because each step is a fixed count of
cycles. Extra pipeline stages may go only before the input ring or after
the egress read, where they add to ``L`` without moving the schedule.

Top level
---------

The top holds the framer and the cadence check, the dwell sequencer with the
1P 256x64 schedule memory ``u_sched_ram``, the twiddle table in the 1P
256x32 ``u_twiddle_ram``, the broadcast of ``tw_data`` and ``ctl_*``, the
ingress and egress pipelines, the register port with its clock crossing,
and the reset synchronizers.

The framer counts frame positions at the partition pins. It captures the
256-bit pattern in frame 0, counts its valid cycles in a 9-bit counter, and
compares every later cycle with the pattern. The count's verdict is
registered in frame 0's last cycle, so the stop in the first cycle of
frame 1 comes from registers and not from the ``in_valid`` pin.
``out_valid`` is read from the captured pattern at the frame position ``L``
cycles back, gated by a count of cycles since the start.

The twiddle read address runs ahead of the frame counter by the broadcast
depth, so the broadcast adds no latency to the samples. ``tw_data`` and
``ctl_*`` reach the four copies through the same number of registers, so
all four see each word in the same cycle. Each copy also receives a
registered copy of the core reset, equal in depth, so the copies leave reset
together.

The sequencer fetches the next entry in the first frame of each dwell,
decides the next bank at frame position 224 of the dwell's last frame, and
sends each copy its staged settings. It raises ``ctl_swap`` with the first
``ctl_frame`` of every dwell and sets ``STATUS.dwell`` at the old bank's
release (frame position 192). Register accesses enter ``clk`` through a
synchronized request level and leave through a synchronized completion
level. Address and data are held by the host while the request is high and
are sampled after the request's synchronizer, so they need no synchronizer
of their own.

Floorplan
---------

The block is an L: the bounding box less a notch at the north-east corner
that holds the pulse-shaping filter bank. The partitions are rectangles
that route Metal1 to Metal5, with their power grid on Metal5 and TopMetal1
and supply pins on TopMetal1. The top routes signals up to TopMetal1 and
adds TopMetal2 for power, with its supply pins as TopMetal2 segments on the
outline.

Partition
~~~~~~~~~

Two SRAMs sit along the north edge (R0, pins facing south) and two along
the south edge (MX, pins facing north), so every SRAM pin faces the central
logic band. The FFT runs west to east along the band: ``u_in_ram`` and
``u_delay_ram`` at the west end, ``u_coef_ram`` and ``u_reorder_ram`` at
the east. The partition's pins, clock included, form one field on the east
edge at the north end of the band.

The width follows from two 702.83 um SRAMs side by side with a 54 um gap
and the core margins, which gives 1479.84 um. The height follows from
52% utilization, counted as cells and macros over the core. At 12 bits the
placed cells cover about 593,000 um2 and the four SRAMs 385,000 um2, so the
core needs about 1.88 mm2 and the die is 1479.84 x 1277.64 um. This is 25%
taller than the first plan's 1020 um, because the partition synthesized to
1.8 times its planned cell count.

Top
~~~

Three columns and two rows of cells are separated by channels of 39.84 um,
the largest multiple of the track pitch under the 40 um limit. All four
copies are placed R0: ``u_beam0`` south-west, ``u_beam1`` south-middle,
``u_beam2`` south-east and ``u_beam3`` north-west. The north-middle cell
holds the top logic with its two SRAMs. The north-east cell is the notch,
less a strip above ``u_beam2`` that holds the ingress stage and collects
wires into the top logic, and a margin of 100 um runs along the east edge.
From the partition's size the bounding box is 4639.36 x 2635.34 um and the
notch 1579.84 x 1137.54 um (34% of the width and 43% of the height).

Each copy's pin field reaches top-owned area through one channel mouth, and
no mouth carries two copies. ``u_beam3``'s field faces the top logic,
``u_beam0``'s rises through the channel between ``u_beam0`` and
``u_beam1``, ``u_beam1``'s through the channel between ``u_beam1`` and
``u_beam2``, and ``u_beam2``'s through the east margin. A 39.84 um mouth
has 183 tracks on Metal2, Metal4 and TopMetal1, so about 110 nets fit
under 60%. Each copy needs about 100 nets there: samples in and out,
``tw_data``, the controls and the link, and scan.

The ingress pins are on the notch's south-facing inner edge, into the
strip. The egress leaves the top logic through the strip and the east
margin to pins on the south edge at the south-east corner. The register
port, clocks, resets and scan pins are on the west edge, in the channel
between ``u_beam0`` and ``u_beam3``, which carries nothing else but the
clock trunk.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells, so that a later fix can be made on
the metal and via layers alone. A group holds the following cells, sized
to drive a few hundred microns of wire. ``sg13g2_xor2_1`` is the kit's only
XOR.

.. list-table:: Spare groups
   :header-rows: 1

   * - Cell
     - ``dpc_beam``
     - ``talus_dpc``
   * - ``sg13g2_inv_4``
     - 2
     - 1
   * - ``sg13g2_nand2_2``
     - 2
     - 1
   * - ``sg13g2_nor2_2``
     - 2
     - 1
   * - ``sg13g2_mux2_2``
     - 1
     - 0
   * - ``sg13g2_a21o_2`` (AND-OR)
     - 1
     - 1
   * - ``sg13g2_xor2_1``
     - 1
     - 1
   * - ``sg13g2_sdfrbpq_2`` on ``clk``
     - 2
     - 1
   * - ``sg13g2_sdfrbpq_2`` on ``reg_clk``
     - 0
     - 1, in groups beside the register port's host side
   * - ``sg13g2_tielo``
     - 3
     - 2
   * - Area (um2)
     - 266.7
     - 141.5, or 206.8 with a ``reg_clk`` flop

Groups are placed after global placement, by a rule that the flow applies
to the placed database. The die is cut into squares from its lower left
corner, 220 um in the partition and 400 um at the top. Each square that
holds standard-cell rows gets one group, at the row point nearest the
square's centre. The rows are then sampled every 20 um, and while a sample
lies farther than 165 um from every group, the farthest one gets a group of
its own. A cell lies at most 10 um from a sample, and legalization spreads
a group by up to about 25 um, so every cell keeps each kind of spare within
200 um. At the top, a group whose point lies within 150 um of a placed
``reg_clk`` register gets the ``reg_clk`` flop. A project check measures,
for each placed standard cell of the final database, the distance to the
nearest spare of each kind (cell centre to cell centre), and takes the
largest.

The counts follow from the rows of the release 1.5 databases. ``dpc_beam``
has rows in all 42 squares of its 1479.84 x 1277.64 um die, and the
sampling adds none. Its standard cells cover about 692,500 um2 of
1,390,400 um2 of rows. The 42 groups take about 11,200 um2, 1.6% of the
cells' area, and raise the row use from 49.8% to 50.6%, so the partition
keeps its locked outline.

The top's own cells cover about 242,500 um2 of 2,225,800 um2 of rows, and
most of its rows lie in 40 um channels, a 100 um margin and a strip that
run up to 4.6 mm. Along a channel one group covers at most 330 um, so the
165 um reach, and not the area, sets the count. The rule gives about 84
groups and 12,100 um2, 5.0% of the top's cells but 0.5% of its rows. No
denser rule reaches the 1 to 2% of the plan at the top, since even one
group every 330 um of channel takes about 3%. For the whole block, with
four partitions, the spares take about 57,000 um2, 1.9% of its standard
cells.

Each group is connected as follows:

- Every input is tied low through the group's ``sg13g2_tielo`` cells, at
  most 8 pins on each, the kit's fanout limit. Outputs are left open.
- Each flop's clock pin is on its region's clock net, its ``RESET_B`` on
  the reset net that most registers of that clock use, and its scan enable
  on ``scan_en``. Its ``D`` is tied low.
- The logic cells and the tie cells are ``dont_touch``, so that repair
  never resizes or removes them. The flops stay free, because the tree
  builder stops at a ``dont_touch`` flop, and they become sinks of the built
  tree.
- The flops join the scan chains, which are stitched by location after
  the groups are placed, so a flop that a fix uses keeps its scan. At the
  top, ``clk`` spares join chains 0 to 3 and ``reg_clk`` spares chain 4,
  as the chains are split by clock.

Every spare cell is named ``spare_`` with its group and kind (such as
``spare_g12_nor2_0``). The instance counts, the size rows of the README and
the integration notes list spares apart from the logic.

Power grid
~~~~~~~~~~

Each partition carries its own grid on Metal5 and TopMetal1 and joins the
top at its TopMetal1 straps. Cell rails on Metal1 (0.44 um) run east-west
in every row. TopMetal1 straps, 4 um wide at a 60 um pitch, run
north-south and are the partition's supply pins, and the top's TopMetal2
straps cross them every 50 um. A stack of vias joins each rail to each
TopMetal1 strap that it crosses.

Metal5 straps run east-west, the layer's own direction, over a VSS and a
VDD rail every 16 rows (60.48 um), and the stacks at the TopMetal1 straps
join them to those rails. A partition draws about 58 mA at the typical
corner (69.1 mW at 1.2 V) over about 250 rows of 1460 um, so a rail carries
about 0.23 mA, and a strap between two TopMetal1 straps carries at most its
rail's share of that, about 10 uA. The current therefore sets neither width
nor pitch:

- The width is 2 um, the narrowest strap that takes the four-cut TopVia1
  array to the TopMetal1 straps.
- The pitch is set by the tracks. With its spacing a strap takes about 6 of
  the 144 Metal5 tracks in 16 rows, so a pair takes 8% and leaves 92% to
  the signals and to the clock trunk, which runs on Metal4 and Metal5 at
  double width and spacing above the leaf buffers.
- The straps do not join the rails along their length, because a via array
  there would close Metal2 to Metal4 over the whole row.

Over the SRAMs, Metal5 straps at a 15 um pitch cross the macros' Metal4
supply columns. The top adds TopMetal2 straps over the whole block and
feeds each partition where they cross its TopMetal1 straps. ``u_beam0`` to
``u_beam2`` lie at one offset under those straps and ``u_beam3`` at another,
and the partition's IR drop is judged at the worse of the two.

Clocking
--------

``clk`` (7.5 ns) drives the datapath, the sequencer and the core side of
the register port. ``reg_clk`` (40 ns) drives the host side of the register
port and is asynchronous to ``clk``. In scan shift both run at 40 ns.
Registers with an enable are gated with ``sg13g2_slgcp_1``, which passes
the clock while ``scan_en`` is high.

Partition pins are registered on both sides. The top's side of a crossing
holds its register's clock-to-output and up to about 1 mm of buffered
route, so the top keeps 4.5 ns of the 7.5 ns cycle and the partition
3.0 ns, counted from the mean clock arrival at the partition's registers.
The partition's functional inputs also carry a minimum input delay of
0.1 ns. The earliest that a top register can change such a pin is its
clock-to-output at the fast corner plus the channel wire, which flat timing
of release 1.2 read as 0.154 ns (``tw_data``), and the 0.1 ns leaves the
rest for clock spread at the top. Flat timing holds the top to it. With a
minimum of zero, hold repair put a delay cell of 1.28 ns at the slow aged
corner in front of the sample registers, and that path bound the
partition's setup.

``clk`` and ``reg_clk`` enter on the west edge on Metal5, each with two
free Metal5 tracks either side of its pin. ``clk`` runs east on Metal4 and
above at double width to the root in the top logic, then to each
partition's clock pin and to the top's leaf buffers. ``u_beam2`` is the
farthest copy, about 3 mm from the pin. Inside a partition the trunk runs
on Metal4 and Metal5 at double width above the leaf buffers. The fanout
limit of 8 in the kit's Liberty applies to the clock tree too, so leaf
clusters hold at most 8 sinks. Every SDC sets a 0.35 ns transition limit
on clock paths, and the tree is built to meet it at the slow aged corner.

Each partition's clock pin is a Metal4 box of 1.46 by 0.80 um on its east
edge. The partition keeps Metal5 clear above the pin, from 2.88 um west of
it out to the edge and 0.84 um beyond it to the north and south, and its
abstract leaves that window open. The top blocks Metal4 for 2.4 um east of
the pin, so the feed arrives on Metal5 at full width and drops onto the pin
through a via. The router narrows a double-width wire to default width for
about 2 um where it reaches a cell or partition pin on the pin's own layer,
and a feed that came in on Metal4 ended in such a stub.

Clock tree depth
~~~~~~~~~~~~~~~~

Up to release 1.4 the clock took about 5.1 ns of the 7.5 ns cycle at the
slow aged corner before it reached the top's port registers, and 2.56 ns of
that inside the partition, 18 to 24 buffers deep. The 5% late derate
alone costs a port path 0.26 ns of that depth, since no reconvergence
credit applies between the chip's clock and the block's, and the chip must
match a 3 ns spread between corners at ingress and egress. From release 1.5 the
trees of both levels are built for insertion as well as skew. They use the
kit's clock buffers only (``sg13g2_buf_16`` on trunks, ``sg13g2_buf_4`` to
``sg13g2_buf_16`` in the builder's trees) and keep the rules above.

The figures below come from the slow aged Liberty and the wire values that
the flow fits to extraction. An ``sg13g2_buf_16`` switches in 0.134 ns
plus 0.32 ns for each pF that it drives, with a transition of 0.17 ns at
0.37 pF. The flow estimates the double-width trunk on Metal4 and Metal5 at
0.17 fF and 0.32 ohm per um. This pair is fitted to the balance, not to the
trunk itself. The extracted trunk of release 1.5 carries 0.099 fF per um
at the nominal corner and 0.48 to 0.57 ohm per um, plus about 150 ohm of
vias on each net. With repeaters up to 1000 um apart the pair still reads
the stages of 600 um and more within 11 ps of extraction on average (13 ps
early to 21 ps late), and a physical pair put the partitions up to 105 ps
after the top's registers. A trunk stage of length L therefore takes
about 0.134 + 0.32 (0.17 L + 16 fF) ns from its driver and 0.32 L (0.085 L
+ 16 fF) from its wire. At 500 um a stage takes 0.175 ns (0.35 ns per mm),
at 1000 um 0.23 ns (0.23 ns per mm) with a transition near 0.12 ns, and at
1500 um 0.29 ns (0.19 ns per mm) with the transition growing toward the
0.35 ns limit on routes that detour. Trunk repeaters therefore stand at
most 1000 um apart, on the top's trunk and in the partition's pin run.

The partition keeps its clock pin where it was, on the east edge at
1478.4, 1036.9 um, so the pin order and the top's floorplan do not change.
The builder puts the roots of its register tree and macro tree near the
sinks' centre of gravity, about 780, 640 um, some 1100 um from the pin
along x and y. Two ``sg13g2_buf_16`` drive that run at double width, one
at the pin and one halfway, since a run longer than 1000 um gets a repeater
at each 1000 um; the builder's own wire repair put six stages there, sized
for the 0.8 ns data limit. The builder places a
buffer every 350 um on the H-tree instead of every 100 um, which takes a
register five to six buffers below the root. From release 1.6 the spacing
is 350 um instead of 300 um, which put the registers' late mean 32 ps
earlier on trial trees of the placement estimate. Leaf clusters still hold at
most 8 sinks within 50 um, because the fanout limit of 8 binds and a larger
diameter raised the leaves' transition without saving a level. Each leaf
is an ``sg13g2_buf_8``, which drives its cluster 0.016 ns slower than an
``sg13g2_buf_16`` on the placement estimate for a sixth less clock power;
the top's regions take the same leaves. Each clock
gate's registers hang one or two levels below the gate, and the builder
taps each gate earlier by the latency of the gate's own tree. It then adds
delay buffers that bring every group of sinks to the latest group's mean
arrival. The latest are the SRAM wrappers' read-data registers, 32 flops
behind one gate along a macro's 630 um pin edge, so those buffers put two
stages ahead of every ungated register and six or seven ahead of each
SRAM. The flow removes them, and with them the register tree's top buffer,
which drives only the H-tree root beside it. The gated registers then come
about 0.2 ns after the ungated ones, and the SRAMs' clock pins about
0.5 ns before the registers, which their read paths gain and their write
paths lose. We expect a mean insertion from the pin of about 1.45 ns late
at the slow aged corner (port and pin run 0.4 ns, five or six levels at
0.17 ns, the leaf 0.15 ns, and the gate 0.27 ns on a gated path), and 0.62
and 0.43 of that at the typical and fast corners.

The top's trunk follows the same route as before, along the west channel
to the crossing west of the north-middle cell, then to each partition's
clock pin and to one tap for each region of top logic. With repeaters at
most 1000 um apart, the 4.8 mm route to ``u_beam2`` takes five stages, or
about 1.2 ns, against about 2.5 ns at 500 um with its balance buffers.

The top balances without padding chains on its trunk. Every branch is
brought to the latest one (``u_beam2``'s registers, its pin plus the
partition's own insertion) by laying it again with more repeaters spread
along its own route. A chain of ``sg13g2_buf_4`` in front of a branch
head, as up to release 1.4, keeps the edge slow over the whole chain and
costs clock power for no wire. A repeater added to a branch adds 0.10 to
0.13 ns, so each round adds one for each 0.15 ns that the branch is early,
falls short rather than past the target, and up to four rounds take up the
rest. The builder hangs the top's clock gates near their region's tap,
about 1 ns early. Each gate then takes its clock from the net of its
region's ungated tree within 200 um whose arrival suits it, and one or two
buffers in front of the gate make up the rest. The trial route's
extraction trims each partition's branch head last. We expect the
top's port registers at about 2.8 ns at the slow aged corner (0.2 ns to
the pin buffer, 1.2 ns of trunk and 1.4 ns inside the partition), 1.7 ns
typical and 1.2 ns fast.

.. list-table:: Clock targets from release 1.5
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Target
   * - partition ``clk`` mean arrival from its pin, slow aged
     - 2.563 ns
     - at most 1.6 ns
   * - top ``clk`` mean arrival at the top's port registers, slow aged
     - 5.101 ns
     - at most 3.2 ns
   * - partitions' registers against the top's own, mean arrival, flat
       timing, slow aged
     - -19 to +10 ps
     - within 50 ps
   * - clock network power on the workload, block with four partitions
     - measured on release 1.4 first
     - at least 15% lower, total power not higher
   * - setup WNS, slow aged: partition, released top, ECO top, flat
     - +0.336, +0.139, +0.065, +0.065 ns
     - at least +0.2 ns at each
   * - hold WNS, every corner and mode
     - at least 0
     - at least 0, with hold cells counted at each level
   * - clock-path transition, every corner and mode
     - 0.255 ns at the top
     - at most 0.35 ns
   * - trunk report
     - empty
     - empty

Each insertion figure is quoted late and midway at the slow aged corner.
Late is the arrival with the 5% late derate, and midway is the mean of the
early and late arrivals, which the port budgets count from. The late figure
binds the targets above. At the top's port registers the output registers
(``u_egress``) are listed apart, because the trunk clocks them 0.2 ns after
the top's other registers. The framer's ``in_valid`` check gates all 97 of
them in the cycle in which the pin arrives, and the offset moves 0.2 ns of
that path's budget from the output side to the input side. The offset lies
within sign-off's port skew of 300 ps, and its configuration declares it.
The spare flops that sit in the channels and margins, more than 150 um
from a region's registers, hang on a branch of their own from the west
trunk. They take no part in the balance, but in shift ``scan_en`` makes
every flop a port register, so that branch takes a buffer in front of its
head for each 0.12 ns that its flops are early, which keeps them within
sign-off's port skew of the mean.

Port budgets count from the mean clock arrival at the port registers, as
sign-off times them, so the insertion does not take from the budgets, and
the chip's clock must reach the block's pins early by the same arrival.
The balance is set at the slow aged corner. Repeaters are mostly cell
delay and the partitions' trees carry a larger share of wire, so at the
fast corner the top's registers can move early against a partition's by
a few tens of ps, which the 0.1 ns minimum input delay at the partition's
inputs must cover. Flat timing at the fast corner holds every such
crossing, and its worst hold is reported with the balance. The first two
figures and the flat balance are read from sign-off's clock arrival
figures and the flat timing check. The clock network power is the clock
group of a flat power report on the workload (``make clock-report``).

Clock trunks
~~~~~~~~~~~~

A trunk net is a net of a clock tree, from the clock port down, that feeds
only buffers, inverters, clock gates and partition clock pins. Antenna
diodes on a net do not make it a leaf, and each partition's feed is a trunk
net like any other. Every trunk net carries the non-default rule
``clock_double``, which doubles the kit's default width and spacing on
Metal4, Metal5 and TopMetal1 (0.40, 0.40 and 3.28 um wide).

We deliver a trunk report that lists every clock trunk segment below Metal4
or at default width, and the clock trunks are done when that list is empty
at every level. The report (``make check-trunks``) reads the final database
of a level. It takes as wire every segment of a routed path and every patch
that the router added, and it lists every piece that lies below Metal4, or
that lies on Metal4 or above and is narrower than the rule on its layer,
whatever its length and however close it is to a pin. The exceptions are
the following, each counted and not listed:

- A via below Metal4 in a stack that drops straight onto a pin of the net
  (a cell pin, a partition pin or a port pin). Such a via overlaps the
  footprint of one of the net's pin shapes, or sits directly on or under
  another via of the stack.
- A patch that touches only such stack vias on its layer, which is their
  landing.
- A patch or a narrow segment that lies wholly inside the net's own wire on
  the same layer.
- A patch that lengthens a double-width wire beyond its end across the
  wire's whole width, so that the metal stays at the rule's width.

A via below Metal4 outside such a stack is listed, and so is each trunk net
that has no non-default rule, has another rule than ``clock_double``, has a
rule that is not double width on a layer it uses, or has no detailed
wiring. Each line gives the level, clock port, net, layer, kind of piece
(``wire``, ``taper`` for a default-width path of a net with the rule,
``patch`` or ``via``), its length and width, and the net's pin nearest to
it with its kind and distance. The summary splits the list by the kind of
the nearest pin. The report exits 0 only with an empty list, 1 with a list
that is not empty, and 2 when it cannot run. ``make handoff`` hands off
each level's report with the other views as ``LEVEL_trunks.txt``.

At some via stacks under the end of a double-width wire the router adds a
patch at default width that reaches up to 0.4 um beyond the wire. The trunk hold
(``scripts/trunk_hold.py``) widens such a patch to the rule's width where
the widened patch stays within the wire's own width and at least the rule's
spacing from every other shape, so that it lengthens the wire at full
width. The patches that fail either condition stay on the list.

The only crossings between the clocks are the register port's request and
completion levels, each through a two-stage synchronizer, and the address,
data and read data that the handshake holds stable while they are sampled.
The core reset passes a two-stage synchronizer on ``clk`` at both edges, so
the core enters and leaves reset in step with ``clk``, and each partition
receives a registered copy of equal depth, so the copies enter and leave
reset in the same cycle. The SRAM wrappers clear their control registers
with a synchronous reset, so no control input of a memory changes between
``clk`` edges, in reset too. ``reg_rst_n`` and the register port's copy of
the core reset on ``reg_clk`` assert at once and release through two-stage
synchronizers.

Scan
~~~~

Every flip-flop is a scan flop (``sg13g2_sdfrbpq``). Each partition has four
chains on ``clk``. At the top, chain ``c`` (0 to 3) runs through the top's
own ``clk`` flops and then through chain ``c`` of ``u_beam0`` to
``u_beam3`` in series, and chain 4 holds the ``reg_clk`` flops. In shift
``test_mode`` is 1 and holds the synchronized resets inactive, and
``rst_n`` and ``reg_rst_n`` are held high while the chains shift.
``scan_en`` is 1 while
the chains shift, which also opens the clock gates, and falls before the
capture edge. No chain ends on a synchronizer's first stage.

``scan_en`` reaches the scan input select of every scan flop and clock
gate, and at the top each partition's ``scan_en`` pin. Shift mode leaves it
free and holds only ``test_mode`` by case analysis, so both of its edges
are timed for setup and hold at every corner and at both levels: its rise
before the first shift edge and its fall before the capture edge.

.. list-table:: Budgets of ``scan_en`` in shift mode (40 ns)
   :header-rows: 1

   * - Level
     - Against
     - Input delay, max and min (ns)
     - Left for the route (ns)
   * - ``talus_dpc``
     - ``clk``
     - 10.0, 0.0
     - 30.0
   * - ``talus_dpc``
     - ``reg_clk`` (chain 4)
     - 10.0, 0.0
     - 30.0
   * - ``dpc_beam``
     - ``clk``
     - 15.0, 0.0
     - 25.0

The partition's budget covers the top's own 10 ns and its route of up to
4.6 mm to the partition pin, which takes about 3 ns at the slow aged
corner. The input delays count from the mean clock arrival at the level's
own registers, as every port budget does. At the top each flop takes
``scan_en`` against its own clock. The clocks are asynchronous, so the
arrival counted from the other clock keeps only its 40 ns setup check and
has no hold check, and the bounds of the register port's crossings start
at the registers so that they do not hold ``scan_en`` to 7.5 ns. The top's
check at a partition's ``scan_en`` pin goes through the partition's timing
view, which holds the partition's own enable tree.

The flow times with the functional constraints, in which ``scan_en`` is
free. It gives the scan inputs the shift window as five ``clk`` cycles
after an input delay 2.5 ns short of the shift budget, with hold at the
launch edge. ``test_mode`` is static in both modes and keeps only its hold
check.
