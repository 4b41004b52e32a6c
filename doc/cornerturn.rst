Corner turn
===========

The corner turn writes each conditioned frame into a ring of frame tiles held
in SDRAM A and SDRAM B, and reads every group of 16 wells back over 128
consecutive frames for the detector lanes. Lane 0 decodes the wells of SDRAM A
and lane 1 those of SDRAM B.

It is built from a planner and two device slices. The planner runs in the ctrl
domain (50 MHz) and makes every per-frame and per-block decision: frame
numbers, the frame watchdog, the valid history, block release, abandon and
free, the choice and order of groups, the per-group bits, the parameter banks
in use, the block status and the registers. Each slice runs in the sdram
domain (133.33 MHz) next to its own SDRAM controller and carries only
per-burst work for its device: the writes of its tile columns, the reads for
its lane, its context write-back and its queues. The slices share no signal in
the sdram domain. The planner and each slice talk through queues, and no rule
of the protocol depends on how many cycles a queue takes.

Structure
---------

======================  ======  =====================================================
Source                  Domain  Contents
======================  ======  =====================================================
``ct_split.sv``         sensor  splits the pixel stream by device, numbers frame starts,
                                drops samples outside a frame
``ct_slice.sv``         sdram   intake, write queue, port, group executor, lane
                                buffer, write-back, one per device
``ct_planner.sv``       ctrl    numbering, watchdog, ring, group planning, banks,
                                status, registers
``ct_engine.sv``        all     the split, the planner, both slices and their
                                crossings
``ct_fifo.sv``          any     single-clock queue
======================  ======  =====================================================

Each slice has four crossings, all ``async_fifo``:

==============  ===============  ======  =====  ===========================================
Queue           From, to         Width   Depth  Contents
==============  ===============  ======  =====  ===========================================
pixel           sensor, sdram    34      512    the slice's half of the pixel stream
number          ctrl, sdram      32      16     frame number for each frame start, in order
command         ctrl, sdram      34      16     group commands, eight words each
event           sdram, ctrl      36      32     frame, group and write-back events
==============  ===============  ======  =====  ===========================================

Memory maps
-----------

A tile column is 32 consecutive wells in readout order. Tile column ``n`` of a
frame holds wells ``32n`` to ``32n + 31``. Even tile columns go to SDRAM A and
odd ones to SDRAM B, so device tile column ``c = n / 2``. At full size a frame
has 6,144 tile columns, 3,072 per device.

A tile is 32 wells by 32 frames, 512 words, one SDRAM row. The ring holds 256
frames in 8 frame tiles. Frame ``F`` uses slot ``s = F mod 256``, frame tile
``t = s / 32`` and frame-in-tile ``f = s mod 32``. Word ``w`` of the tile
(``w = f * 16 + well_in_tile / 2``) holds two wells, the later one in bits
31:16.

=========  ==================================================================
Field      Tile address of device tile column ``c``
=========  ==================================================================
bank       ``c mod 4``
row        ``t * TILE_ROWS + c / 4``, with ``TILE_ROWS = 768`` at full size
column     ``f * 16 + well_in_tile / 2``
=========  ==================================================================

Consecutive tile columns sit in different banks, so the two write bursts of
one tile column and the four tile rows of a group read hide each other's
activate and precharge. The ring takes rows 0 to 6,143 of every bank.

The context of a well is 128 bits in four words, bits 31:0 first. Group ``g``
of a device (wells ``32 (g/2) + 16 (g mod 2)`` onwards of its tile column
``g / 2``) owns context words ``64 g`` to ``64 g + 63``. Word ``n`` of the
region is at bank ``(n / 512) mod 4``, row ``6144 + n / 2048``, column
``n mod 512``. The region takes 192 rows per bank, so a device uses 6,336 of
its 8,192 rows per bank.

=====================  ===========  ============  ======================
Quantity               Per device   Rows          Derivation
=====================  ===========  ============  ======================
Tile columns           3,072        768 / bank    196,608 / 32 / 2
Ring                   256 frames   6,144 / bank  8 x 768
Groups                 6,144                      2 x 3,072
Context                393,216 w    192 / bank    98,304 wells x 4
=====================  ===========  ============  ======================

For short test frames the same formulas hold with ``COLS * ROWS / 64`` device
tile columns and ``TILE_ROWS`` rounded up to a whole number of rows per bank.
``COLS`` must be a multiple of 64.

Pixel split
-----------

``ct_split`` takes the pixel stream of the sensor domain and writes the two
pixel queues. Sample word ``i`` of a frame goes to the slice of its tile column
(device ``(i / 16) mod 2``). ``PIX_FRAME_START``, ``PIX_FRAME_END`` and
``PIX_FRAME_ABORT`` go to both queues. The split gives every frame start a
10-bit start sequence number. The counter is cleared only at power-up, so it
keeps counting through a sensor reset.

A frame is open in the split from the start word that it writes until the
end or abort word that it writes. A close of the port, for a sensor reset or
a queue's flush round, ends the frame as well, because the queues drop its
start. A sample word that leaves the split's stage while no frame is open is
dropped and never enters a queue. Its tile column would otherwise come from
the count of the previous frame, since a start lost in the stage at a close
leaves that count behind.

The split writes marker words of its own and ignores the payload of the
markers that it takes (conditioning sends them with payload 0). Only the
copy in the queue of SDRAM A carries the count of dropped words, so the
words are counted once.

=======  ==============================  ===============================
Bits     Start word                      End and abort words
=======  ==============================  ===============================
9:0      start sequence number           0
10       first start after the port      0
         opened
15:11    0                               0
31:16    queue A: words dropped, queue   queue A: words dropped, queue
         B: 0                            B: 0
=======  ==============================  ===============================

The dropped count is a 16-bit counter in the split with no register of its
own. It counts every sample word that the split drops, stops at 65,535, and
starts again from 0 when the split writes a marker. A close keeps it, so the
first marker after the close carries the words dropped before it, and a
sensor reset clears it. Slice A adds the count of each marker to its own
words dropped outside a frame, which reach register 0x0007 and word 3 of
the block status. The port opens after power-up, after every sensor reset
and after every close, and the first start word written after that carries
bit 10, which the planner uses to relearn the period (`Relearning after a
reopen`_).

Words enter a two-word stage in the split (a ``stream_slice``), and ``pix_ready`` is made of that
stage's flops and the split's open flag alone, so conditioning never sees
the ready of the queues. The stage writes a word only when both queues are
ready, so a word is either written to its queue or held. The split is held
not ready in a sensor reset and until both queues report their sensor ends
open again, at least four cycles after the reset, because the queues' write
slices are ready at once. While the port is closed the stage is cleared: a
word taken before a queue's flush round never enters the queue after it, and
is lost with the words the flush round drops. The sensor side cannot stall,
and a word offered while ``ready`` is low is lost as before (see the
interface chapter): the frame is then closed with ``PIX_FRAME_ABORT`` in
both queues.

Frame numbering
---------------

Frame numbers are kept by the planner as 31-bit counts. Only power-up and a
run start set them to 0. They continue through a reset of the sensor, sdram, det or eth domain,
because the planner's watchdog keeps declaring frames missing at the
sensor's cadence while no frame arrives.

When the intake of a slice takes a frame start, it sends a ``START`` event
with the start sequence number and stops until the frame's number arrives on
its number queue. The planner answers each ``START`` of a slice with a number,
in order. It matches the starts of the two slices by their sequence numbers:

* The planner keeps for each slice a list of up to 16 numbers that it gave
  to the other slice and that this slice has not used, each with its
  sequence number.
* On a ``START`` of slice ``d``, entries at the head of ``d``'s list whose
  sequence number differs are dropped, because ``d`` never saw those frames.
  If the head then matches, ``d`` gets its number and the entry is removed.
* Otherwise the frame is new to the planner. It gets the next frame number,
  the watchdog restarts, and the number with its sequence number is put at the
  tail of the other slice's list. When that list is full its oldest entry is
  dropped.
* Both lists are cleared by an sdram reset and by a run start.

The number word carries the frame number in bits 30:0 and the run epoch in
bit 31, a bit that the planner flips at every run start. A slice copies the
whole word into its markers and events. The planner ignores a ``COMMIT`` or
``CUT`` of the other epoch, so a frame numbered before a run start and
finished after it cannot resolve a frame of the new run.

Because both slices see the starts of one stream in the same order, the same
frame gets the same number in both. One slice can fall behind the other only
by what its pixel queue holds, because the split stops when either queue is
full. That is under one frame at full size and 15 frames at the smallest test
frame (64 x 2, 34 queue words per frame), so 16 entries cover it. A frame that one slice lost in a sensor
reset is seen by the other alone, and the watchdog resolves it as missing.

