Decoder models
==============

Two Python models decode the same synthetic traces with the same algorithm.
The bit-exact model (``model/fixed.py``) follows the detector arithmetic
chapter bit for bit and is the reference for every lane testbench. The
floating-point model (``model/floating.py``) runs the same blocks, traceback
and pulse former with true log-likelihoods in nats, no saturation and float
tracking of baseline and gain. The fixed-point widths and the cost scale were
chosen by comparing the pulse calls of the two.

Both models work on all wells of a block at once with numpy. A block is 128
frames, blocks start every 96 frames, and the context of every well is
carried from one block to the next.

The models are built for chains of eight states by default, the slower
chemistry of release 1.1. You select the seven-state chemistry of release
1.0 with the environment variable ``PC_CHAIN_LEN=7``, which is the same
setting that the RTL takes as the macro ``PC_CHAIN_LEN``. It sets the default
chain length of every function and script below, and any other value is
refused. The vector generators and the agreement also take ``--chain-len``,
and a vector set records its chain length in ``meta.json``.

======================  ======================================================
Module                  Contents
======================  ======================================================
``model/hmm.py``        the chain length setting and the state graph for any
                        chain length: numbering, predecessors in tie-break
                        order, edge costs, survivor fields
``model/params.py``     float HMM parameters, the quantizer that makes the
                        ``det_params_t`` values, packers for ``det_params_t``
                        and ``well_context_t``
``model/traces.py``     synthetic trace generator
``model/fixed.py``      bit-exact lane (``FixedLane``), records and contexts
``model/floating.py``   floating-point lane (``FloatLane``)
``model/agreement.py``  fixed against float comparison and the width study
``model/lanevec.py``    lane vector generator
``model/condition.py``  frame conditioning and its inverse
``model/toplevel.py``   expected records of the whole image, stimulus files
======================  ======================================================

You call the bit-exact lane per group with ``FixedLane.decode_group(header,
context_words, samples)``, which takes the header fields, the 64 context
words and the samples ``[128, 16, 2]`` of one group and returns the records
in emission order and the written-back context. ``decode_block`` does the same
for any set of wells and is what the generators use.

Synthetic traces
----------------

``model.traces.generate(snr, wells, frames, seed)`` returns the 8-bit samples
``[frames, wells, 2]``, the true state of every frame and the true pulses as
rows of well, start, end and label. The same seed, size and level always give
the same traces.

Every well runs the detector's own state graph. It starts in steady baseline
(B3), leaves it with probability 1 - ``p_stay`` per frame for a dye chosen by
``dye_weights`` at an entry position drawn from ``entry``, walks the chain one
position per frame, and stays at the last position with probability
``p_ext`` of that dye. After a pulse the well passes B0, B1 and B2, so two
pulses of one well are at least four frames apart.

==========================  ====================================================
Quantity                    Value
==========================  ====================================================
Noise                       2-D Gaussian, sigma 4 counts per channel, correlation
                            0.1
Shot noise                  0.15 times the signal above baseline, added to the
                            variance of each channel
Baseline                    (32, 28) counts, per well uniform within 3 counts,
                            plus a sinusoid of up to 1.5 counts with a period of
                            2,000 to 8,000 frames and a slope of up to 1 count
                            per 1,000 frames
Illumination gain           per well, uniform from 0.8 to 1.25
``p_stay``                  0.92
``dye_weights``             0.25 each
==========================  ====================================================

The two chemistries differ in their duration chains. The slower one holds
each dye longer, through an eighth chain position and a longer stay at the
end of the chain. The entry weights are normalized to a sum of 1.

===================  ==========================================  ==========================
Chain length         ``entry`` (positions 1 to the last)         ``p_ext`` (dyes 1 to 4)
===================  ==========================================  ==========================
7 (release 1.0)      0.30, 0.20, 0.15, 0.12, 0.10, 0.08, 0.05    0.85, 0.82, 0.88, 0.80
8 (release 1.1)      0.30, 0.20, 0.15, 0.12, 0.10, 0.08, 0.05,   0.87, 0.85, 0.89, 0.83
                     0.03
===================  ==========================================  ==========================

Over 1,024 wells and 4,000 frames of the mid level (seed 1), the mean pulse
is 10.4 frames wide with chains of seven and 12.2 frames with chains of
eight, and a well has one pulse per 25.9 and per 27.7 frames. Samples are
rounded and clipped to 0..255.

