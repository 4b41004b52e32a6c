Detector arithmetic
===================

The detector is a log-domain Viterbi decoder with multivariate Gaussian
emissions and block traceback, the method that *Hardware Accelerated DNA
Sequencing* (Z. Wu, thesis) describes in section 2.6.1 (emission
probability), section 2.7.1 (logarithmic probabilities) and section 2.7.2
(continuous traceback). This chapter defines the detector lane bit for bit. The bit-exact model
(``model/fixed.py``) and the lane RTL (``rtl/detector``) both implement it, and
every lane test compares the two. Widths and names are those of ``pc_pkg``.

Notation
--------

All values are integers. ``>>>`` is an arithmetic shift to the right, which
rounds toward minus infinity. ``clamp(v, lo, hi)`` limits ``v`` to the closed
range. ``sat_u(v, n)`` is ``clamp(v, 0, 2**n - 1)`` and ``sat_s(v, n)`` is
``clamp(v, -2**(n-1), 2**(n-1) - 1)``. Division is floor division of
non-negative operands.

State graph
-----------

The model has four baseline states and a chain of ``CHAIN_LEN`` duration
states for each of the four dyes. The released image is built with
``CHAIN_LEN`` = 8 for the slower chemistry, which gives 36 states. Release
1.0 used 7 (32 states), and that build is still supported (see the
specification, A slower chemistry). Below, L stands for ``CHAIN_LEN``,
k = 1..4 is the dye and j is the position in the chain. States are numbered
as follows.

=============  ==========================  =====================================
State          Number                      Predecessors, in tie-break order
=============  ==========================  =====================================
B0             0                           D1.L, D2.L, D3.L, D4.L
B1             1                           B0
B2             2                           B1
B3             3                           B2, B3
Dk.1           4 + L(k-1)                  B3
Dk.j, 1<j<L    4 + L(k-1) + (j-1)          Dk.(j-1), B3
Dk.L           4 + L(k-1) + (L-1)          Dk.(L-1), Dk.L, B3
=============  ==========================  =====================================

At L = 8, dye k occupies states 8k - 4 to 8k + 3, so D1.1 is 4, D1.8 is 11
and D4.8 is 35. The label reported for dye k is k-1. The emission class of B0
to B3 is 0 (baseline), and that of Dk.j is k.

Transition costs come from the parameter set. B3 to B3 costs ``t_stay``,
B3 to Dk.j costs ``t_start[k-1][j-1]`` for every j from 1 to L, Dk.L to Dk.L
costs ``t_ext[k-1]`` and Dk.L to B0 costs ``t_end[k-1]``. Every other edge
costs 0. A pulse can therefore enter a chain at any position and is at least
one frame long at every chain length.

Survivor word
-------------

The survivor word of one well-step holds the index of the chosen predecessor
of every state with more than one predecessor, 3 + 4L bits in all (35 bits at
L = 8). With b = 3 + L(k-1) the fields are as follows.

=============  ====================  ======  ==================================
Bits           State                 Width   Values
=============  ====================  ======  ==================================
1:0            B0                    2       dye k-1 of the chosen Dk.L
2              B3                    1       0 B2, 1 B3
b+j-2          Dk.j, 1<j<L           1       0 Dk.(j-1), 1 B3
b+L-1:b+L-2    Dk.L                  2       0 Dk.(L-1), 1 Dk.L, 2 B3
=============  ====================  ======  ==================================

At L = 8, dye 1 uses bits 10:3 and dye 4 bits 34:27. The value 3 of a Dk.L
field is never written.

The survivor RAM word has one bit more than the survivor word, 36 bits at
L = 8 (32 at L = 7). Its top bit, just above the survivor field, marks an
invalid frame. It is 0 for a valid frame. For an invalid frame it is set,
bits 5:0 hold the restart state described below (bits 4:0 at L = 7), and
every other bit is 0.

Group start
-----------

A group arrives with a header, the contexts of its 16 wells and 128 frames of
samples. For each well the lane takes the baseline ``b0, b1`` (u8.8) and gain
``g`` (u4.12) from the context when the header marks the context valid, and
``init_baseline`` and ``init_gain`` otherwise. The class means per channel c
are

| ``mean[0][c] = b_c``
| ``mean[k][c] = sat_u(b_c + ((g * mu[k-1][c]) >> 12), 16)`` for k = 1..4

and stay fixed for the whole block.

The initial metrics are ``m[s] = 0`` for ``s`` equal to the context state and
``m[s] = p_init`` elsewhere, when the context is valid, its ``state_valid``
bit is set, its ``state`` is below ``N_STATES`` and the header restart flag is
clear. Otherwise every initial metric is 0. ``best`` starts as the
lowest-numbered state whose initial metric is 0.

A context whose ``state`` field holds ``N_STATES`` or more (36 to 63 at L = 8)
is treated exactly as one with ``state_valid`` clear. Such a value can come
from a context written by an image of another chain length.

Emission
--------

For a valid frame with samples ``x0, x1`` (u8) and each class k:

| ``d_c = (x_c << 8) - mean[k][c]``
| ``q_c = d_c >>> 4``
| ``s00 = (q0 * q0) >>> 8``, ``s01 = (q0 * q1) >>> 8``, ``s11 = (q1 * q1) >>> 8``
| ``quad = coef_a[k] * s00 + coef_b[k] * s01 + coef_e[k] * s11``
| ``e[k] = clamp(coef_c[k] + (quad >>> quad_shift), 0, 1023)``

``coef_a`` and ``coef_e`` are unsigned and ``coef_b`` is signed, all 16 bits.

Add-compare-select
------------------