A burst of short frames can put a slice further behind, because every start
takes only two queue words with its end or abort word. A pixel queue then holds
up to 256 starts, and a sensor reset can flush them after the other slice has
taken them, so a list entry and a start can be up to 515 starts apart
(2 x 256 plus the intake's two-word ring and the waiting start). The 10-bit
sequence number cannot wrap over that distance, so a number is never given to
two different frames. A list that is too short only drops numbers, and the
frames that then get a second number are resolved as cut. The models keep
their lists as long as the lag and do not check a shorter one. The same happens
when a slice loses a start and its next start reaches the planner before the
other slice's copy of the lost one. Up to three frames around a sensor reset
can be lost in this way.

Intake and write queue
----------------------

Each slice takes its half of the stream through a two-word ring, so the ready
of the pixel queue comes from a register. The intake decides each step in one
cycle and carries it out in the next, so it takes at most one word every
second sdram cycle (66.7 M words/s), against at most 37.5 M words/s of its
half of a line. After the number of a frame has
arrived the intake opens the frame. A ``PIX_FRAME_END`` after exactly
``COLS * ROWS / 4`` sample words commits it. The frame is cut short by
``PIX_FRAME_ABORT``, by a frame start while a frame is open, by an end after
the wrong word count and by more words than half a frame holds. The intake
then pads the burst in progress with zeros, so a marker is always preceded by
whole bursts. Sample words outside a frame are dropped and counted, and so is
every word while ``run_enable`` is low. The count in bits 31:16 of every
marker word that the intake takes is added to the same count.

The write queue holds 512 words in one EBR and carries markers between the
data words: a frame marker with the frame number ahead of the frame's first
word, and a done marker with the frame number and whether it was committed or
cut. The device side takes eight data words at a time as one write burst. When
the command of a pixel or write-back burst is loaded, its eight words are
copied into an eight-word stage, and the controller pulls them from there, so
``wr_ready`` moves only the stage's read pointer.

Markers are popped by the slice alone. Popping a frame marker sets the
slice's written frame ``W`` to its number. Popping a done marker sends a
``COMMIT`` or ``CUT`` event with the frame number, after every write burst of
that frame has been issued to the port.

Frame watchdog
--------------

The watchdog runs in the planner on ctrl cycles while ``run_enable`` is high.
It declares a frame missing when its start is overdue, so that the frame
numbers keep the sensor's cadence while no frame arrives.

An interval is the count of ctrl cycles between the arrivals of two new
starts at the head of their event queues, so time that a start spends
waiting for the planner is not counted. The planner keeps the interval taken
when frame ``F + 1`` gets its number and learns it only when ``F + 1``
resolves valid, ``F`` was valid and no other frame was numbered in between.
A frame that is cut short or missing never teaches a period, because a burst
of short frames, or starts held in a stalled queue, would teach one so short
that every later frame would be declared missing before it is committed. A
valid frame carries every sample word, so its start cannot follow the
previous start by less than the sensor's readout of a frame.

The learned period is the mean of a window of 32 learned intervals. The
planner adds each learned interval to a sum. When the 32nd is added, the sum
becomes the period in ctrl cycles with five fractional bits, and the next
window starts from zero. Until the first window of a run is full, the period
is taken from the first 1, 2, 4, 8 and 16 intervals, scaled to the same
format, so the first learned period comes from the first interval alone. A
run start forgets the period and the window, and an sdram reset keeps both.
Register 0x0003 reads the whole cycles of the period.

The watchdog counts down in 1/32 of a ctrl cycle. Each new start loads it
with 1.5 periods less the cycles that the start waited at the head of its
queue. When the count runs out, the frame number that was due is declared
missing and advanced, and one period is added to the count that remains.
The next deadline is therefore counted from the last deadline, not from the
cycle in which the planner served it, and the fraction of the period is
carried from one missing frame to the next. A deadline that comes while the
planner is busy with another job is owed and served in turn (up to three are
held). A frame that has a number but has not been resolved when the watchdog
runs out is declared missing too. Until a period is learned the watchdog is
idle. The first learned period is taught when frame 1 resolves, about a
period after its start, and loads the watchdog with 1.5 periods less the
cycles since the latest new start, as a relearn does. The first deadline
therefore falls 1.5 periods after the latest new start, and a frame 2 that
never starts is declared missing then.

A frame is resolved when both slices have reported it done, or when it is
declared missing. It is valid when both slices committed it. The planner
resolves frames in frame order. For each slice it keeps up to 32 done reports
in order. A report for a frame that is already resolved is dropped, and a
slice whose oldest report is for a later frame is taken to have cut the frame
being resolved. A done report of the other run epoch, or for a frame number
that the planner has not given out, is ignored. The valid history holds one
bit for each of the last 256 resolved frames, by age (see Registers).

A slice stops sending events while its 32 reports are waiting, and a start
behind them then waits as well. The queue must therefore cover the lead that
one slice can take over the other, which is what the stalled slice holds in
its pixel queue and its write queue. At the smallest test frame (64 x 2) a
frame takes 34 words in each, so the two queues of 512 words hold just over
30 frames. The overrun and start-lost tests of the corner-turn bench (bench
commit b91fc9d) hold port A over 20 frame starts, and at most 23 reports wait
in them. With 16 reports both tests fail, because the planner holds the
leading slice's start until the watchdog declares that frame missing, and
every later frame is numbered one too high.

Numbering after a stop
~~~~~~~~~~~~~~~~~~~~~~

Let ``T`` be the sensor's frame period in ctrl cycles and ``J`` the spread of
the delay from a frame start at the sensor to its arrival at the head of an
event queue, in whole ctrl cycles. Every interval is within ``J`` of ``T``.
The intervals of one unbroken run of valid frames telescope, so the sum of
``k`` of them is within ``J`` of ``kT``. A full window taken from one run
gives the period ``P`` within ``J/32`` of ``T``. The first windows of a run,
with ``k`` intervals, give it within ``J/k``, and a window made of ``s``
separate runs within ``sJ/32``.

After the last frame that was numbered, the watchdog declares the ``k``-th
frame missing ``(k + 1/2)P`` after that frame's start. When the sensor
resumes after ``N`` missing frames, its next start arrives ``(N + 1)T`` after
the last one, give or take ``J``. Allowing 3 cycles for the rounding of a
deadline to a whole cycle and the fixed latency of the two jobs, the start
is numbered within

::

   E(N) = floor(((N + 1) * J / 32 + J + 3) / T + 1/2)

frames of its cadence number. This is the specification's bound for a stop
that follows a full window from one run of valid frames. ``J`` is about 2
cycles: one of quantization to the ctrl clock and about one of the crossings
on the way. In the corner-turn bench the 378 intervals learned in test
``stranded`` (seed 1, commit 476cf4d with a print of each learned interval)
are 74 to 76 cycles for ``T = 74.96``, and the first full window gives
``P = 2399/32 = 74.97``.

==============  =========  ===  ========================  ==============
Frame           ``T``      J    Numbering exact up to N   ``E(320)``
==============  =========  ===  ========================  ==============
full size       100,000    2    799,918 frames (1,600 s)  0
bench, 64 x 2   74.96      2    518 frames                0
==============  =========  ===  ========================  ==============

A period learned from one interval is only within ``J`` of ``T``. The same
derivation then keeps the numbering exact up to 24,996 frames at full size
and 15 frames at the bench's frame. With such a period (commit be8c285,
seed 1) ``stranded``, a stop of 320 frames, numbered the first frame after the
stop five frames too low.

Test ``stranded`` checks the numbering after its stop through the valid masks
of the block that follows it. It passes on commit 476cf4d. It fails on a copy
of 476cf4d whose watchdog adds only the whole cycles of the period at each
deadline, where the first frame after the stop is numbered four frames too
high (seed 1).

Events that wait ahead of a start in its event queue add to ``J``. With
``J = 100`` cycles at full size the numbering stays exact for 15,966 frames
(32 s).

Period changes
~~~~~~~~~~~~~~

The sensor can change its frame period in mid-run, for example when it is
reconfigured, with or without a sensor reset. A small change reaches the
period as windows fill, up to 64 learned intervals later. A large one is
learned again from the start intervals alone, because a period that grows
past 1.5 times the learned one makes the watchdog declare a frame missing
in every interval, and then no interval is clean.

Every start that gets a new number is timed as for learning, from the
arrival of the previous new start, whether frames were declared missing in
between or not. Let ``i`` be such an interval in whole ctrl cycles, ``a`` the
cycles that its start waited at the head of its event queue, ``p`` the
learned period in 1/32 cycles and ``P = floor(p/32)`` its whole cycles. The
interval takes part in a relearn when it is

* off the period: ``i < P - floor(P/8)`` or ``i > P + floor(P/8)``,
* not a lost start: ``|32 i - k p| > floor(p/16)`` for every whole
  ``k >= 2``,
* at least ``COLS * ROWS / 4`` cycles, three quarters of the shortest
  readout of a frame at the nominal clocks (49,152 cycles or 0.98 ms at full
  size, 96 cycles at 192 x 2), so that the starts of cut frames and of a
  stalled queue never take part, and
* counted in full: ``i + a <= 2^24 - 2``, because the count of cycles since
  the previous new start stops at ``2^24 - 1``.

When ``k - 1`` starts in a row are lost, the interval is ``k`` periods, so
the second rule keeps lost starts from ever counting towards a relearn,
however often they repeat. Its band is a sixteenth of the period on each
side, not the eighth used around the period itself, because a band of an
eighth would begin at 1.875 periods and swallow a change to 1.91 times, the
top of the accepted range. The band is judged on ``p`` with its fraction,
since ``2P`` can lie two cycles below twice the true period at the bench's
period of 74.96 cycles.

When two intervals that take part follow one another and the second lies
within ``floor(i1/16)`` cycles of the first (``i1``), the period becomes
their mean, ``(i1 + i2) / 2`` with five fractional bits. The window restarts
with these two intervals in it and the period is updated again at 4, 8, 16
and 32 learned intervals, as after a run start. The next deadline is 1.5
new periods after the arrival of the start that ended ``i2``. Otherwise an
interval that takes part becomes the first of a new pair, and any other
interval ends the pair. Relearning needs a learned period. An sdram reset
and a run start clear the pair. Register 0x000E counts the relearns.

Relearning after a reopen
~~~~~~~~~~~~~~~~~~~~~~~~~

The split sets bit 10 in the first start word that it writes after its port
opens, which happens after power-up, after every sensor reset and after
every sdram reset, whose flush round closes the port (see `Pixel split`_).
When the planner gives a new number to a start with that bit, it sets its
reopen flag, and the interval that ends at that start is already judged
with the flag set. While the flag is set, the lost-start rule is lifted, so
the first two agreeing intervals that are off the period relearn whatever
their value. The flag is cleared by a relearn, by an interval on the period
(``P - floor(P/8) <= i <= P + floor(P/8)`` and counted in full) and by a run
start. Register 0x0000 bit 7 reads it.

A change to about twice the period is therefore learned when it comes with
a sensor reset. A reset that loses frames gives a first interval near a
multiple of the period, and a frame at the old period after it clears the
flag, so the reset alone relearns nothing. Two agreeing intervals near the
same multiple right after a reopen are still taken for a new period, for
example when a reset loses one frame and the next start is lost as well.
The next two intervals at the sensor's own period then teach it back.

Judging an interval
~~~~~~~~~~~~~~~~~~~

An interval that is off the period, counted in full and at least the floor
is divided by ``p`` to find its multiple, unless the reopen flag is set. The
planner doubles ``p`` until it would pass ``32 i`` and then halves it back,
taking one quotient bit a cycle. For an interval of ``k`` to ``k + 1``
periods, with ``s = floor(log2 k)`` (and ``s = 0`` below two periods), the
verdict takes effect ``2 s + 4`` ctrl cycles after the planner takes the
start. The verdict on an interval that is not divided takes effect four
cycles after.

A start that reaches the head of its event queue while an interval is judged
waits there until a cycle after the verdict has taken effect, when the
bounds registered from a relearned period are in place, so verdicts stay in
the order of the starts. Its wait is left out of its interval as usual. A
deadline of the watchdog that passes while such a start waits is held. The
start then takes its number first and reloads the watchdog, which drops the
held deadline, just as when a start waits while the planner is busy with
another job.

Upper limit
~~~~~~~~~~~

The longest period that can be relearned is ``2^24 - 2`` ctrl cycles less the
wait ``a`` of the starts, 335.5 ms at 50 MHz. Register 0x0003 holds up to
``2^24 - 1`` cycles. A start whose count reaches ``2^24 - 1`` gives an
interval that takes part in no relearn and ends the pair. Beyond the limit
the period is therefore never relearned. The watchdog goes on declaring a
frame missing at each deadline of the old period, 1.5, 2.5, 3.5 and so on
periods after a start, and the next start takes the number after them. Each
interval ``i`` then adds ``floor(32 i / p - 1/2)`` to register 0x0005, or one
fewer when its start arrives within three cycles after a deadline, while
0x0003 keeps the old period and 0x000E does not move.

Frames around a change
~~~~~~~~~~~~~~~~~~~~~~

Until the relearn, the watchdog declares a frame missing at every deadline
of the old period that passes before the next start arrives. A frame
numbered in that time is valid only when both slices commit it within 1.5
old periods of the arrival of its start. Let ``S0`` be the last start at the
old period ``P``, numbered ``n``, and ``S1``, ``S2`` and so on the starts that
follow at the new period. For ``P`` raised by 1.6 and lowered to 0.7 in
mid-run, the frames are numbered as follows.

==========  ========================  ========================
Start       Raised by 1.6             Lowered to 0.7
==========  ========================  ========================
``S0``      ``n``                     ``n``
``S1``      ``n + 2``, ``n + 1``      ``n + 1``
            missing
``S2``      ``n + 4``, ``n + 3``      ``n + 2``, relearned
            missing, relearned
``Sk``      ``n + k + 2``             ``n + k``
==========  ========================  ========================