The dyes have fixed spectral signatures, given relative to the amplitude A of
dye 1 in channel 0.

=====  =========  =========
Dye    Channel 0  Channel 1
=====  =========  =========
1      1.00 A     0.10 A
2      0.55 A     0.60 A
3      0.10 A     1.00 A
4      0.05 A     0.50 A
=====  =========  =========

An SNR level is the ratio of A to the noise sigma at unit gain.

=====  =====  ===============
Level  A / σ  A in counts
=====  =====  ===============
low    6      24
mid    10     40
high   16     64
=====  =====  ===============

At the low level dye 4 is 12 counts (3 sigma) from the baseline in channel 1,
which is where nearly all disagreement between the models arises.

Parameter quantization
----------------------

The float model is in nats. ``model.params.quantize`` turns it into register
values at a cost scale of S = 16 units per nat.

=================  ==========================================================
Field              Value
=================  ==========================================================
``mu``             dye signature times A, u8.8
``invnorm``        ``round(2**24 / |mu|**2)`` with ``|mu|`` in counts
``coef_a``,        ``S / 2`` times the precision matrix entries (``coef_b``
``coef_b``,        takes the full off-diagonal term ``S * P01``), times
``coef_e``         ``2**quad_shift``
``quad_shift``     the largest shift that keeps ``coef_a`` and ``coef_e``
                   within 16 bits unsigned and ``coef_b`` within 16 bits
                   signed (16 at every level)
``coef_c``         ``S`` times half the log determinant of the class
                   covariance, less the smallest over the classes
``t_stay``         ``S * -ln(p_stay)``
``t_start``        ``S * -ln((1 - p_stay) * weight * entry)``
``t_ext``          ``S * -ln(p_ext)``
``t_end``          ``S * -ln(1 - p_ext)``
``p_init``         ``S`` times 10 nats
shifts             6 for baseline and gain
init values        baseline (32, 28) counts, gain 1.0
=================  ==========================================================

The covariance of class k is that of the generator at unit gain. Costs are
rounded to the nearest unit. ``invnorm`` is 17 bits, so a dye must be at
least 11.3 counts from the baseline at unit gain. Dye 4 at the low level is
12.1 counts, which is why the noise sigma is 4 counts and not less.

Parameter bank 1 is the same model with ``mu`` scaled by 0.97, ``p_stay``
0.93, init baseline (32.5, 28.5) and a gain shift of 7. With chains of seven
its ``p_ext`` is 0.86, 0.83, 0.87 and 0.81. With chains of eight it differs
from bank 0 most in the transitions of the eighth state, so that a lane
which takes them from the wrong bank calls different pulses: ``p_ext`` is
0.70, 0.66, 0.74 and 0.62, and the entry weight of position 8 is 0.15.

=================================  ===============  ===============
Eighth-state cost (units)          Bank 0           Bank 1
=================================  ===============  ===============
``t_start`` of position 8          119 every dye    97 every dye
``t_ext``, dyes 1 to 4             2, 3, 2, 3       6, 7, 5, 8
``t_end``, dyes 1 to 4             33, 30, 35, 28   19, 17, 22, 15
=================================  ===============  ===============

Register images
---------------

``det_params_t`` is 971 bits with chains of eight and 931 with chains of
seven, because ``t_start`` holds one 10-bit cost per dye and position.
``params_hex`` writes it as one hex string of 243 or 233 digits with the
first-declared field (``mu``) in the most significant bits, and within a
packed array the highest index in the highest bits. ``params_from_hex`` reads
it back and refuses a string of the wrong length, and ``chain_of_params``
gives the chain length of a string from its length.

``well_context_t`` is 128 bits and is packed the same way. The state field
is 6 bits wide with chains of eight and 5 with chains of seven, and it takes
the extra bit from the reserved field, so every field above it moves up by
one bit. The four 32-bit words of a context go out with bits 31:0 first.

Records follow ``pack_record`` and are written as 32 hex digits in wire order.

Choices where the arithmetic chapter is silent
----------------------------------------------

The lane RTL must make the same choices, so they are listed here.

* The fault flag of a record is the pulse's own fault bit OR the fault flag of
  the block in which the record is sent. This includes a pulse closed by the
  restart flag before frame 0.
* The continuation flag is set on segment records only. The pulse's
  ``pulse_continued`` bit is carried in the context but never reaches a
  record.