Frames are processed in order 0 to 127. For a valid frame:

1. If the previous frame of the block was invalid, every metric is set to 0.
2. For each state ``s`` and each predecessor ``p_i`` in table order, the
   candidate is ``m[p_i] + t(p_i, s)``. The first minimal candidate wins and
   its index ``i`` is the survivor field of ``s``.
3. ``raw[s]`` is the winning candidate plus ``e[class(s)]``.
4. With ``mn`` the minimum of ``raw``, the new metric is
   ``m[s] = min(raw[s] - mn, 2**14 - 1)``.
5. ``best`` is the lowest-numbered state with ``m[s] = 0``.

For an invalid frame the metrics are left as they are, and the survivor RAM
receives the invalid marker with the current ``best`` as the restart state.
Because ``best`` only changes on a valid frame, every frame of a run of
invalid frames stores the best state of the last valid frame before the run.
This keeps a quiet well from being traced through a gap into a dye state.

Traceback
---------

Traceback starts from ``cur = best`` after frame 127 and walks down to frame 0.
At a valid frame f it commits ``cur`` for frame f and moves ``cur`` to the
predecessor named by the survivor field of ``cur``, where the value 3 of a
Dk.L field is taken as B3. At an invalid frame it
commits the marker INVALID and loads ``cur`` with the stored restart state.
Frames 96 to 127 are lookahead and are discarded, and frames 0 to 95 go to the
pulse former.

Pulse former
------------

The pulse former walks the committed frames forward, with ``F`` the frame
number ``96 * block + f``. ``prev`` starts as the context state when the
context is valid, its state is valid and below ``N_STATES``, and the restart
flag is clear, and as INVALID otherwise.

A pulse is open when the context says so and the context is valid. When the
restart flag is set, an open pulse is closed at frame ``96 * block - 1`` before
frame 0, with the overrun and truncated flags.

A dye frame ``s = Dk.j`` continues the open pulse when the pulse label is
``k-1`` and ``prev`` is Dk.(j-1) (for j = 2 to L) or Dk.L (for j = L). For
each frame, in this order:

1. If a pulse is open and ``s`` does not continue it, the pulse is closed with
   its last frame at ``F - 1``. It is marked truncated if ``s`` is INVALID.
2. If ``s`` is a dye state that does not continue a pulse, a pulse opens with
   label ``k-1``, start ``F``, zero sums and clear flags. It is marked
   truncated if ``prev`` is INVALID.
3. If ``s`` is a dye state, ``x_c`` is added to ``sum_c`` (saturating at 16
   bits) and the gain is updated.
4. If ``s`` is B3, the baseline is updated.
5. ``prev`` becomes ``s``.

After frame 95, a pulse that is still open and started before frame
``96 * block`` is emitted as a segment with the continuation flag, ending at
frame ``96 * block + 95``. It stays open with start ``96 * block + 96``, zero
sums, clear truncated and fault bits, and its continued bit set.

The baseline update on a B3 frame is
``b_c = clamp(b_c + (((x_c << 8) - b_c) >>> baseline_shift), 0, 65535)``.

The gain update on a frame of dye k is

| ``dd_c = (x_c << 8) - b_c``
| ``r = sat_s((dd_0 * mu[k-1][0] + dd_1 * mu[k-1][1]) >>> 16, 18)``
| ``gobs = clamp((r * invnorm[k-1]) >>> 12, 0, 65535)``
| ``g = clamp(g + ((gobs - g) >>> gain_shift), 0, 65535)``

with ``b_c`` the baseline before this frame's updates. The class means of the
running block do not change. Updated values reach the context only.

Records
-------

A closed pulse or segment gives one record, except that a closure whose
true width ``end - start + 1`` is 0 or less gives none. The width is taken on
the full frame numbers, without wrapping. The pulse is closed all the same,
so it does not reach the context. The record carries
``w = min(end - start + 1, 4095)``, and the mean amplitude of channel c is
``sat_s(((sum_c << 8) // w) - b_c, 16)``, a signed 8.8 value, with ``b_c``
the baseline at the moment of closing.

A width of 0 is normal. It occurs when a pulse carried in with start
``96 * block`` is closed before frame 0, by the restart flag or because frame
0 does not continue it, and the segment of the previous block already holds
all its frames. A width below 0 needs a carried ``pulse_start`` after the
closing frame. The corner turn never writes one, because a written-back start
is at most the first frame of the next block. Such a context can only be a
corrupted word or one left by an earlier run, so its pulse has no frame that
can be reported. It gives no record for these reasons:

* The width field is unsigned, and the amplitude divides by the width.
* Its start would break the frame order of the well's records.
* A flag for it would add a record bit that the receiving software must
  handle for a context that the image never writes.

The flags are:

=============  ============================================================
Flag           Set when
=============  ============================================================
fault          the header of this block or of any earlier block the pulse
               spans has the fault flag set
overrun        the pulse was closed by the restart flag
continuation   the record is a segment of a pulse that goes on
truncated      the pulse starts right after an invalid or unknown state, or
               is closed by an invalid frame or the restart flag
=============  ============================================================

At the end of the block the open pulse's fault bit takes the block's fault
flag, so a later record of the same pulse carries it.

Context write-back
------------------

After the block the context of each well holds the tracked baseline and gain,
``state`` equal to the committed state of frame 95 with ``state_valid`` clear
when that frame is INVALID (``state`` is then 0), and the open pulse, if any.
When no pulse is open every pulse field is 0. Reserved bits are ignored on
input and written as 0.

The lane copies the parameter bank named by the header at the start of each
group and reads no parameter after that, so a bank must stay unchanged from
the release of a block until both lanes have finished it.