A raise by 1.6 therefore costs two frame numbers, which count in register
0x0005 and leave an invalid frame in every block that holds them. A change
by a factor ``r`` above 1.5 costs ``ceil(r - 1.5)`` numbers in each of the
two intervals. A change below 1.5 costs none.

When the change comes with a sensor reset or a stop, the watchdog numbers
the frames that do not arrive at the old period, as in `Numbering after a
stop`_. The first interval then spans the stop, so it pairs with the next
one only if it lies within a sixteenth of it. After a stop without a reset,
a first interval near a multiple of the old period is a lost-start interval
and ends the pair, with the same outcome. Otherwise ``S2`` and
``S3`` end the pair and ``S3`` is relearned, and with a raise by 1.6 one
number is declared missing between ``S1`` and ``S2`` and one between ``S2``
and ``S3``.

A change by a factor within a sixteenth of a whole number ``k >= 2`` without
a sensor or sdram reset is not learned, because its intervals are those of
lost starts. In the accepted range of the specification only ``k = 2`` can
occur (1.9375 to 2.0625 times, for example 1.6 ms to 3.2 ms). The watchdog then
declares ``k - 1`` frames missing between every two starts and the next
start takes the number after them. At ``k = 2`` the frames are numbered
``n``, ``n + 2``, ``n + 4`` and so on. Each is valid, because its slices
commit it well within 1.5 old periods of its start, so every block holds 64
valid frames and the lanes decode it with the fault bit set. You see this as
register 0x0005 rising by one per frame, 0x0003 at the old period, 0x000E
unchanged, and block status words with 64 valid frames and the fault bit.
To learn the new period, reset the sensor domain or start a new run.

A lost start changes nothing either. Every interval near a multiple ends the
pair, so a start lost once, twice in a row, or in every other frame for any
length of time leaves the learned period as it was, and the frames lost
are declared missing by the watchdog at the period.

Blocks and release
------------------

Block ``k`` spans frames ``96k`` to ``96k + 127``, four frame tiles, of which
the last is the lookahead that block ``k + 1`` reads again. The planner
releases block ``k`` when frame ``96k + 127`` is resolved. At release it takes
a snapshot of the block: the valid mask of its 128 frames, the number of valid
frames, the parameter bank (``param_bank``) and whether the previous block was
empty.

Block ``k`` must be freed before frame ``96k + 256`` is written, 129 frame
periods (258 ms) after its release. When the planner gives out the number
``F`` of a new start, or declares ``F`` missing, it abandons every live block
with ``F >= 96k + 256``. A block that is released when its limit has already
been numbered is released abandoned and counted in register 0x0008. A slice
lags the planner by more than the 129 frames between release and limit only
in a long burst of short frames, and the rule keeps two descriptors enough
even then. Because a missing frame advances the ring just as a
written one does, block ``k`` is always abandoned or freed before block
``k + 2`` is released, and two descriptors are enough. The abandon is the
planner's decision for scheduling and status. It does not protect the data,
which each slice checks for itself (see `Group execution`_).

Group planning
--------------

Each lane schedules its blocks in order and its groups in order. The planner
keeps the state of both lanes and sends each slice one command per group.

=======================  ====================================================
Pass                     Rule
=======================  ====================================================
data                     the block has at least one valid frame
context only             no valid frame, and the previous block had one or
                         left groups of this lane unvisited. Every group is
                         sent with an all-zero mask and samples of 0, so the
                         lane closes each open pulse as truncated.
skip                     no valid frame, the previous block was empty too,
                         and this lane has no unvisited group (no group at
                         or past its skipped-group mark and no lost bit
                         set). No command is sent. The skip is decided only
                         when no group of the lane is owed, because an owed
                         group may still come back lost or dropped.
=======================  ====================================================

Per device the planner keeps three bits for each of its 6,144 groups, in two
EBRs:

==========  =================================================================
Bit         Meaning
==========  =================================================================
owed        a command for the group was sent and the group is not finished
            (dropped, written back, torn or lost)
context     the SDRAM holds a whole write-back of the group
lost        the group was lost in a det reset or dropped by the slice since
            it was last sent
==========  =================================================================

The planner also counts, for each lane, the groups whose owed bit is set and
those whose lost bit is set, so the skip can be decided without a search of
the bits.

Group ``g`` of a block is sent only while its owed bit is clear, so the
context read of a group always follows the write-back of the same group in
the block before. The restart flag of the header is set when ``g`` is at or
past the lane's skipped-group mark or its lost bit is set. A group is visited in a
block only when the lane decoded it there, so a group that the slice dropped
is marked through its lost bit. Sending a command
sets the owed bit and clears the lost bit. The lane's skipped-group mark is the
first group that it did not visit in its last processed block. An abandon
makes the lane leave the block at its next group: every later group is
skipped and counted, and the mark is set to the first of them.

A command is eight words, sent on the command queue with bit 33 set on the
first word:

=======  ===================================================================
Word     Contents
=======  ===================================================================
0        H0, the block number ``k``
1        H1, the first well index, parameter bank, context valid, restart
         and block fault bits in lane input format
2 to 5   H2 to H5, the frame valid mask of the block, frame 0 in bit 0 of
         word 2. A context-only pass sends an all-zero mask.
6        bits 12:0 group ``g`` of the device, bits 20:13 the ring slot of
         the block's first frame (``96k mod 256``), bits 24:21 the block
         tag (``k mod 16``)
7        the overwrite limit, frame number ``96k + 256``
=======  ===================================================================

The slice reads the eight words of a command before it starts the group and
holds one command ahead of the one it executes. A command is outstanding from
its first word until the slice reports ``GROUP_SENT`` or ``GROUP_DROPPED`` for
it, and the planner keeps at most three commands outstanding per slice. At
most two of them wait in the queue, so its 16 words always take the eight
words of a new command and the planner never waits in the middle of one.

Group execution
---------------

Each slice executes one group command at a time. It starts the group only
when 1,096 words of its lane buffer (2,048 words in four EBRs) are free. It
writes the header words H0 to H5 from the command and H6, H7 as zeros, reads
the 64 context words in eight bursts (when the context-valid bit is set) and then one burst of
eight words for every valid frame (frame-major, rows ``3k`` to ``3k + 3`` of
the ring). Items that are not read are written to the buffer as zeros. The
whole group is passed to the lane only after all of its reads have landed, so
a lane never gets part of a group.

Before passing the group the slice checks that no read can hold an
overwritten sample. A group with at least one frame read is dropped when the
slice's written frame ``W`` has reached the overwrite limit
(``W >= 96k + 256`` on bits 30:0) after its last read was accepted. Frames are written in
order and ``W`` is set ahead of the first write of its frame, so while
``W < 96k + 256`` no write of a later frame than the block's own slots has been
accepted on the port, and the port returns its reads in command order. The
check needs no word from the planner, so the queues may take any number of
cycles. A passed group sends ``GROUP_SENT`` and goes on the slice's sent list,
a dropped group sends ``GROUP_DROPPED`` and is removed from the buffer.

The slice's port takes one command at a time. Pixel writes come first, then
context write-backs, then reads. A presented command stays presented until it
is accepted. A command is loaded only into an empty command register, and a
read is taken from a slot that the executor filled a cycle earlier.

Events
------

Events are 36-bit words, the type in bits 35:32.

=====  =================  ====================================================
Type   Name               Payload
=====  =================  ====================================================
1      ``START``          bits 9:0 start sequence number
2      ``COMMIT``         frame number
3      ``CUT``            frame number
4      ``GROUP_SENT``     bits 12:0 group, bits 16:13 block tag, bit 17 bank
5      ``GROUP_DROPPED``  as ``GROUP_SENT``
6      ``WRITTEN_BACK``   as ``GROUP_SENT``, after the last word of the
                          write-back was taken by the port
7      ``TORN``           as ``GROUP_SENT``, a write-back completed with zeros
8      ``LOST``           as ``GROUP_SENT``, dropped from the sent list by a
                          det reset
9      ``UNMATCHED``      bits 15:0 the first word of a write-back that
                          matched no sent group
10     ``DROPPED``        bits 15:0 pixel words dropped since the last
                          ``DROPPED``, sent with the next ``START`` or done
                          marker when not zero
=====  =================  ====================================================

Every group of a command ends with exactly one of ``GROUP_DROPPED``,
``WRITTEN_BACK``, ``TORN`` or ``LOST``, after ``GROUP_SENT`` for the last
three. The planner then clears the group's owed bit and takes it off its bank
count. It sets the context bit on ``WRITTEN_BACK`` and clears it on ``TORN``.
It sets the lost bit on ``LOST`` and on ``GROUP_DROPPED``, because the lane
did not decode the group and must restart it in the next block. Every event
but ``LOST`` also takes the group off its block's count of outstanding groups.
A lost group stays outstanding, so its block is never freed and is abandoned
when the writer reaches it (see `Write-back and det reset`_). An event whose block tag matches no live block changes only the
group's bits and the bank count. An event for a group whose owed bit is clear, or one that arrives
during a sweep of the group bits, changes nothing. ``WRITTEN_BACK`` and
``TORN`` are then counted as write-backs that matched no sent group.

Each slice holds one event of each source (start, done marker, group result,
det-reset loss, write-back result, unmatched write-back, dropped words) until
its queue takes it, and a source waits while its own event is held. The
events leave in that order of sources, so the result of a group always
precedes the write-back or loss that follows it.

Free and status
---------------

A block is freed when both lanes have passed it and every group of it that
was sent has finished. A lost group never finishes for its block. Freeing drops the claim on its first three tiles, and
the fourth stays held by block ``k + 1`` once that is released. A block whose
groups were all sent is still abandoned when a group is late at the writer's
frame. Its status then shows the overrun bit with no skipped group. One status
of four words (see `Block status`_) is sent per block when both lanes have
passed it and it has been freed or abandoned. Statuses leave in block order:
while the older descriptor is live the newer one waits, even when it is
already freed, because a block with a lost group is held until the writer
reaches it.

Ownership rules
---------------

=========================  ==================================================
Request meets              Outcome
=========================  ==================================================
writer and a live block    The writer never waits. A group whose reads may
on a slot                  have followed a write of a frame at or past the
                           block's overwrite limit is dropped by the slice.
                           The planner abandons the block when it numbers
                           that frame, and sends no further group of it.
abandon and a lane         The lane leaves the block at the next group that
                           the planner would send. Commands already queued
                           are executed and checked as above.
release and free           A block holds its tiles from release until both
                           lanes have passed it and every group sent of it
                           has finished, or until it is abandoned.
context read and           Group ``g`` is not sent while its owed bit is set.
write-back                 The owed group can belong to the block before.
frame start and number     The intake waits for the number. A watchdog
                           declaration and a start are ordered by the
                           planner, which numbers whichever it takes first.
pixel write, write-back,   One command at a time on each port, pixel writes
reads on one port          first, then write-backs, then reads.
det reset and sent groups  Every group on a slice's sent list when
                           ``lanes_reset`` rises is lost and sends ``LOST``,
                           except a group that the lane has not started.
sdram reset and the        The planner treats every owed group as lost,
planner                    abandons every live block, marks every slot
                           invalid and keeps its frame number.
=========================  ==================================================

Write-back and det reset
------------------------