* When no pulse is open, the pulse fields of the written-back context
  (``pulse_label``, ``pulse_start``, the sums and the pulse flags) are 0.
* The invalid-frame marker is the bit just above the survivor field, which is
  bit 31 for chains of seven and bit 35 for chains of eight.
* Within a group, records are emitted in the order of their closing: restart
  closures first, then frame by frame, then the segments after frame 95, and
  by well within each of these.

Lane vectors
------------

.. code-block:: sh

   python3 -m model.lanevec --snr mid --wells 32 --blocks 3 --seed 1 --out DIR \
       [--invalid F1,F2,...] [--ctx-invalid] [--restart G:B,...] [--fault B,...] \
       [--bank1-from-block B] [--long W:S:E[:D],...] [--chain-len 7|8]

``--wells`` must be a multiple of 16. The traces cover ``96 * blocks + 32``
frames. ``--invalid`` takes absolute frame numbers, and the samples of an
invalid frame are sent as 0. ``--long`` replaces frames S to E of well W by a
steady plateau of the dye with label D (0 to 3, 0 by default) with fresh
noise, so that you can place pulses across block boundaries.

=================  ==========================================================
File               Contents
=================  ==========================================================
``params.hex``     bank 0, then bank 1, 243 hex digits each (233 with chains
                   of seven)
``lane_in.hex``    per block and group, 8 header, 64 context and 1,024
                   sample words, each line ``K DDDDDDDD``
``records.hex``    expected records in emission order, 32 hex digits each
``context.hex``    expected write-back, 66 words per group
``meta.json``      the generator command, the arguments, the chain length and
                   the counts, among them the committed frames in the last
                   chain state of each dye and the walks into it
=================  ==========================================================

In block 0 every well gets the init context of bank 0 with the context valid
bit set: init baseline and gain, ``state`` B3 with ``state_valid`` set and no
open pulse. This makes block 0 start from ``p_init`` metrics. With
``--ctx-invalid`` the block 0 context words are random and the context valid
bit is clear, so a lane that reads them will fail the test.

``tests/cases/`` holds nine vector sets, each with the command that made it
in its ``meta.json``. The sets named ``lane_*`` have chains of eight and
those named ``lane7_*`` chains of seven, and the seven-state sets are those
of release 1.0 byte for byte. The model tests regenerate every set, whatever
the chain length setting, and compare it byte for byte.

====================================  ==============================================
Case                                  Command options
====================================  ==============================================
lane_mid_basic, lane7_mid_basic       mid, 16 wells, 2 blocks
lane_low_flags, lane7_low_flags       low, 32 wells, 3 blocks, invalid frames, a
                                      restart, a fault and bank 1 from block 2
lane_high_gap, lane7_high_gap         high, 16 wells, 4 blocks, block 0 context
                                      invalid and all of block 2 invalid
lane_mid_long, lane7_mid_long         mid, 32 wells, 4 blocks, three long plateaus
                                      (a segment over two boundaries and one ending
                                      at a block boundary), a fault and an invalid
                                      frame
lane_mid_eighth                       mid, 16 wells, 2 blocks, plateaus of every dye
                                      of exactly 8 frames and of 13 to 16 frames,
                                      one open across the block boundary
====================================  ==============================================

Top-level expected output
-------------------------

