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
pattern of frame 0 is captured into a 256-bit register, and every later
``in_valid`` is compared with it. The 96 samples of frame ``f`` are the new
samples of block ``f``. Block ``f`` holds 128 samples: the last 32 samples of
block ``f-1`` (the overlap) followed by its own 96. Block 0's overlap is zero.

Each block is transformed, multiplied bin by bin with the dwell's phase ramp,
rotated by the beam's Doppler shift, and transformed back. Positions 32 to
127 of the result are the block's output samples. The egress repeats the
ingress pattern exactly ``L`` cycles later, with ``L = 841`` for every beam,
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

In the forward pass every butterfly output is ``half(a + b)`` or
``half(a - b)``. This cannot overflow, so the forward transform is the DFT
divided by 128. In the inverse pass every butterfly output is ``sat(a + b)``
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
undone by the unscaled inverse.

Saturation events
~~~~~~~~~~~~~~~~~

A saturation event is any clip in a valid slot: an inverse butterfly, a
multiplier, an ``mj``, the ramp product or its turn, or the output rounding.
Each partition gives one ``evt_saturation`` pulse in the frame after a block
whose processing clipped, and the top sets the beam's sticky status bit.
Slots before block 0 never raise an event.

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
swaps to the other bank if the host has committed it (``CTRL.commit``) and
clears the commit. If no commit is pending, the new dwell keeps the current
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
dropped, ``out_valid`` falls in the next cycle, and the overlap, the slot
valid bits and the sequencer return to their start state. Memory contents
are kept.

A valid sample where the captured pattern has none, or a missing one where
it has one, is a cadence error. It sets ``STATUS.cadence_err``, clears
``CTRL.run`` and stops the block as above. The egress stays silent until the
host starts the block again, which begins again at entry 0 with the first
valid sample after arming. A restart within a dwell would leave every later
block misaligned with the source's dwell edges, and nothing on the ingress
marks a dwell, so the block never restarts by itself.