The lane writes each group back as 66 words (first well index, block number,
64 context words). The slice compares the first well index (bits 17:0 of
word 0) and the block number (bits 7:0 of word 1) of the write-back with the
oldest entry of its sent list. When they match it writes the context words as
eight bursts to the group's context region and sends ``WRITTEN_BACK`` when the
port has taken the last word. A write-back that differs from the oldest
entry, or finds the list empty, matches no sent group and is dropped and
reported as ``UNMATCHED``. Until a write-back has matched since the slice
left reset, an unmatched one is taken as the write-back of a group that a
lane held across an sdram reset, and the entry stays on the list. This keeps
such a write-back out of the context region of a group sent after it. A lane
writes its groups back in the order it received them, so once a write-back
has matched, a later unmatched one means that the lane lost the group at the
head of the list. The slice then drops every entry of its sent list, sends
``LOST`` for each, as after a det reset, and takes write-backs as stale
again until the next match. The lane still decodes the groups it had been
sent, and their write-backs are reported as ``UNMATCHED``. One lost
write-back therefore costs the groups on the list, which restart in the next
block, and never stops the slice. Block numbers continue through an
sdram reset, so eight bits alias only after 256 blocks. A torn write-back (``first`` before 66 words) is completed with
zeros and reported as ``TORN``. Each write-back port takes words through a
two-word skid, so ``ctx0_ready`` and ``ctx1_ready`` come from registers.

Each slice learns of a det reset from ``lanes_reset``, a level synchronized
into the sdram domain from the det reset and taken through two more stages
in the slice. The lane output has its own copy of the second stage. While it is high, the slice does the
following:

* It holds its lane output. The rest of a group that the lane had started is
  skipped in the buffer, because the lane keeps none of it.
* It accepts and drops every write-back word, and a write-back it had matched
  and started is completed with zeros as a torn one.
* A cycle later it drops from its sent list every entry except a committed
  group that the lane has not started, one entry per cycle, and sends ``LOST``
  for each. The group it keeps is delivered after the reset and written back
  as usual.

A block with a lost group is never freed, so it is abandoned when the writer
reaches it, as on an overrun, and its status shows the overrun bit. The input
queue of the lane must stay closed until ``lanes_reset`` has risen, so that no
word of a partial group reaches the lane after its reset.

Parameter banks in use
----------------------

The control unit may overwrite a detector parameter bank only while
``bank_busy`` shows it idle. The planner and the control unit share the ctrl
domain, so ``bank_busy`` needs no crossing there. Bit ``b`` is high while any
of the following holds:

* ``param_bank`` is ``b``, so the next block to be released will be tagged
  with it.
* A live block is tagged with ``b``.
* The planner's count of groups of bank ``b`` that were sent and have not
  finished is not zero.
* A lane decodes a group of bank ``b``. Each lane's ``busy`` flag and bank are
  synchronized into the ctrl domain as ``lane_bank_busy``.

``bank_busy`` is registered. Both bits are high while the planner is in reset.
After an sdram reset the count is cleared with the owed bits. A group that a
lane holds at that moment keeps its bank busy through ``lane_bank_busy``,
which was already high, and the lane's input queue is flushed by the sdram
reset, so no group that has not reached the lane can start with the cleared
bank. A run start
clears the counts as well, so you must issue it only when the lanes hold no
group, as is the case once the status of the last block has arrived.

Resets and run start
--------------------

An sdram reset resets both slices, their controllers and every crossing with
an end in the sdram domain. The planner sees it as ``slices_reset``, a level
in the ctrl domain, and while it is high it sends no command, answers no
start, and reads and discards every event. The ctrl ends of the queues have no
port slices, because a slice there would keep a word across the reset and
deliver it afterwards. It then abandons every live block, marks every ring slot invalid,
clears both start lists and every owed, context and lost bit in a sweep of
6,144 ctrl cycles, and keeps the frame number and the learned period. The
watchdog goes on declaring frames missing, so the first frame after the reset
gets the number that the sensor's cadence gives it.

The reset flushes each lane's input queue. A group that a lane was taking in
is cut, and the lane drops it when the queue closes (see the interface
chapter, Lane input), so it gives no record and no write-back. The groups
that a lane had received whole are decoded and give their records. Their
write-backs reach the slice after its reset, match no sent group and are
reported as ``UNMATCHED``, one for each such group and one more for a
write-back that was crossing at the reset. Blocks released after the reset
read no context, because the sweep cleared every context bit, so their
groups start from the initial contexts.

A det reset is seen by the slices alone (see `Write-back and det reset`_). A
sensor reset is seen by nobody in the corner turn. The frame in flight is cut
by the next start, or resolved as missing by the watchdog.

``run_start`` holds the planner at its next group boundary and waits until
no group is owed, so that no event of the old run can reach the per-group
bits of the new one. It then flips the run epoch, sets the frame number
to 0, clears both done queues, the valid history, the descriptors, the start
lists, the counts and, in a sweep, the per-group bits. After an sdram reset the planner no
longer knows the groups that the lanes hold, so you must also wait until the
lanes hold no group (see `Parameter banks in use`_). Both slices keep running, and their written frame ``W`` follows the new
numbers from the next frame marker on.

Rates and queue depths
----------------------

The lane decodes a group in 2,063 det cycles, 23.6 us at 87.5 MHz, so each
slice needs one group command every 23.6 us, 42,400 per second. A command is
eight words, 0.34 M words/s on a queue that the planner writes at up to 50 M
words/s. The planner needs about 11 ctrl cycles (0.22 us) to plan a group and
write its command. A command takes about 0.3 us through the queue. The slice
holds a command ahead of the one it executes, and its lane buffer and the
lane's input queue hold 1.9 and 0.5 groups, so the lane has at least one whole
group of work (23.6 us) in front of it while the next command arrives, 45
times the time the command needs. The planning is therefore not on the lane's
path, and the full-size run shows the lanes fed at 100% of their pace.

Events come at two per frame and at most two per group and slice, about
86,000 per second per slice. The planner takes one event every two ctrl
cycles (three for a group event), at least 16 M per second. The largest burst
is the ``LOST`` events of a det reset, one per sent-list entry (at most 8),
with one ``GROUP_SENT`` and one ``DROPPED`` beside them, so 32 entries cover
it.

The number of a frame takes one event through the event queue (one sdram
cycle and three ctrl cycles of synchronization), up to 2 ctrl cycles of
planning and one word through the number queue (three sdram cycles), about
0.2 us, and at most 1.5 us when 32 events wait ahead of the ``START`` at two
ctrl cycles each. The planner answers starts during its sweeps. A slice
takes 32 consecutive wells out of every 64 during an active line, at most
75 M wells/s, which is 37.5 M words/s, so at most 57 words arrive while the
intake waits. The pixel queue holds 512 words, and its other load, the wait for
a write burst while the port is busy with a read burst and a refresh, is the
44 words that the SDRAM chapter derives.

Protocol models
---------------

Two Murphi models in ``formal/`` check the protocol of the planner and the
slices. ``make model`` runs every line of ``formal/runs.txt`` with Rumur
(C compiled with ``-O2 -mcx16``, two threads, a limit of 300 s each) and
fails on an error, a time-out or a log without a state count. ``make -C
formal RUN=name`` runs one line. ``make -C formal counterexamples`` turns off
one rule at a time, as listed in ``formal/counterexamples.txt``, and requires
the named error.

Message model
~~~~~~~~~~~~~

``ring.m`` has the planner, slice A in full and slice B reduced, joined by
queues that hold every message for any number of steps. One frame stands for
one tile. A block is one tile and a lookahead tile, and the ring has three
tiles, the smallest ring in which two blocks are live and the writer can
still reach the older one. A trace has four frame numbers per run, three
blocks and two groups per lane.

===================  ========================================================
Part                 Modelled as
===================  ========================================================
sensor and split     starts, ends and aborts in any order, written to both
                     pixel queues (one token each) or to neither, a start
                     sequence number of 5 values
intake               both slices: ``START`` event, wait for the number,
                     ``COMMIT`` or ``CUT``. Slice A sets W and writes the slot
                     when the number arrives and commits it at the end.
planner numbering    start lists of two entries, the watchdog running out at
                     any step (also while a start is on its way), resolution
                     in frame order, the epoch
planner blocks       release, abandon and free, the lane 0 scheduler with the
                     skipped-group mark, the owed, context and lost bits
slice A groups       command queue of one command, reads and the overwrite
                     check in one step, a lane buffer of one group, a sent
                     list of two entries, a write-back of two bursts
lane 0               takes a group, decodes it and writes it back
lane 1, slice B      lane 1 passes blocks in order, slice B has no groups
===================  ========================================================

The disturbances are a sensor reset, which flushes both pixel queues so that
one slice can lose a start that the other has taken, an sdram reset of both
slices and their queues while the planner keeps numbering, a det reset of the
lane with ``TORN`` and ``LOST`` events, and a run start in mid-run with frames
and events in flight. Each comes at most once per trace.

The model checks the following. A message that its receiver does not expect
in its state is an error too.

* Ownership: a live block only holds slots whose valid frames are still in
  them, at most two blocks are live, and a lane never gets a sample of an
  overwritten frame.
* Data: the context that a lane gets with the context-valid flag is a whole
  write-back of the current run, and its own latest one unless the restart
  flag is set. The restart flag equals the groups that the lane missed
  (skipped, dropped or lost) whenever a context is sent.
* Order: groups reach the lane in block and group order within a run, done
  events arrive in frame order, and a number is never given to different
  frames by the two slices. A write-back from before an sdram reset never
  matches a sent group, and one from after it always does.
* No empty-block skip leaves an open pulse behind, and every state can move
  on (deadlock).

The whole model does not finish within 300 s, so each run keeps one half of the protocol in full and two of the disturbances.
``FULL_INTAKE`` keeps the sensor, both intakes and the start matching, and
without it the planner numbers a frame and opens it in slice A at once.
``GROUP_PATH`` keeps the groups of lane 0, and without it both lanes pass
blocks together.

=================  ==============  ====================  ============  =====
Run                Half            Disturbances          States        Time
=================  ==============  ====================  ============  =====
ring-frames-run    intake          sensor, run start     18,188,585    136 s
ring-frames-sdram  intake          sensor, sdram         7,232,058     43 s
ring-groups-det    groups          sdram, det            16,464,083    100 s
ring-groups-run    groups          sdram, run start      15,236,112    103 s
port               port cycles     reset                 295           0 s
=================  ==============  ====================  ============  =====

The figures are from ``make model`` on commit b2d0029, each with two threads.
Commit b838a3f changed only a check of old-run groups that these runs cannot
reach, and ring-groups-run gave the same count on it.

Cycle model
~~~~~~~~~~~

``port.m`` is one slice port, cycle by cycle. It holds the ring slots, the
written frame W and a copy of it one cycle late, the frame marker at the head
of the write queue, the command register, the eight-word stage (two words in
the model), the executor's read slot, two groups and a context write-back of
two bursts. Pixel writes come before write-backs and write-backs before reads,
a presented command stays until it is accepted, a command is loaded only into
an empty command register, and a read is loaded from a slot filled at least a
cycle earlier. The second group has only its first frame valid, so its first
read is also its last. Each clock edge chooses freely whether the marker pops,
whether pixel data waits, whether the controller accepts the command and pulls
a stage word and whether the lane offers a write-back burst, and an sdram
reset may fall between any two edges. It checks that no read of an
overwritten slot is passed to the lane, that W is set before every write of
its frame, and that ``WRITTEN_BACK`` follows the last word that the stage
gives up.