The top-level model gives the records that the whole image must send for a
sequence of committed frames, at the chain length of the setting. It decodes every well with the bit-exact lane,
block by block, and splits the records between the lanes as the corner turn
does. A tile column is 32 consecutive wells in readout order (well ``row *
COLS + col``), and a group is half of one. Lane 0 (SDRAM A) takes the groups
of even tile columns (``(well // 32) % 2 == 0``) and lane 1 (SDRAM B) those of
odd ones.

Block k covers frame numbers ``96k`` to ``96k + 127`` and is handled as
follows.

* The fault flag of the block is set when any of its 128 frames is invalid.
* A block with no valid frame is decoded with every frame invalid, which
  closes open pulses as truncated. When the block before it had no valid
  frame either, it is skipped: it gives no record and leaves every context
  as it was.
* Block 0 has no block before it, so an empty block 0 is skipped. A skipped
  block whose context was to be invalid passes that mark on to the next block
  that is decoded, because the context in SDRAM has still not been written.
* A group that an overrun skipped in a block gives no record there and keeps
  its context. The restart flag is set for it in the next block.

Conditioning
~~~~~~~~~~~~

``model.condition.condition(raw, settings)`` implements the frame
conditioning of the sensor chapter for raw values ``[..., wells, 2]``, with
the column of well w taken as ``w % COLS``. ``preimage(target, settings)``
returns raw values that condition exactly to a ``uint8`` target. It starts
from the real inverse of the matrix and tries the lattice points nearest to
it, and it raises ``ValueError`` when none of them fits. The synthetic traces
thus pass through the sensor unchanged, and the expected records do not
depend on the conditioning settings.

The default setting has ``k00 = k11 = 20480`` (1.25), ``k01 = k10 = -2048``
(-0.125), ``scale_shift`` 18 and random offsets from 16 to 240. With this
matrix every pair of samples up to (255, 255) has a preimage below 4,096 for
offsets up to 400. A matrix that only removes crosstalk (diagonal 1.0) would
need raw values above 4,095 for the brightest pairs.

Stimulus files
~~~~~~~~~~~~~~

.. code-block:: sh

   python3 -m model.toplevel --spec SPEC.json --out DIR

``SPEC.json`` describes the run. The first five keys are required.

===================  ===========================================================
Key                  Meaning
===================  ===========================================================
``seed``             trace seed, as for ``model.traces.generate``
``snr``              ``low``, ``mid`` or ``high``
``cols``, ``rows``   frame geometry, ``cols`` a multiple of 192
``frames``           stimulus frames sent by the sensor
``blocks``           blocks to decode (by default the block after the last
                     valid frame, ``last // 96 + 2``)
``conditioning``     list of settings, each ``{"from_frame", "offsets", "k",
                     "shift"}``. ``from_frame`` is a stimulus frame and the
                     first must be 0. ``offsets`` is ``{"low", "high"}``
                     (random per column from the seed), ``{"value": [o0,
                     o1]}`` or ``{"values": [[o0, o1], ...]}``
``sensor``           ``{"dropped": [F, ...], "aborted": [F, ...], "stopped":
                     [[F, N], ...]}``, stimulus frames that the sensor does
                     not send, cuts short, or stops for N frame periods
``restart``          ``[[B, W], ...]``, groups with first well W that carry
                     the restart flag in block B
``skipped``          ``[[B, W], ...]``, groups that an overrun skips in block B
``bank_switches``    ``[[B, K], ...]``, parameter bank K from block B on
                     (bank 0 before the first switch)
``context_invalid``  blocks whose context is invalid, ``[0]`` by default
``long``             ``[[W, S, E, D], ...]``, dye plateaus as in
                     ``model.lanevec --long``
===================  ===========================================================

An unknown key is an error, so a misspelt option cannot pass unnoticed.
For example:

.. code-block:: json

   {"seed": 3, "snr": "mid", "cols": 192, "rows": 4, "frames": 500,
    "sensor": {"dropped": [130], "stopped": [[300, 4]]},
    "bank_switches": [[3, 1]], "restart": [[2, 64]]}

=========================  ======================================================
File                       Contents
=========================  ======================================================
``raw.hex``                one line per stimulus frame, ``COLS * ROWS`` words of
                           6 hex digits in readout order (channel 1 in bits
                           23:12, channel 0 in 11:0), separated by spaces
``cond.json``              every conditioning setting with its offsets and
                           register words
``cond.hex``               two lines per setting: the first stimulus frame (8
                           digits), ``k00``, ``k01``, ``k10``, ``k11`` (4 digits
                           each) and ``scale_shift`` (2 digits), then ``COLS``
                           offset words of 8 digits to write at ``0x0400 + col``
``params.hex``             bank 0, then bank 1, as ``model.lanevec`` writes them
``committed.txt``          one line per frame number, the stimulus frame
                           committed under it or ``-``
``expected_records.hex``   every record, 32 hex digits, sorted by well and then
                           by start frame
``expected_laneN.hex``     the records of lane N (0 or 1) in the model's order
                           (block, group, closing order)
``context.hex``            the context after each decoded block, one line per
                           well: block, well and 32 hex digits
``meta.json``              the command, the full description with its defaults,
                           the blocks with their bank, fault flag and marks, and
                           the record counts
=========================  ======================================================

``raw.hex`` can be read with ``$readmemh`` into a flat array of ``frames *
COLS * ROWS`` words. Because the order of records within a block is free, you
compare the image's records with ``expected_records.hex`` after sorting them
the same way.

``committed.txt`` is the nominal frame map. It assumes that the image commits
stimulus frame n as frame number n and that each frame in ``sensor`` is lost
on its own. A sync fault or a clock stop costs the recovery time as well, and
the watchdog decides how many frame numbers a stop takes, so for those cases
the nominal records are only a guide.

Replay
~~~~~~

After a run you give the model the frame map that the image really used and
get the records it must have sent.

.. code-block:: sh

   python3 -m model.toplevel --replay DIR --committed OBSERVED.txt --out OUT \
       [--blocks N] [--banks 0,0,1,...] [--restart B:W,...] [--skipped B:W,...]

``OBSERVED.txt`` has the format of ``committed.txt``, and frame numbers past
its end are invalid. ``--banks`` gives the bank of every block as the status
datagrams report it, ``--blocks`` the number of blocks released, and an empty
``--restart`` or ``--skipped`` clears the marks of the description. What you
leave out comes from ``meta.json``. The replay conditions ``raw.hex`` with
the setting in force for each stimulus frame, and it writes the expected
files and ``replay.json`` (blocks and counts) to ``OUT``.

The same is available in Python. ``toplevel.replay(DIR, committed, blocks,
banks, restarts, context_invalid, skipped)`` replays a run, with ``committed``
a list or the path of a frame map. ``toplevel.run(frames, cols, rows, banks,
bank_of_block, blocks, restarts, context_invalid, skipped)`` decodes
``frames``, a map from frame number to conditioned samples ``[wells, 2]``
(``uint8``) or ``None``. ``toplevel.generate_files(spec, out)`` writes the
stimulus files. The first two return a ``TopResult``.

A ``TopResult`` holds ``lanes`` (record words per lane), ``records``
(``Record`` objects sorted by well and start), ``by_well()``, ``words()``,
``blocks`` (``BlockInfo`` per block) and ``contexts`` (the context arrays
after each decoded block).

Agreement and the choice of widths
----------------------------------

A fixed call agrees with a float call when both have the same well and label
and their starts and ends differ by at most one frame. Pairs are made greedily
in call order, each call used once. The agreement is the number of pairs over
the number of distinct calls of both models, so an extra call on either side
counts against it. ``python3 -m model.agreement --out
doc/model_agreement.rst`` runs all three levels with 1,024 wells and 4 blocks
at both chain lengths, each on the traces of its own chemistry (about 14,000
true pulses per level with chains of eight and 15,000 with chains of seven,
in about 35 s), and lists every miss. ``--chain-len`` restricts it to one
length. It ends with ``N passed, N failed``, and a level fails below 99.5% or
with fewer than 10,000 true pulses. The same runs report the largest metric
spread and emission saturation of the bit-exact lane.

The widths and the scale were chosen with ``python3 -m model.agreement
--sweep --chain-len 7`` on the traces of chains of seven. Every width row
below is at S = 16.

=====  ======  =======  ========  ========  ========  ========
S      EMIT_W  TRANS_W  METRIC_W  low       mid       high
=====  ======  =======  ========  ========  ========  ========
4      10      10       14        99.447%   99.946%   99.987%
8      10      10       14        99.045%   99.960%   100.000%
12     10      10       14        99.561%   99.967%   100.000%
16     10      10       14        99.811%   99.960%   100.000%
20     10      10       14        99.360%   99.980%   100.000%
24     10      10       14        99.507%   99.967%   100.000%
32     10      10       14        99.548%   99.980%   100.000%
64     10      10       14        99.696%   99.980%   100.000%
16     8       10       14        99.811%   99.960%   100.000%
16     9       10       14        99.811%   99.960%   100.000%
16     11      10       14        99.811%   99.960%   100.000%
16     10      7        14        99.811%   99.960%   100.000%
16     10      8        14        99.811%   99.960%   100.000%
16     10      10       10        99.811%   99.960%   100.000%
16     10      10       11        99.811%   99.960%   100.000%
16     10      10       12        99.811%   99.960%   100.000%
=====  ======  =======  ========  ========  ========  ========

At S = 16 the largest transition cost is 111, the emission saturates at 64
nats and the metric at 1,024 nats, so the widths of ``pc_pkg`` have two bits
of margin on the emission, three on the transitions and four on the metric.
None of them limits the agreement.

The low level does not improve steadily with S, because its misses come from
a bias and not from resolution. The baseline update shifts with ``>>>``,
which rounds toward minus infinity, so the tracked baseline sits
about half a step (0.125 count at a shift of 6) below the float one. That
favours the dim dye 4 by about 0.09 nats per frame, and the fixed model calls
a few more and longer dye 4 pulses. How the transition costs round at each
scale adds to this or partly cancels it (``t_stay`` is 1.33 units at S = 16
and rounds down). Rounding the baseline update (adding
``2**(baseline_shift - 1)`` before the shift) removes most of the bias. The
sweep also runs the low level over five seeds, as specified and with that
rounding.

====  ===========  ===================  ===========  ===================
Seed  S = 16       S = 16, rounded      S = 32       S = 32, rounded
====  ===========  ===================  ===========  ===================
1     99.811%      99.824%              99.548%      99.791%
2     99.744%      99.684%              99.691%      99.805%
3     99.744%      99.791%              99.489%      99.730%
4     99.791%      99.696%              99.643%      99.878%
5     99.772%      99.805%              99.638%      99.779%
====  ===========  ===================  ===========  ===================

S = 16 was chosen because it is the best scale over all five seeds with the
arithmetic as specified (99.744% or more). At S = 32 one seed falls below
99.5%. With the rounded baseline update both scales stay above 99.68%, which
is why that rounding is proposed for the detector arithmetic.

Chains of eight
~~~~~~~~~~~~~~~

The widths were checked again for the slower chemistry with ``python3 -m
model.agreement --sweep --chain-len 8`` (seed 1, 1,024 wells, 4 blocks, on
commit ca1f873).

=====  ======  =======  ========  ========  ========  ========
S      EMIT_W  TRANS_W  METRIC_W  low       mid       high
=====  ======  =======  ========  ========  ========  ========
4      10      10       14        99.381%   100.000%  100.000%
8      10      10       14        98.668%   99.950%   100.000%
12     10      10       14        99.647%   99.964%   100.000%
16     10      10       14        99.712%   99.957%   100.000%
20     10      10       14        99.597%   99.964%   100.000%
24     10      10       14        99.432%   99.986%   100.000%
32     10      10       14        99.683%   99.986%   100.000%
64     10      10       14        99.741%   99.986%   100.000%
16     8       10       14        99.705%   99.957%   100.000%
16     9       10       14        99.712%   99.957%   100.000%
16     11      10       14        99.712%   99.957%   100.000%
16     10      7        14        99.712%   99.957%   100.000%
16     10      8        14        99.712%   99.957%   100.000%
16     10      10       10        99.712%   99.957%   100.000%
16     10      10       11        99.712%   99.957%   100.000%
16     10      10       12        99.712%   99.957%   100.000%
=====  ======  =======  ========  ========  ========  ========

====  ===========  ===================  ===========  ===================
Seed  S = 16       S = 16, rounded      S = 32       S = 32, rounded
====  ===========  ===================  ===========  ===================
1     99.712%      99.733%              99.683%      99.856%
2     99.727%      99.784%              99.633%      99.856%
3     99.676%      99.690%              99.568%      99.690%
4     99.783%      99.848%              99.711%      99.884%
5     99.771%      99.757%              99.600%      99.778%
====  ===========  ===================  ===========  ===================

The eighth position adds four states but no new kind of edge, so the widths,
the scale and the normalization of chains of seven are kept. The normalization
still subtracts the smallest metric and clamps at 16,383.

* The largest transition cost grows from 111 to 119 units. It is the
  ``t_start`` of position 8, whose entry weight is the smallest, and it fits
  TRANS_W with three bits to spare.
* The largest metric spread before the clamp, over the agreement runs of the
  three levels, is 5,395 units with chains of eight and 5,382 with chains of
  seven, a third of what METRIC_W holds. No metric was clamped. The spread
  hardly grows with the chain, because every dye state can be entered from
  B3 directly, so a longer chain adds no state that lies further from the
  best one.
* The emission saturates in 0.02%, 6.2% and 40.8% of the class terms at the
  low, mid and high levels, as with chains of seven (0.02%, 5.8% and 41.3%).
  Only classes far from the sample saturate, and an EMIT_W from 8 to 11
  moves the low level by 0.007 points at most.
* At S = 16 the low level stays at 99.676% or more over five seeds, the
  margin above 99.5% being a little smaller than with chains of seven. S = 32
  falls to 99.568% on seed 3, so S = 16 is kept.

Tests
-----

.. code-block:: sh

   python3 -m pytest -q tests/test_model.py tests/test_model_reference.py
   python3 tests/test_toplevel_model.py
   PC_CHAIN_LEN=7 python3 -m pytest -q tests/test_model.py tests/test_model_reference.py

The tests run at the chain length of the setting, and CI runs them at both.
The package is read as the RTL is built, with ``PC_CHAIN_LEN`` replaced by
the model's chain length, and a test checks that the package defaults to 8.

``tests/test_model_reference.py`` runs the vector model against a plain
per-well reading of the arithmetic chapter, written separately, over six
blocks with invalid frames, an all-invalid block, restarts, faults, an
invalid context and long pulses across boundaries. ``tests/test_model.py``
checks the state graph and the register layouts against ``pc_pkg.sv`` (parsed
from the file), the packers, the directed cases below, the lane vector files
replayed group by group through ``decode_group``, the committed cases, and
fixed against float on a small case.

=========================================  ===================================
Directed case                              Expected
=========================================  ===================================
quiet wells, frame 140 invalid             no record, survivor word 140 holds
                                           the invalid marker and restart
                                           state B3
pulse from frame 80 open at the end of     one record 80 to 95, truncated,
block 0, block 1 all invalid               sent in block 1
pulse from frame 50 to 229                 segment 50 to 191 with continuation
                                           in block 1, then 192 to 229
pulse from frame 70, restart in block 1    record 70 to 95 with overrun and
                                           truncated before frame 0
a dye held for exactly the chain length,   one record of that width walking
for 5 frames more, and from frame          D.1 to the last state, one staying
92 - chain length to 99, for every dye     in the last state for the 5 extra
                                           frames, and a context whose state
                                           is the last one at the boundary
invalid context with random words          same records and write-back as the
                                           init context without a state
context state 36 and 63 with               same records, survivors and
``state_valid`` set, one pulse open        write-back as ``state_valid``
                                           clear. At seven, state 31 is still
                                           taken from the context
open pulses from 4,095, 4,096 and 4,800    three overrun records of width
frames back and one from ``96 * block``,   4,095, amplitudes divided by 4,095,
restart in block 50                        no record of width 0
open pulses from ``96 * block - 1``,       one record of width 1 and no
``96 * block``, 1, 95, 96 and 5,000        other, in the bit-exact and the
frames after it and 2^32 - 1, closed       floating model, and no pulse left
before frame 0 by the restart flag and by  open in the context
a baseline frame
``PC_CHAIN_LEN`` of 6, 9, ``eight`` or     the models refuse to load
empty
=========================================  ===================================

``tests/test_toplevel_model.py`` runs under pytest or alone, and then ends with
``N passed, N failed``. It takes about 20 s.

=========================================  ===================================
Check                                      Expected
=========================================  ===================================
conditioning, 40 random settings with      equal to a plain per-well reading
extreme values, every shift                of the definition
``preimage`` of traces under five          conditions back bit for bit, and so
settings, and of every 8-bit pair          does every pair at offsets 0 and
                                           400
top level against ``model.lanevec``,       each lane's records equal
low level, 128 wells, 4 blocks, invalid    ``decode_group`` on the lane input
frames, an all-invalid block, restarts,    of its groups, and the write-back
bank 1 from block 3                        equals ``context.hex``
pulse from frame 80, frames 96 to 319      record 80 to 95, truncated and
invalid                                    fault, in block 1; block 2
                                           skipped; block 3 decoded from the
                                           context of block 1
block 0 empty                              block 0 skipped, block 1 decoded
                                           with the context invalid
pulse from 70 to 140, restart of its       record 70 to 95 with overrun and
group in block 1                           truncated; the same pulse in an
                                           unmarked group is one record
group skipped in block 1, restart in       no record and the same context in
block 2, pulse from 70 to 250              block 1, then 70 to 191 (overrun)
                                           and 192 to 250 (truncated)
command line, 192 x 4 wells, 500 frames    well under 30 s, file formats,
                                           replay of ``committed.txt`` gives
                                           the same records, a longer stop
                                           shifts them, observed banks and
                                           cleared restarts through the
                                           command line
=========================================  ===================================