Left out
~~~~~~~~

The models leave out frame contents, word counts and the length of a frame,
the watchdog's period, more than one disturbance of a kind per trace, a sensor
reset together with groups, a det reset together with a run start, slice B's
groups and lane 1's schedule, the parameter banks, the status queue and the
registers. Reads of a group are one step in the message model, so their
interleaving with writes is checked only in the cycle model. The lane takes a
group only after its last write-back has been taken, so a det reset loses at
most one started group. At four frame numbers only block 0 can be overwritten
in the main runs, so the restart flag after a drop is checked only by its
counterexample run, which has five.

Findings
~~~~~~~~

Each row is a rule that the models showed to be necessary. The switch names
the constant that turns it off, and the counterexample is the first trace
that Rumur finds without it on one thread. ``make -C formal counterexamples``
on commit b838a3f finds all 13. Proposed bench cases are marked as such.

.. list-table::
   :header-rows: 1
   :widths: 16 34 28 22

   * - Switch
     - Counterexample
     - Rule
     - Bench test
   * - ``GATE_CONTEXT``
     - Group 0 of block 1 was sent before the ``GROUP_DROPPED`` of its
       command in block 0 came back, so that event set the lost bit of the
       new command and block 2 sent group 0 with a restart flag that it did
       not need. In the model before the split the same rule kept a context
       read ahead of its write-back.
     - A group is not sent while its owed bit is set.
     - ``late-write-back``, ``write-back-span``
   * - ``CLEAN_EMPTY_SKIP``
     - A data block, an abandoned context-only pass, then an empty block
       skipped, left a pulse open for the whole stop.
     - An empty block is skipped only when the previous block was empty and
       the lane has no unvisited group.
     - ``stranded``
   * - ``MISS_ADVANCES_RING``
     - Four missing frames in a row released a third live block.
     - A missing frame abandons blocks as a numbered start does.
     - ``stranded``, ``stop``
   * - ``OVERWRITE_CHECK``
     - A group read a slot after slice A had started the next frame in it,
       and the lane got its samples.
     - A group with a frame read is dropped when ``W >= 96k + 256`` after its
       last read.
     - ``collision-0`` to ``collision-384``
   * - ``DROP_SETS_LOST``
     - Group 0 of block 1 was dropped by the overwrite check, and block 2
       sent it with its context valid and no restart flag. Found with five
       frame numbers.
     - ``GROUP_DROPPED`` sets the lost bit.
     - Proposed ``overrun-queued``: lane 0 stalls into an overrun on block k
       with two commands queued, so the slice drops them, and both groups
       must carry the restart flag in block k+1.
   * - ``LOST_IS_UNVISITED``
     - A group lost in a det reset during a context-only pass was left out
       when the next empty block was skipped, so its pulse stayed open.
     - A lost bit counts as an unvisited group.
     - Proposed ``lane-reset-stop``: a det reset during the context-only pass
       after the last data block before a stop. The next empty block must get
       a context-only pass and no pulse may stay open.
   * - ``SKIP_WAITS_OWED``
     - As above, but the ``LOST`` event was still in the event queue when
       the planner reached the empty block.
     - A skip is decided only when no group of the lane is owed.
     - Proposed ``lane-reset-release``: as ``lane-reset-stop``, with the det
       reset in the last 20 cycles before the empty block is released.
   * - ``EPOCH_CHECK``
     - Slice A cut frame 0 of the old run, and its ``CUT`` reached the
       planner after the run start, before any frame of the new run had a
       number.
     - Number words carry the run epoch, and done events of the other epoch
       are ignored.
     - Proposed ``run-start-in-flight``: ``run_start`` while slice A has a
       frame open. Its done event must change no frame of the new run.
   * - ``WRITE_BACK_COMPARES``
     - Lane 0 held a group across an sdram reset, and its write-back was
       matched with the next command sent after the reset.
     - The slice compares the first well index and block number of a
       write-back with the oldest sent entry.
     - Proposed ``reset-write-back``: an sdram reset while lane 0 holds
       group 0 with ``ctx0_ready`` low until group 0 of the next block has
       been sent. The old write-back must be ``UNMATCHED``.
   * - ``RUN_START_WAITS_ALL``
     - A ``WRITTEN_BACK`` of the old run reached the planner after the run
       start and set the context bit, so block 0 of the new run read the old
       context as valid.
     - A run start waits until no group is owed.
     - Proposed ``run-start-write-back``: ``run_start`` while lane 0 still
       holds the write-back of its last group. The first group of the new run
       must come without a valid context.
   * - ``RELEASE_CHECKS_LIMIT``
     - Frames numbered before an sdram reset stayed unresolved until the
       watchdog ran out. Block 0 was then released live after its limit had
       been numbered, next to blocks 1 and 2.
     - A block whose limit has been numbered is released abandoned.
     - Proposed ``start-burst`` (below), with port B held over more than 130
       short frames.
   * - ``SEQ=3``
     - With a sequence number of three values, slice B's start 0 reached
       the planner only after a run start, so its entry in slice A's list was
       stale, and it matched slice A's start 3. One number then named two
       frames.
     - The sequence number is 10 bits (see `Frame numbering`_).
     - Proposed ``start-burst``: 300 starts with aborts while port B is held,
       then a sensor reset. No number may be committed by both slices for
       different frames.
   * - ``port``: ``WRITE_WITH_POP``, ``VIEW_LATE``, ``BACK_TO_BACK``
     - The frame marker popped with its frame's first write, the read of
       that slot was loaded on the same edge and accepted on the next, and the
       check used W one cycle late, so the read was passed.
     - W is set ahead of the first write of its frame. The present W, or
       loading only into an empty command register, closes the hazard as
       well, so all three are turned off together.
     - ``collision-0`` to ``collision-384``

Three rules of the model before the split no longer exist. The writer never
waits, so no slot of a live block is protected and the check that a live
block's slot is never overwritten is gone from ``port.m``. The barrier and
the block state with its late copy became the frame marker and W. The
scheduler's own copy of the block state became the slice's own W.

The run start is taken only while the lane holds no group, as `Parameter
banks in use`_ asks you to. Without that, a write-back held across an sdram
reset and a run start can carry the same block number as a group of the new
run and match it.

Testbench
---------

``tb/cornerturn/run.sh`` builds ``ct_tb`` with Verilator and runs every test
at ``COLS = 64`` and ``ROWS = 2`` (four groups per lane). ``TEST=name`` runs
one test, ``SEED`` sets the random seed and ``CT_RTL_DIR`` points the build at
another ``rtl/`` folder (the default is the repository's own). The script
prints each test as it runs and ends with ``N passed, N failed``.

The bench runs the three clocks of the engine on periods that are not exact
ratios of each other, so the crossings see every phase:

=========  ==========  ====================================================
Clock      Period      Drives
=========  ==========  ====================================================
sensor     6.67 ns     the pixel port
sdram      7.5 ns      both SDRAM ports, both lanes, ``lanes_reset``
ctrl       20.01 ns    ``param_bank``, ``run_enable``, ``run_start``,
                       ``slices_reset``, the status and the register bus
=========  ==========  ====================================================

Frames are scheduled in time, one every 1.5 us (200 sdram cycles, about 75
ctrl cycles). The sender offers each word for one sensor cycle, because the
sensor cannot stall. A word that meets a low ``pix_ready`` is lost, and the
bench then expects its frame to be invalid. Each SDRAM port is an ideal
in-order model with random ``cmd_ready``, ``wr_ready`` gaps and read latency,
and the controller pulls write words as early as the port allows, so a word
taken from the stage before it was filled shows up as a wrong sample. Each
lane is a fake lane with random ``ready`` that checks every word against a
reference computed from the frames sent (invalid frames as 0 with their mask
bit clear), and writes each context back with every word incremented. A
group that arrives without a valid context is written back with a pattern
that carries its block number, so a write-back stored under another block's
entry shows up in the next read of that context. The lane checks that no
group reaches it while it still owes the write-back of the same group, for
write-backs of the current run since the last sdram reset. Its decoding flag
and bank reach ``lane_bank_busy`` through two ctrl flops.

A domain reset is sequenced as ``reset_ctrl`` does it. The bench raises the
hold of the far ends (``sdram_hold`` with ``slices_reset``, or
``sensor_hold``), waits for the matching ``*_far_open`` to fall (at most 64
ctrl cycles), asserts the reset for 32 ctrl cycles and drops the hold 16 ctrl
cycles after the release. An sdram reset does not reset the fake lanes, so a
lane keeps the part of a group that the reset cut. The bench therefore parks
both lanes between groups before an sdram reset, unless the test resets the
lanes afterwards.

At the end of each test the bench checks the following:

* Statuses come in block order with the right valid counts.
* Each restart flag is set exactly when its group was not decoded in the
  last block that the lane processed (skipped or dropped there), or was lost
  in a det reset. The first header of a group after an sdram reset or a run
  start is not judged, because the specification does not fix its restart
  flag.
* Register 0x000C reads 0 and neither SDRAM model reports a timing violation.

Every cycle the bench also checks that ``bank_busy[b]`` is high while a lane
decodes a group of bank ``b`` or owes its write-back (write-backs from before
an sdram reset or a run start excepted), in the cycle after ``param_bank``
was ``b``, and on both bits while the planner is in reset. It checks that
``pix_ready``, ``ctx0_ready`` and ``ctx1_ready`` are low and that no lane word
is offered while the sdram domain is in reset.

Tests
~~~~~

Results are for commit fedbbde of the engine, which predates the review of
the split (see the design review chapter), run with ``SEED=1``.

==================  ===================================================  ======
Test                Case                                                 Result
==================  ===================================================  ======
steady              416 frames, then the end-of-run stop (context-only   pass
                    pass, then skip)
missing             five missing frames, one abort in mid-frame, one     pass
                    abort after the start
stop                a stop of 450 frame periods in mid-run               pass
overrun             lane 0 stalls for 180 periods, port A held over      fail
                    frame starts 340 to 359. Requires a group of lane 0
                    dropped by the overwrite check
collision-0 ...     lane 0 released 0 to 384 sdram periods (step 16)     fail
collision-384       before the start of frame 256, which abandons its
                    block
late-write-back     lane 1 holds its write-backs over a release          pass
stranded            context-only pass abandoned, sensor back after an    pass
                    empty block
write-back-span     lane 0 writes back one group between frames 100 and  pass
                    420, so the groups it owes span blocks 0 and 1 when
                    block 2 starts
flushed             frames 120 and 200 end after 40 words with no end    pass
                    or abort word, the first followed by a frame start
                    on time and the second by a gap of four periods.
                    Requires two cut frames and blocks 0 to 2 flagged
lane-reset          both lanes reset for 60 cycles while they owe        pass
                    write-backs of block 1 and hold part of a group,
                    then again with lane 0 stalled between groups.
                    Requires no unmatched write-back, register 0x000D
                    equal to the groups the lanes lost and bank 1 idle
                    at the end
bank                ``param_bank`` switched to 1 150 cycles into frame   pass
                    224, after the release of block 1 and before a lane
                    has any of its groups, lanes always ready
reset               sdram reset 30 cycles into slot 150 with the sensor  fail
                    paused and the lanes between groups, a stray word
                    offered from the assertion of the reset until it is
                    taken. Requires frame 152 next at slot 152, exactly
                    one word dropped outside a frame, and every
                    write-back owed at the reset unmatched
run-start           a second run after ``run_start``, next frame number  pass
                    0 after it and 2 in slot 1 of the new run
numbers             sdram reset at slot 149 and det reset at slot 170    fail
                    with the sensor running. Lane 0 decodes a group of
                    bank 0 across the sdram reset after ``param_bank``
                    went to 1. Requires the next frame number to follow
                    the sensor's cadence before, between and after the
                    resets, and bank 0 busy until the det reset takes
                    the group away and idle after it
start-lost          port A held from slot 37.5 to 60, sensor reset at    fail
                    slot 58.4, so slice A loses starts that slice B has
                    numbered. Frames 36 to 59 may go either way.
                    Requires every later frame valid in both lanes
                    under its cadence number
race-N              sensor stopped after frame 9, then a start sent so   pass
                    that it reaches the planner N ctrl cycles from the
                    watchdog's declaration of the same frame (N from
                    -12 to 12, step 2). The bench learns the number
                    that the start got and checks the data of the block
                    under it
race-outcomes       the start won at some offsets and the watchdog at    pass
                    others
drop-late           lane 0 released 60 sdram periods after the start of  fail
                    frame 256, with commands of block 0 queued.
                    Requires a group of lane 0 dropped by the overwrite
                    check
event-burst         det reset 5 cycles before the start of frame 200     pass
                    while both lanes owe all four groups, so each slice
                    sends four ``LOST`` events beside a ``START``.
                    Requires register 0x000D equal to the groups the
                    lanes lost and no unmatched write-back
run-start-busy      ``run_start`` at slot 280.3 with the sensor          pass
                    running, port A held from slot 266 to 284 and both
                    lanes holding their write-backs. Requires the run
                    start to wait until the write-backs are let go,
                    frame numbers from 0 at the cadence and no
                    write-back of the old run after the run start
run-start-lag       ``run_start`` at slot 12.3 with port A held from     fail
                    slot 4 to 20, so slice A commits frames 4 to 12 of
                    the old run after the new run has given out those
                    numbers. Requires every frame of the new run from
                    its third on valid
==================  ===================================================  ======

The bench is then built a second time with ``sdram_ctrl`` and the
timing-checked model ``sdram_model`` behind each port (``CT_REAL_SDRAM``, an
initialization wait of 300 cycles), and runs steady, missing, overrun, bank
and numbers again. Each test there also requires that neither model reports
a timing violation. ``SDRAM=real TEST=name`` runs one test in that build.
Port holds have no effect with the controller.

Timing tied to the sdram clock in the single-clock bench was restated as
follows. Frame slots are times, 1.5 us apart, as before. The collision
offsets are times before the start of frame 256, counted in 7.5 ns sdram
periods. The port hold of the overrun test was a 24-cycle pulse around each
of the frame starts 340 to 359. It is now one hold from 60 ns before the
first to 120 ns after the last, so slice B takes starts ahead of slice A as
the review of the split requires. The bank test allows 64 ctrl cycles, not 64
sdram cycles, between the last write-back of bank 0 and ``bank_busy[0]``
falling. In the reset test the numbers go on at the sensor's cadence instead
of restarting.

Results
~~~~~~~

On commit cb752a0, and in CI at 3d89020, the whole bench ends
``70 passed, 0 failed``: every case of this section passes, also those that
the result columns and the two sections below give as failing. Those record
what each case showed on the earlier engines fedbbde and cb957ed, before the
review and model rules, the mean frame period and the reset and
``run-start-busy`` changes were made. With ``lost-hold`` added (see
`Lost groups`_), the bench ends ``71 passed, 0 failed`` on commit a1a64f5 in
4 min 4 s, both builds included.

Failures on fedbbde
~~~~~~~~~~~~~~~~~~~

The run ends with ``29 passed, 34 failed`` (57 tests on the ideal ports, five
on the controller and the port check). The failures are the following:

* ``ct_engine`` has no ``lane_bank_busy`` port. ``run.sh`` counts that as a
  failure and builds the bench without the connection, and ``numbers``
  fails in both builds because bank 0 falls while lane 0 decodes a group of
  it after the sdram reset.
* ``overrun`` (in both builds), ``drop-late`` and all 25 collision offsets
  find groups of lane 0 without the restart flag in the block after the
  slice dropped them (groups 1 to 3 of block 1 in ``drop-late``). The
  specification sets the lost bit on ``GROUP_DROPPED``.
* ``overrun`` and ``start-lost`` get frames numbered twice: in ``overrun``
  frames 340 to 356 are invalid in block 3, and in ``start-lost`` frame 60
  arrives as frame 61. With the port held over 4 frame starts instead of 20,
  ``overrun`` loses no frame, so the cause is the depth of the start lists.
* ``run-start-lag`` finds frames 2 and 3 of the new run invalid with all
  their words taken, as when a ``COMMIT`` of the old run resolves a frame of
  the new one.
* ``reset`` finds the pixel port taking a word while the sdram domain is in
  reset, against the rule that no port accepts a transfer while the logic
  behind it is in reset. The word is counted as dropped outside a frame after
  the reset, so it is held on the sensor side of the pixel queue, where the
  write slice of ``async_fifo`` gives a ready from a flop.

Planted faults
~~~~~~~~~~~~~~

Every check of the new tests was seen to fail, either on fedbbde itself (the
failures above) or on a copy of fedbbde with one of these faults:

=========================================  ====================================
Fault                                      Failing test and check
=========================================  ====================================
slice never drops a group (overwrite       ``drop-late`` and all 25 collision
check removed)                             offsets, samples of frame 256 in
                                           place of frame 0
``LOST`` sent as ``TORN``                  ``event-burst`` and ``lane-reset``,
                                           lost count and restart flags
frame number cleared by ``slices_reset``   ``numbers`` and ``reset``, next
                                           frame number 2 at slot 152
``DROPPED`` sent with a count of 0         ``reset``, 0 words dropped
``sdram_far_open`` tied high               ``reset``, far ends still open
``sensor_far_open`` tied high              ``start-lost``, far ends still open
``bank_busy`` cleared in planner reset     ``steady``, bank idle in reset
register 0x000A read as 0                  ``run-start-busy``, unmatched count
``ctx0_ready`` forced high in reset        ``reset``, port open in reset
race aimed 40 ctrl cycles early            ``race-outcomes``, the start won at
(``+race_bias=-40``)                       all 13 offsets
=========================================  ====================================

The checks carried over from the single-clock bench were seen to fail on the
faults listed for it before the split (the context gate, the empty-skip
condition, the taint and drain checks, the descriptor and group terms of
``bank_busy``, the lost bit in the restart flag). They were not planted again
in the split engine.

Cases from the protocol models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The protocol models proposed a case for each rule that they showed to be
necessary and that no earlier test covered (see `Findings`_). The cases were
written from the specification. Results are for commit cb957ed of the
engine, which predates the rules that the models added, run with the bench
of commit 46880ca and ``SEED=1``.

====================  ==================================================  ======
Test                  Case                                                Result
====================  ==================================================  ======
overrun-queued        lane 0 stops at word 300 of group 0 of block 1,     pass
                      with group 1 in the lane buffer and the commands
                      of groups 2 and 3 waiting, and is let go 60 sdram
                      periods after the start of frame 352. Requires
                      exactly two groups of block 1 missed by lane 0,
                      register 0x0009 at 2 for lane 0, and both groups
                      sent with the restart flag in block 2
lane-reset-stop       416 frames, then a det reset while lane 0 decodes   fail
                      a group of the context-only pass of block 5, lanes
                      ready 50% of cycles. Requires block 6 as a
                      context-only pass on each lane that lost a group
                      and a skip on the other, every lost group sent in
                      block 6, block 7 skipped on both lanes and
                      register 0x000D equal to the groups lost
lane-reset-release    as lane-reset-stop, with both lanes held in their   fail
                      groups until the det reset. The reset is aimed 4
                      ctrl cycles before the declaration of frame 703,
                      timed from those of frames 690 and 701 on register
                      0x0001. Also requires block 6 released 1 to 20
                      ctrl cycles after the reset, read on register
                      0x0002
run-start-in-flight   port A held from slot 6 and frame 11 aborted after  pass
                      20 words, then ``run_start`` with ``run_enable``
                      low. Port A is let go once the new run has
                      numbered frame 14, so the old ``COMMIT`` and
                      ``CUT`` events arrive after their numbers were
                      given out again. Requires every frame of the new
                      run valid
reset-write-back      sdram reset near slot 140 with both lanes between   fail
                      groups. Lane 0 holds the write-back of group 0 of
                      block 0 until it has taken all of group 0
                      of block 1. It requires one unmatched write-back
                      on lane 0 and group 0 of block 2 sent with the
                      context written back in block 1
run-start-write-back  ``run_start`` with ``run_enable`` low after frame   fail
                      239, while lane 0 holds the write-back of group 3
                      of block 1. Requires the run start still pending
                      20 frame periods later, and group 3 of the new
                      run's block 0 sent without a valid context
start-burst           port B held from frame 20, frames 20 to 23 sent,    fail
                      then 300 starts, each followed by an abort, one
                      per frame period, a sensor reset and port B let go
                      10 periods later. Frames resume at the cadence
                      under the number that the first one gets. Requires
                      block 0 released abandoned and every later frame
                      valid in both lanes
start-burst-fast      as start-burst, with the short frames 0.5 us apart  fail
====================  ==================================================  ======

The run of the whole bench on cb957ed ends with ``63 passed, 7 failed`` (65
tests on the ideal ports, five on the controller). ``reset`` fails as on
fedbbde, and the six other failures are the following:

* ``lane-reset-stop`` and ``lane-reset-release`` find block 6 skipped on
  lane 0, although group 0 of block 5 was lost in the det reset. The planner
  does not count a lost bit as an unvisited group. Block 5 keeps its lost
  group outstanding and is abandoned only at frame 736, so its status then
  follows that of block 6. In ``lane-reset-release`` the reset came 96 ns
  (about 5 ctrl cycles) before the release.
* ``reset-write-back`` finds the pixel port taking a word while the sdram
  domain is in reset, as ``reset`` does, in the run of the whole bench. Run
  alone (``TEST=reset-write-back``) it passes, because the slice of cb957ed
  already compares the block number of a write-back.
* ``run-start-write-back`` finds the run start done 120 ns after the pulse
  while lane 0 owes its write-back. The context check passes on cb957ed,
  because its planner finds the late ``WRITTEN_BACK`` with the owed bit
  clear and leaves the context bit alone.
* ``start-burst`` and ``start-burst-fast`` find every frame after the burst
  resolved as missing. After the burst register 0x0003 holds a period of 13
  ctrl cycles instead of 74 (10 in ``start-burst-fast``), and the next frame
  number is 811 instead of 324 (459). The planner keeps 32 done reports per slice,
  and slice A runs up to 300 reports ahead of slice B. The planner then
  holds the events of slice A until the watchdog declares the waiting
  frames missing, and numbers the held starts back to back, which teaches
  the short period. The watchdog then declares each frame before it is
  committed, and it never learns the period again, because a missing frame
  lies between every two new starts.

``start-burst-fast`` is kept as a failing case because it shows a weakness
of the specification itself. The period is learned from any two new starts
with no missing frame between them, so starts of short frames 0.5 us apart
teach a period of about 25 ctrl cycles. The watchdog then declares every
normal frame missing 0.75 us after its start, before it can be committed,
and for the same reason as above never recovers. A copy of cb957ed with 512
done reports per slice learned 24 ctrl cycles from this burst (and released
no block afterwards, for a reason not traced). The requirement that calling
resumes within ten frames of a good clock is then missed.

Each new check was seen to fail, on cb957ed itself (the failures above), on
fedbbde, or on a copy of cb957ed with one of these faults:

=========================================  ====================================
Fault                                      Failing test and check
=========================================  ====================================
lost bit not set on ``GROUP_DROPPED``      ``overrun-queued``, groups 2 and 3
                                           of block 2 without restart flag
block number left out of the write-back    ``reset-write-back``, group 0 of
compare                                    block 2 with the context written
                                           back for block 0
``WRITTEN_BACK`` writes the bits of a      ``run-start-write-back``, group 3
group that is not owed                     of the new run with a valid context
none, on fedbbde (no run epoch)            ``run-start-in-flight``, block 0 of
                                           the new run with only frames 6 to 8
                                           valid
an empty block never skipped               ``lane-reset-stop``, block 6 a
                                           context-only pass on lane 1 and
                                           block 7 not skipped
none, reset aimed 40 ctrl cycles early     ``lane-reset-release``, block 6
(``+release_bias=-40``)                    released 46 ctrl cycles after the
                                           reset
=========================================  ====================================

Two checks of ``start-burst`` have not been seen to fail. cb957ed already
releases a block abandoned when its limit has been numbered, and with that
rule removed in a copy ``start-burst`` still finds block 0 abandoned,
because the watchdog releases block 0 during the burst, before frame 256 is
numbered. The sequence-number check could not be separated from the
failures above on any engine at hand. ``lane-reset-release`` fails on
cb957ed for the missing lost-bit rule as well, so its failure does not show
that it catches a skip decided while a group is owed.

What the bench does not cover: a lane that holds part of a group across an
sdram reset without a det reset afterwards (the specification does not say
what the lane does with it), a full sent list of eight entries (at 64 x 2 a
lane owes at most four groups), and the register bus beyond the registers
named above.

Lost groups
~~~~~~~~~~~

``lost-hold`` holds the write-backs of both lanes from frame 200 until each
lane owes all four groups of block 1, and resets the lanes at frame 280, so
every group of block 1 is lost after both lanes have passed it. It requires
block 1 to keep its descriptor (register 0x0000 bit 1) at every slot from 290
to 351, its status to arrive after the start of frame 352 and less than a
frame period later with the overrun bit and no skipped group, register 0x0008
at 1, and every lost group sent with the restart flag in block 2.
``lane-reset`` and ``event-burst`` check the status of each block that lost a
group in the same way. On a copy of the planner in which ``LOST`` takes the
group off its block's count like the other final events, the bench of commit
dfbec4d ends ``70 passed, 0 failed``, and that of commit a1a64f5 ends
``68 passed, 3 failed``. In all three cases the block's status arrives without
the overrun bit, 107 us (``lost-hold``), 135 us (``lane-reset``) and 83 us
(``event-burst``) before its limit frame starts. Each other check of
``lost-hold`` was seen to fail on one of these planted faults: the abandon
made one frame late, the skipped counts of a new descriptor set to all ones,
no lost bit on ``LOST``, no abandon when a start is numbered, the det reset
left out, and the write-backs held from frame 100.

``lost-write-back`` lets lane 0 lose the write-back of its oldest owed group
after frame 230, so its next write-back matches no sent group after others
have matched. The bench follows the ``LOST`` events of the slice and takes
those groups as lost by the lane, with their write-backs as stale. It
requires register 0x000A to count exactly those write-backs, 0x000D the
lost groups, the blocks of the lost groups abandoned as in ``lost-hold``,
and every later block decoded by lane 0 with no group skipped. On the slice
of commit a48be86, which keeps the entry at the head of its list, lane 0
takes 8 groups against lane 1's 23, blocks 2 to 4 are abandoned with all
four groups of lane 0 skipped, and five checks fail.

Frame period cases
~~~~~~~~~~~~~~~~~~

The period cases send frames 0 to 159 at the bench's period of 74.96 ctrl
cycles, so that a full window is learned, and then 250 starts at a new
period. The first of them, S1, follows S0 (frame 159) by one new period. In
the cases with a sensor reset, the reset comes one old period after S0 and
S1 arrives at slot 165 of the old cadence. Every frame is sent under the
number that `Frames around a change`_ gives it, so a frame that the planner
numbers otherwise fails the lane and status checks.

Two thirds of a new period after each of the first starts, the bench reads
the next frame number (register 0x0001) and the relearn count (0x000E). The
count must rise at the start named in the table and at no other. There the
period (0x0003) must be within two cycles of the new one. After S150 the
sensor skips three starts, and the next start must take its number at the
new cadence. When the last start has been numbered, the frames declared
missing (0x0005) must be exactly the count in the table, the relearn count
must have risen once, and the period must lie between 1.5 cycles below and
0.5 cycles above the new one. A block must carry the fault bit exactly when
one of its frame numbers was not sent.

``period-floor-below`` instead starts and aborts five frames 30 cycles apart
after S0, below the ``COLS * ROWS / 4 = 32`` cycles at which an interval
takes part in a relearn, and then goes on at the old cadence from slot 162.
The cut frames keep numbers ``n + 1`` to ``n + 5``, nothing may be
relearned, and the period must stay that of the old cadence. Five starts are
sent because two intervals of about 30 cycles agree only within one cycle,
and with four pairs a planner without the floor relearns 30 cycles and
fails the case.

====================  ============  ==========================================  =======
Test                  New period    Frame numbers                               Missing
====================  ============  ==========================================  =======
period-raise          1.6 times,    S1 ``n + 2``, S2 ``n + 4`` relearned,       5
                      119.94        S3 ``n + 5``
period-lower          0.7 times,    S1 ``n + 1``, S2 ``n + 2`` relearned,       3
                      52.47         S3 ``n + 3``
period-raise-reset    1.6 times,    S1 ``n + 6``, S2 ``n + 8``,                 10
                      sensor        S3 ``n + 10`` relearned, S4 ``n + 11``
                      reset
period-lower-reset    0.7 times,    S1 ``n + 6``, S2 ``n + 7``,                 8
                      sensor        S3 ``n + 8`` relearned, S4 ``n + 9``
                      reset
period-range-high     1.91 times,   as period-raise                             5
                      143.18
period-range-low      0.75 times,   as period-lower                             3
                      56.22
period-accepted-high  1.40 times,   as period-lower                             3
                      104.95
period-accepted-low   0.755 times,  as period-lower                             3
                      56.60
period-floor-above    0.47 times,   as period-lower, lanes always ready         3
                      35.23
period-floor-below    old period    five cut frames ``n + 1`` to ``n + 5``,     3
                                    S1 ``n + 6``, no relearn
====================  ============  ==========================================  =======

The table gives each new period as a ratio and in ctrl cycles. The missing
counts include the three skipped starts. ``period-accepted-low`` and
``period-accepted-high`` run at exactly the ends of the range that the
specification accepts (Frame period), 0.755 and 1.40 times the bench's
period. A raise by less than 1.5 costs no number, so the high end is
numbered as ``period-lower``. ``period-range-low`` and ``period-range-high``
run 0.75 and 1.91 times, the range accepted before release 1.2, and show
that the planner still learns periods outside the accepted range. The
planner holds no constant for the range, because it learns any period from
the floor up to 2^24 - 1 cycles. The lanes and SDRAM ports of every range
case run at the bench's rates, so these cases check the numbering, the
missing frames and the relearn, and not the lane rate at those periods.

On the planner of commit 8c5e098 every period case passes, and the whole
bench ends ``79 passed, 0 failed`` in 4 min 39 s on one core (commit
051e101, ``SEED=1``).
Each relearn comes at the start that the table names, with a period of
119, 52, 119, 53, 143, 56 and 35 cycles in the order of the table, and the
period at the end is the whole cycles of the one sent. The eight period
cases pass with ``SEED`` 2, 3 and 4 as well.

``period-accepted-high`` and ``period-accepted-low`` were added in commit
95f1973. With them the whole bench ends ``84 passed, 0 failed`` in 5 min
23 s on one core, builds included (``SEED=1``). The two cases relearn 105
and 57 cycles at S2, number S1 to S3 as the table gives them, declare 3
frames missing, and end with a period of 104 and 56 cycles. Both pass with
``SEED`` 2, 3 and 4 as well (commit 71db945), where they relearn 104 and 56
cycles.

On the engine of release 1.0 (``CT_RTL_DIR`` at the ``rtl/`` folder of
commit 9ddb44b, bench of commit 80aa571) the bench ends ``72 passed,
7 failed``. Every period case fails but ``period-floor-below``, because that
engine never relearns. In ``period-raise`` it numbers S3 as ``n + 6``,
declares a frame missing in every interval at the new period (250 in all)
and ends with a period of 76 cycles, as the known issue of a period that
grows past 1.5 times describes. ``period-raise-reset`` and
``period-range-high`` fail in the same way. The drop to 0.7 and 0.75 times
is numbered as the table gives it and the period follows within 64
intervals, but nothing is counted as relearned and the period at the
relearn start is still 74 cycles. ``period-floor-above`` ends with the
period at 74 cycles and one frame declared missing instead of three.
The bench of commit 95f1973 with the same engine fails both accepted-range
cases (``0 passed, 2 failed``). Their frames are numbered and declared
missing as the table gives them, but nothing is counted as relearned and the
period at S2 is 75 cycles (1.40 times) and 74 cycles (0.755 times). The
numbering and missing-frame checks that these cases share with
``period-raise`` were seen to fail there, and not in these two cases.

Two checks were seen to fail only on planted faults, each in a copy of the
planner of commit 8c5e098:

=========================================  ====================================
Fault                                      Failing test and check
=========================================  ====================================
relearn floor left out                     ``period-floor-below`` with
                                           ``SEED`` 1 to 4, the first frame
                                           after the cut frames numbered
                                           ``n + 7``, and its lane masks
status fault bit set when the valid count  ``period-raise``, fault bit of the
differs from 127 instead of 128            full block 0
=========================================  ====================================

What the period cases do not cover: the upper limit of a relearned period,
which the release cases of `Lost starts and the period limit`_ run, whole
frames below the relearn floor, because a trial at 29 cycles (0.39 times) on
the engine of release 1.0 lost words at the pixel port from its 86th frame
on, and a change whose first interval lies within 1/16 of the stop before
it.

First deadline cases
~~~~~~~~~~~~~~~~~~~~

The first-deadline cases send frames 0 and 1 at 0.675 times the bench's
period (50.6 ctrl cycles, as 1.35 ms is of the nominal 2 ms), leave out one
or two slots, and then send frames up to 330 at the same cadence. The period
is then learned from one interval, in the cycle in which frame 1 resolves.
At the bench's frame that is about 1.1 us after the start of frame 1, about
one period, as after the sensor's readout of 1.32 ms at full size. From the
start of frame 1 the bench polls registers 0x0001, 0x0004 and 0x0005, and it
requires the following.

* Frame 1 resolves more than half a period after its start, or the case
  does not reach the first deadline.
* The ``k``-th frame of the gap is declared missing ``(k + 1/2)P`` after
  frame 1 was numbered, within 8 ctrl cycles, with ``P`` from register
  0x0003.
* The frame after the gap takes its cadence number.
* The valid history, read after frame 40, holds from the most recent frame
  back a run of valid frames, the gap, frames 1 and 0, and nothing older.
* Register 0x0005 has risen by the gap once the last frame has its number,
  and the period at the end lies between 1.5 cycles below and 0.5 cycles
  above the one sent.

Every frame is sent under its cadence number, so a frame numbered otherwise
also fails the lane and status checks.

===============  ============================================================
Test             Slots left out
===============  ============================================================
first-gap        frame 2
first-gap-two    frames 2 and 3
first-gap-reset  frame 2, with a sensor reset from the moment both slices
                 have taken the end of frame 1. It ends 0.25 us before
                 frame 3 is due.
===============  ============================================================

On commit a48be86 (``SEED=1``) the three cases fail. The first deadline
falls 1.5 periods after frame 1 resolves, about 2.5 periods after its start.
In ``first-gap`` and ``first-gap-reset`` no frame is declared missing before
frame 3 arrives, frame 3 is numbered 2 and the valid history shows no gap.
In ``first-gap-two`` frame 2 is declared missing 2.4 periods after frame 1
was numbered, frame 4 is numbered 3, and one frame is counted missing
instead of two. On a copy of that planner whose first load subtracts the
cycles since the last new start, as every later load does, the whole bench
ends ``87 passed, 0 failed``. With the engine of commit 8b268fe, whose
planner makes that change, the bench with ``lost-write-back`` ends ``88
passed, 0 failed``. Frame 2 is then declared missing 80 ctrl cycles after
frame 1 was numbered, against 76.5 expected from the learned 51 cycles, and
in ``first-gap-two`` frame 3 after 130 cycles against 127.5.

Lost starts and the period limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lost-start cases send frames 0 to 159 at the bench's period and then
leave starts out, so that every interval lies on a whole multiple of the
period. A frame that is sent keeps the number of its slot. Two thirds of a
period after each start up to the first one past the losses, the bench reads
the next frame number, the relearn count and the period. The number must be
the slot's, the count must not move and the period must lie between 1.5
cycles below and 0.5 cycles above the one sent. 250 slots later the frames
declared missing must equal the starts left out, and a block must carry the
fault bit exactly when one of its frames was not sent.

=====================  ====================================  ===============
Test                   Starts left out                       Intervals
=====================  ====================================  ===============
period-lost-twice      slots 160 and 162                     2 and 2 periods
period-lost-pairs      slots 160, 161, 163 and 164           3 and 3 periods
period-lost-alternate  every other slot from 160 to 222      32 of 2 periods
=====================  ====================================  ===============

The limit cases send two intervals of the same length after frame 159 (S0).
``period-limit`` aims 24 ctrl cycles inside the limit of ``2^24 - 2`` cycles
and ``period-limit-over`` 8 cycles past the end of the count. The bench
steps away from that aim until the interval lies more than ``floor(p/16)``
plus 3 cycles from every whole multiple of every period ``p`` that it can
have learned (``32 T`` within 3, in 1/32 cycles), so that the count limit
alone decides. S1 and S2 are sent under the number read back from register
0x0001. One old period after each start, after the verdict of 38 cycles on
an interval of 2^17 periods, the bench reads registers 0x0005, 0x000E and
0x0003.

* Each start must follow the previous one by the frames declared missing
  between them plus one.
* Each interval must add ``floor(32 i / p - 1/2)``, or one fewer, to
  register 0x0005 over those ``p`` and ``i`` within 3 cycles, and the two
  intervals may differ by at most two.
* ``period-limit`` must count no relearn at S1 and one at S2, with the
  period within two cycles of the interval sent, and then declare no frame
  missing for ten old periods.
* ``period-limit-over`` must count no relearn, keep the period and declare 8
  to 10 frames missing in the ten old periods after S2.

Both cases take 0.67 s of simulated time and about 7.5 minutes each on one
core, so they run in the release set only, as suites ``cornerturn_limit``
and ``cornerturn_limit_over``, and ``TEST=all`` leaves them out. The bench
stops a test after 4 ms of simulated time, and these two after 1 s.
``run.sh`` allows them an hour each instead of 30 minutes.

On commit d225ac4 with ``SEED=1``:

=====================  ===========  =========  ==============  ======  ========
Test                   Interval     Missing    Period at S2    Result  Time
                       (cycles)     per        (cycles)
                                    interval
=====================  ===========  =========  ==============  ======  ========
period-limit           16,777,190   223,788    16,777,189      pass    447 s
period-limit-over      16,777,265   223,789    74              pass    434 s
=====================  ===========  =========  ==============  ======  ========

The two intervals thus bracket the limit from 24 cycles inside it to 51
cycles past it. ``period-limit`` declared no frame missing in the ten old
periods after S2, and ``period-limit-over`` nine. A first version of the
bench read the counts a third of a period after each start, before the
verdict, and ``period-limit`` failed with no relearn seen at S2 although the
count had risen by the end of the test.

With the lost-start cases the whole bench ends ``82 passed, 0 failed`` in
4 min 35 s on one core, both builds included (commit d225ac4, ``SEED=1``).
The three lost-start cases pass with ``SEED`` 2, 3 and 4 as well.

On the planner of commit 2792c76, which relearns two intervals of the same
multiple, the three lost-start cases fail (``0 passed, 3 failed``).
``period-lost-twice`` counts a relearn at slot 163 with a period of 149
cycles, ``period-lost-pairs`` one at slot 165 with 224 cycles, and
``period-lost-alternate`` goes on to number every later frame at the
doubled period. Each limit case was seen to fail on a fault planted in a
copy of the planner of commit 3404961:

=========================================  ====================================
Fault                                      Failing test and checks
=========================================  ====================================
the count limit left out, so a saturated   ``period-limit-over``, relearned at
count takes part                           S2 with a period of 16,777,215
                                           cycles, none missing after S2
the count limit 64 cycles early            ``period-limit``, no relearn at S2,
(``since_start[23:6]`` all ones)           period 74 cycles, 9 frames missing
                                           after S2
=========================================  ====================================

Ports
-----

``ct_engine`` holds the split, the planner, both slices and the eight
crossings between them. Parameters ``COLS`` (default 384) and ``ROWS``
(default 512) set the frame.

===========================  ======  =====  ========  ============================
Port                         Dir     Width  Domain    Function
===========================  ======  =====  ========  ============================
``pix_clk``, ``pix_rst_n``   in      1      sensor    sensor clock and reset
``pix_valid``, ``_ready``    in/out  1      sensor    pixel stream handshake
``pix_tag``, ``pix_data``    in      2, 32  sensor    ``pix_tag_e`` and payload
``clk``, ``arst_n``          in      1      sdram     sdram clock, domain reset before
                                                      its synchronizer, active low
``a_cmd_valid`` ...          \       \      sdram     SDRAM A controller port, as
``a_init_done``                                       in the SDRAM chapter
``b_*``                      \       \      sdram     SDRAM B controller port
``lane0_valid``, ``_ready``  out/in  1      sdram     lane 0 input handshake
``lane0_kind``, ``_data``    out     2, 32  sdram     ``lane_kind_e`` and word
``lane1_*``                  \       \      sdram     as lane 0, SDRAM B wells
``ctx0_valid``, ``_ready``   in/out  1      sdram     lane 0 context write-back
``ctx0_data``, ``_first``    in      32, 1  sdram     word, first of a group's 66
``ctx1_*``                   \       \      sdram     as ``ctx0``
``lanes_reset``              in      1      sdram     det domain in reset
``ctrl_clk``, ``ctrl_rst``   in      1      ctrl      ctrl clock, reset active high
``slices_reset``             in      1      ctrl      sdram domain in reset
``param_bank``               in      1      ctrl      bank for newly released blocks
``bank_busy``                out     2      ctrl      parameter banks in use
``lane_bank_busy``           in      2      ctrl      banks held by the lanes' groups
``run_enable``               in      1      ctrl      accept frames, run the watchdog
``run_start``                in      1      ctrl      one-cycle pulse
``status_valid`` ...         \       \      ctrl      block status, as before
``lb_req`` ... ``lb_rdata``  \       \      ctrl      local register bus
``sensor_hold``              in      1      sdram     far end of the sensor domain
                                                      closing, to the pixel queues
``sdram_hold``               in      1      any       far end of the sdram domain
                                                      closing, to the sensor and
                                                      ctrl ends
``sensor_far_open``          out     1      sdram     sdram ends of the pixel
                                                      queues open
``sdram_far_open``           out     1      any       sensor and ctrl ends of the
                                                      slices' queues open
===========================  ======  =====  ========  ============================

``run_enable`` reaches the slices through a synchronizer. Each slice releases itself
and its queue ends from a ``reset_sync`` of its own, because the domain's
released reset cannot reach both slices from one place in an sdram cycle. ``ct_slice`` and
``ct_planner`` have the queue ends of the table in `Structure`_ as their
ports, and ``ct_split`` has the pixel stream and two queue write ports.

Block status
~~~~~~~~~~~~

One status of four words is sent per block, when both lanes have passed it
and it has been freed or abandoned. Status words wait in a queue of four
entries. When the queue is full the status is dropped and counted in word 3.

======  ======  ==============================================================
Word    Bits    Field
======  ======  ==============================================================
0       31:0    block number
1       7:0     number of valid frames of the 128
1       8       fault: at least one invalid frame
1       9       overrun: the block was abandoned
1       10      skipped by both lanes as empty
1       11      context-only pass on at least one lane
1       12      parameter bank
1       14:13   pass of lane 0: 0 data, 1 context only, 2 skip
1       31:16   groups of lane 0 skipped (bits 13:0 used)
2       13:0    groups of lane 1 skipped
2       15:14   pass of lane 1
2       31:16   frames cut short since the previous status
3       15:0    pixel words dropped since the previous status
3       31:16   status words dropped since power-up or run start
======  ======  ==============================================================

Registers
~~~~~~~~~

``lb_addr`` is a register number. Every register is read only and a write
is acknowledged and ignored.

=======  =================================================================
Address  Contents
=======  =================================================================
0x0000   bit 0, 1 descriptor in use, bit 2 a frame numbered and not
         resolved, bit 3 period
         learned, bit 4 sweeping, bit 5 run start pending, bit 6 slices
         in reset, bit 7 reopen flag of the period relearning
0x0001   next frame number
0x0002   next block to release
0x0003   learned frame period, ctrl cycles
0x0004   frames committed
0x0005   frames resolved as missing by the watchdog
0x0006   frames that a slice reported cut short, each counted once
0x0007   pixel words dropped outside a frame by the split or a slice
0x0008   blocks abandoned
0x0009   groups dropped on overrun, lane 1 in bits 31:16
0x000A   write-backs that matched no sent group, lane 1 in bits 31:16
0x000B   torn write-backs, lane 1 in bits 31:16
0x000C   descriptor collisions in bits 15:0, status drops in bits 31:16
0x000D   groups lost in a det reset, lane 1 in bits 31:16
0x000E   period relearns since power-up, bits 15:0
0x0010   valid history, 8 words, one bit per resolved frame by age. The
         most recent frame is in bit 31 of 0x0017, each older one a bit
         lower, and the oldest in bit 0 of 0x0010.
=======  =================================================================
