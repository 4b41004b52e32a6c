Corner turn
===========

The corner-turn engine ``ct_engine`` runs in the sdram domain (133.33 MHz).
It writes each conditioned frame into a ring of frame tiles held in SDRAM A
and SDRAM B, and reads every group of 16 wells back over 128 consecutive
frames for the detector lanes. Lane 0 decodes the wells of SDRAM A and lane 1
those of SDRAM B. The sources are ``rtl/cornerturn/ct_engine.sv`` (intake,
frame watchdog, ring state, status and registers), ``ct_device.sv`` (one per
device: write queue, scheduler, port arbiter, lane buffer and output,
context write-back) and ``ct_fifo.sv``.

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

=====================  ===========  ===========  ======================
Quantity               Per device   Rows         Derivation
=====================  ===========  ===========  ======================
Tile columns           3,072        768 / bank   196,608 / 32 / 2
Ring                   256 frames   6,144 / bank 8 x 768
Groups                 6,144                     2 x 3,072
Context                393,216 w    192 / bank   98,304 wells x 4
=====================  ===========  ===========  ======================

For short test frames the same formulas hold with ``COLS * ROWS / 64`` device
tile columns and ``TILE_ROWS`` rounded up to a whole number of rows per bank.
``COLS`` must be a multiple of 64.

Write path
----------

The intake takes the pixel stream through a two-word ring, so ``pix_ready``
comes from a register, and numbers frames. A ``PIX_FRAME_START``
gives the frame the next frame number and opens it. Sample words go to the
device of their tile column (word ``i`` of the frame goes to device
``(i / 16) mod 2``). A ``PIX_FRAME_END`` after exactly ``COLS * ROWS / 2``
words commits the frame. Each device has a write queue of 512 words in one
EBR, which holds more than five lines of one device against the 44 words
that the SDRAM chapter derives. The queue carries markers between the data
words: frame start, commit and missing, each with its frame number.

The device side takes eight data words at a time as one write burst. When
the command of a pixel or write-back burst is loaded, its eight words are
copied into an eight-word stage, and the controller pulls them from there,
so ``wr_ready`` moves only the stage's read pointer. The copy runs a word per
cycle and the pulls start two cycles after the load at the earliest, so the
stage is always ahead. The bench checks this at every pull. Both
devices stop at every marker and pop it in the same cycle, so the ring state
sees each frame event once and in frame order, and after every write of the
frames before it has been issued. The ring manager pops a marker in the cycle
after both devices show it, and compares its frame with the release frame and
the overrun limits in the cycle before the pop. At most one marker is popped
every three cycles, so each compare reads settled ring state.

A frame is declared missing in three cases. Every missing frame gets a
missing marker, which clears its valid bit.

* The watchdog sees no frame start for 1.5 learned periods.
* The frame is cut short: ``PIX_FRAME_ABORT``, a frame start while a frame is
  open, an end after the wrong word count, or more words than a frame holds.
* The watchdog fires while the frame is still open.

When a frame is cut short the intake pads the burst in progress with zeros,
so a marker is always preceded by whole bursts. The writes of a cut frame land
in its own slot, which nothing reads because the slot is not valid.

Frame watchdog
~~~~~~~~~~~~~~

The period is the sdram-clock count between two consecutive accepted frame
starts with no missing frame between them. The watchdog counts down from 1.5
periods after each start and from one period after each missing frame. Until one period is learned the
watchdog is idle. When it runs out, the frame number that was due is declared
missing and advanced, so frame numbers keep the sensor's cadence through a
stop of any length. The watchdog and the intake run only while
``run_enable`` is high.

Blocks and release
------------------

Block ``k`` spans frames ``96k`` to ``96k + 127``, four frame tiles, of which
the last is the lookahead that block ``k + 1`` reads again. The engine keeps a
history of the last 256 resolved frames (one valid bit per ring slot) and
releases block ``k`` when frame ``96k + 127`` is committed or declared
missing. At release it takes a snapshot of the block: the valid mask of its
128 frames, the number of valid frames, the parameter bank (``param_bank``)
and whether the previous block was empty.

Block ``k`` must be freed before frame ``96k + 256``, 129 frame periods
(258 ms) after its release. Because a missing frame advances the ring just
as a written one does, block ``k`` is always abandoned or freed before block
``k + 2`` is released, and two descriptors are enough.

Each lane schedules its blocks in order and its groups in order. For every
group it reads the 8 context words (when the group's context-valid bit is
set) and then one burst of eight words for every valid frame (frame-major,
rows ``3k`` to ``3k + 3`` of the ring). Items that are not read are written
to the lane buffer as zeros. The lane buffer holds 2,048 words in four EBRs.
A group is started only when 1,096 words are free. Its eight header words
are written into the buffer first, ahead of the reads, and the whole group
is passed to the lane only after all of its reads have landed, so a lane
never gets part of a group. The header's fault bit is set for a context-only
pass and for a block with fewer than 128 valid frames.

A block is freed when both lanes have passed it and written back every group
they were sent. Freeing drops the claim on its first three tiles. The fourth
tile stays held by block ``k + 1`` once that is released. A block whose
groups were all sent is still abandoned when a write-back is late at the
writer's frame. Its status then shows the overrun bit with no skipped group,
and no sample of it was lost.

=======================  ====================================================
Pass                     Rule
=======================  ====================================================
data                     the block has at least one valid frame
context only             no valid frame, and the previous block had one or
                         left groups of this lane unvisited. Every group is
                         sent with an all-zero mask and samples of 0, so the
                         lane closes each open pulse as truncated.
skip                     no valid frame, the previous block was empty too,
                         and this lane has no unvisited group. Only the
                         status is sent.
=======================  ====================================================

The header of every group follows the lane input format. The fault bit is set
when any frame of the block is invalid, the restart bit when the group was not
visited in the last block that this lane processed (the skipped-group mark),
and the context-valid bit from the group's context-valid bit.

Ownership rules
---------------

=========================  ==================================================
Request meets              Outcome
=========================  ==================================================
writer and a live block    The writer never waits. At the frame-start or
on a slot                  missing marker of frame ``F`` every live block
                           with ``F >= 96k + 256`` is abandoned. The abandon
                           is visible one cycle after the marker is popped,
                           and the first write of the frame is accepted two
                           cycles after the pop at the earliest.
abandon and a group read   A read whose block is abandoned in the cycle
                           after its accept taints the group. A tainted
                           group, or a group whose block is abandoned when
                           its reads have landed, is dropped from the lane
                           buffer.
abandon and a lane         The lane leaves the block at the next group
                           boundary. Every group from the current one on is
                           skipped and marked, and the status counts them.
release and free           A block holds its tiles from release until both
                           lanes have written back every group they were
                           sent, or until it is abandoned.
context read and           Group ``g`` of a block is not started while any
write-back                 earlier write-back of ``g`` is owed, that is while
                           ``g`` is in the list of groups sent and not yet
                           written back or in the write-back queue. The
                           owed groups can belong to two blocks.
write-back and context     The bit of a group is cleared when the first burst
bit                        of its write-back is accepted and set when the
                           last word has been taken. A torn write-back
                           (``first`` before 66 words) is completed with
                           zeros and leaves the bit clear.
pixel write, write-back,   One command at a time. Pixel writes come first,
reads on one port          then context write-backs, then reads. A presented
                           command stays presented until it is accepted.
                           A command is loaded only into an empty command
                           register, and a read is taken from a slot that
                           the scheduler filled a cycle earlier.
det reset and sent groups  Every group sent to a lane and not written back
                           when ``lanes_reset`` rises is lost. It is marked,
                           its bank count is released, and its block is
                           abandoned when the writer reaches it.
=========================  ==================================================

The skipped-group mark of a lane is kept as the first group it did not visit
in its last processed block. Groups are always visited in order and an
abandon skips every group from its point on, so the marked groups are always
a suffix of the block. Groups lost in a det reset need not be a suffix, so
each device also keeps a lost bit per group. The restart flag of a header is
set when the group is at or past the skipped-group mark or its lost bit is
set, and the lost bit is cleared when the group is started again.

The engine learns of a det reset from ``lanes_reset``, a level that you
synchronize into the sdram domain from the det reset. While it is high, each
device does the following:

* It holds its lane output. The rest of a group that the lane had started
  is skipped in the buffer, because the lane keeps none of it.
* It accepts and drops every write-back word, and a write-back it had
  matched and started is completed with zeros as a torn one.
* A cycle later it drops from its sent list every entry except a committed
  group that the lane has not started. That group is delivered after the
  reset and written back as usual. The lost bit of each dropped group is set
  and its bank count is released, one entry per cycle.

A block with a lost group is never freed, so it is abandoned when the writer
reaches it, as on an overrun, and its status shows the overrun bit. Register
0x000D counts the lost groups. The input FIFO of the lane must stay closed
until ``lanes_reset`` has risen, so that no word of a partial group reaches
the lane after its reset.

The context-valid bits are held in one EBR per device, and the lost bits in
another. Both are cleared by a sweep of 6,144 cycles after the sdram reset
and after a run start. During the sweep the intake drops every pixel word
and the write-back ports are not ready. Each write-back port takes words through a two-word skid, so
``ctx0_ready`` and ``ctx1_ready`` come from registers.

Parameter banks in use
----------------------

The control unit may overwrite a detector parameter bank only while
``bank_busy`` shows it idle. Bit ``b`` is high while either of the following
holds:

* ``param_bank`` is ``b``, so the next block to be released will be tagged
  with it.
* A block tagged with bank ``b`` has been released and not yet finished by
  both lanes. A block is finished when its descriptor is retired and every
  group of it that was sent to a lane has been written back.

The second rule needs a count per bank of the groups sent and not yet written
back, kept in each device, because an abandoned block is retired as soon as
both lanes have passed it while the groups already sent are still decoded
with its bank. A torn write-back still counts as the end of its group.

``bank_busy`` is registered. A release and its tag are covered without a gap,
because the bank was ``param_bank`` in the cycle of the release. Both bits are
high while ``rst`` is asserted. A run start clears the counts along with the
sent lists, so you must issue it only when the lanes hold no group, as is the
case once the status of the last block has arrived.

A group lost in a det reset is taken off its bank count when the engine
drops it from the sent list. Its bank then stays busy only until its block
is abandoned.

Resets and run start
--------------------

The sdram reset clears the ring state, every descriptor, the frame number and
the context-valid bits. The intake discards words until a fresh frame start
after the sweep. A group that a lane had received before the reset and writes
back afterwards matches no sent group and is dropped and counted.

``run_start`` holds the schedulers at their next group boundary, waits until
both devices are idle (no group in flight, no header waiting, no write burst
in progress), and then clears the frame number, the ring state and the
context-valid bits as the reset does. Write-backs still outstanding are
dropped in the same way.

Protocol models
---------------

Two Murphi models in ``formal/`` were checked before the engine was written.
``make -C formal`` runs both with Rumur (``-O2 -mcx16``, two threads, a
limit of 300 s each). ``make -C formal counterexamples`` turns off, one at a
time, each rule that the models showed to be necessary and requires the
named error.

``ring.m`` is the message model. One frame stands for one tile, a block is
three tiles plus one lookahead tile and the ring has seven tiles, the
smallest ring in which two blocks are live and the writer can still reach
the older one. It has 11 frames (three blocks) and two groups per lane. The
sensor starts, ends and aborts frames, stops and restarts at most three times
per run (one abort per run), and the watchdog declares frames missing while it
is stopped. Frame markers pass through a write queue to the ring manager,
which abandons, releases and frees blocks. Lane 0 is modelled in full with
its scheduler, its context-valid bits and its skipped-group mark, and a
detector lane that takes groups and writes contexts back through channels of
depth one. Lane 1 is reduced to the blocks it has finished. One sdram reset
may come at any point, and a run start follows the last block. A message in
a state that does not expect it is an error. The model checks:

* A live block only holds slots whose valid frames are still in them
  (ownership), and a lane never gets samples of an overwritten frame (data).
* Groups reach a lane in block and group order, and the context a lane gets
  is its own latest write-back of that group, flagged valid exactly when one
  exists since the reset (order, data).
* The restart flag equals the skipped-group mark kept per group as a ghost.
* No empty-block skip leaves an open pulse behind.
* A write-back matches a sent group, at most two blocks are live, and every
  state can move on (deadlock).

It explores 23.1 million states in about 200 s.

``port.m`` is the cycle model of one device port. It holds the block's
state register and its one-cycle-late copy, the barrier, the command
register with its hold rule, the priority of pixel writes over write-backs
over reads, a context write-back of two bursts and the context-valid bit.
It also holds the read slot and the scheduler's own copy of the block state,
two cycles late, which decides whether a group is kept. The read taint
uses the block state of the accept cycle, because the engine reads its
abandon flag in the cycle after the accept (``VIEW_LATE`` false).
Each clock edge chooses the frame start, pixel data, controller ready and a
write-back burst freely, and a reset may fall between any two edges. It checks
that no read of an overwritten slot is counted good, that no slot of a live
block is overwritten, and that a context-valid bit is set only after a whole
write-back. It explores 285 states.

The models leave out the frame contents and word counts, the watchdog's
timing (a missing frame is any frame while the sensor is stopped), more than
three sensor stops or one abort per run, the lane buffer space, the status
stream, the register bus and ``run_start`` in mid-run. Lane 1 only finishes
blocks, so the two lanes' schedulers are never interleaved in detail.

Findings
~~~~~~~~

==========================  ===============================================  ======================
Counterexample              Rule added                                       Bench test
==========================  ===============================================  ======================
Group 0 of block 1 read     The context read of a group waits for the        ``late-write-back``
its context before the      previous block's write-back of that group
lane wrote back group 0     (``GATE_CONTEXT``).
of block 0.
A data block, an abandoned  An empty block is skipped only when the           ``stranded``
context-only pass, then an  previous block was empty and this lane has no
empty skip left a pulse     unvisited group (``CLEAN_EMPTY_SKIP``).
open for the whole stop.
Three blocks were live      A missing frame abandons blocks as a frame        ``stranded``, ``stop``
during a sensor stop.       start does (``MISS_ADVANCES_RING``).
A write in the cycle of     The first write of a frame follows the barrier    ``collision-*``
the barrier pop, with a     by at least one cycle, so the abandon may be
one-cycle-late view of      seen one cycle late (``WRITE_WITH_POP``). With
the abandon, let a read of  the taint's present view the model finds no
the new frame count as      error without the rule, so ``make -C formal
good.                       counterexamples`` sets ``VIEW_LATE`` as well.
==========================  ===============================================  ======================

The third finding was made after the engine was first simulated. The bench's
``stranded`` case overwrote a descriptor in use, and the invariant on live
blocks was then added to the model, which reproduced it.

Testbench
---------

``tb/cornerturn/run.sh`` builds ``ct_tb`` with Verilator and runs every
test at ``COLS = 64`` and ``ROWS = 2`` (four groups per lane) with a frame
period of 200 cycles. ``TEST=name`` runs one test and ``SEED`` sets the
random seed. Each SDRAM port is an ideal in-order model with random
``cmd_ready``, ``wr_ready`` gaps and read latency. Each lane is a fake lane
with random ``ready`` that checks every word against a reference computed
from the frames sent (invalid frames as 0 with their mask bit clear), and
writes each context back with every word incremented. At the end of each test
the bench checks that statuses come in block order with the right valid
counts, and that each restart flag is set exactly when the group was not
sent in the last block that the lane processed.

==================  ===================================================  ======
Test                Case                                                 Result
==================  ===================================================  ======
steady              416 frames, then the end-of-run stop (context-only   pass
                    pass, then skip)
missing             five missing frames, one abort in mid-frame, one     pass
                    abort after the start
stop                a stop of 450 frame periods in mid-run               pass
overrun             lane 0 stalls for 180 periods, port A held around    pass
                    frame starts 340 to 359
collision-0 ...     lane 0 released 0 to 384 cycles (step 16) before     pass
collision-384       the frame start that abandons its block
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
                    then again with lane 0 stalled between groups and
                    the next group fetched ahead. Requires no unmatched
                    write-back, lost groups on both lanes and bank 1
                    idle at the end
reset               sdram reset in mid-frame, pixel beat waiting as it   pass
                    ends
run-start           a second run after ``run_start``                     pass
bank                ``param_bank`` switched to 1 150 cycles into frame   pass
                    224, after the release of block 1 and before a lane
                    has any of its groups, lanes always ready
==================  ===================================================  ======

Every test also checks in every cycle that ``bank_busy[b]`` is high while a
fake lane holds a group of bank ``b`` (from header word 1 to the end of its
write-back) and in the cycle after ``param_bank`` was ``b``. The overrun test
switches ``param_bank`` from 1 to 0 during the stall, so a group of an
abandoned block is held past its descriptor. The bank test requires that
bank 0 stays high from the run start until both lanes have written back
their last group of block 1, falls within 64 cycles of it and stays low, that
bank 1 is low before the switch and high after it, and that headers and
statuses carry bank 0 for blocks 0 and 1 and bank 1 afterwards.

The bench is then built a second time with ``sdram_ctrl`` and the
timing-checked model ``sdram_model`` behind each port (``CT_REAL_SDRAM``,
an initialization wait of 300 cycles), and runs steady, missing, overrun and
bank again. Each test there also requires that neither model reports a
timing violation. ``SDRAM=real TEST=name`` runs one test in that build. The
port hold of the overrun test has no effect with the controller.

The run ends with ``41 passed, 0 failed``. Each check was seen to fail on a
planted fault: with the context gate removed ``late-write-back`` fails (a
group is sent before its write-back), with the empty-skip condition relaxed
``stranded`` fails (block 3 is skipped on lane 0). With the taint on late
reads removed the collision sweep still passes, because a read accepted after
the new frame's first write lands after the abandon is visible and the drain
check drops its group. With the drain check removed as well, 5 of the 25
collision offsets fail with samples of frame 256 in place of frame 0. With the descriptor term left out of ``bank_busy`` the
bank test fails (bank 0 idle two cycles after the switch), and with the
per-bank group counts left out the overrun test fails (bank 1 idle while
lane 0 holds a group of its abandoned block).

The three newer tests were seen to fail as follows. With the earlier context
gate, which compared the group only with the oldest owed entry and the
previous block's last group, ``write-back-span`` fails (lane 0 gets group 0
of block 2 before its write-back of block 1). Without ``lanes_reset``
handling, ``lane-reset`` fails at once on the rest of a group after the
reset. With the lost bit left out of the restart flag it fails on the
restart of groups 0 and 1 of block 2 on both lanes, and with the bank release
of a lost group left out it fails with bank 1 busy at the end. With a frame
start in an open frame taken as a new frame instead of a cut, ``flushed``
fails on the mask and samples of block 0. With the stage filled only every
other cycle, the check of every pull fails in ``steady`` from cycle 290 on.

With ``T_RCD`` of the controller set to 2 against the model's 3, the steady
test fails with 294 and 301 violations. The bench reads only register
0x000C, and the frames are far too short for the controller's bandwidth to
be measured.

Ports
-----

Parameters ``COLS`` (default 384) and ``ROWS`` (default 512) set the frame.
All ports are in the sdram domain.

==========================  =====  =====  ===================================
Port                        Dir    Width  Function
==========================  =====  =====  ===================================
``clk``                     in     1      sdram clock
``rst``                     in     1      sdram reset, active high
``pix_valid``, ``_ready``   in/out 1      pixel stream handshake
``pix_tag``                 in     2      ``pix_tag_e``
``pix_data``                in     32     two samples
``a_cmd_valid``             out    1      SDRAM A request
``a_cmd_ready``             in     1      request taken
``a_cmd_write``             out    1      1 for a write
``a_cmd_addr``              out    24     ``{bank, row, col}``
``a_wr_data``               out    32     write word, pulled by ``wr_ready``
``a_wr_ready``              in     1      write word taken
``a_rd_valid``, ``_data``   in     1, 32  read word
``a_init_done``             in     1      controller ready
``b_*``                     \      \      as SDRAM A
``lane0_valid``, ``_ready`` out/in 1      lane 0 input handshake
``lane0_kind``              out    2      ``lane_kind_e``
``lane0_data``              out    32     header, context or sample word
``lane1_*``                 \      \      as lane 0, SDRAM B wells
``ctx0_valid``, ``_ready``  in/out 1      lane 0 context write-back
``ctx0_data``               in     32     write-back word
``ctx0_first``              in     1      first word of a group's 66
``ctx1_*``                  \      \      as ``ctx0``
``param_bank``              in     1      bank for newly released blocks
``bank_busy``               out    2      parameter banks in use, see above
``run_enable``              in     1      accept frames, run the watchdog
``run_start``               in     1      one-cycle pulse, see above
``lanes_reset``             in     1      det domain in reset, on ``clk``
``status_valid``, ``_ready`` out/in 1     block status handshake
``status_data``             out    32     status word
``status_first``            out    1      word 0 (block number)
``status_last``             out    1      word 3
``lb_req`` ... ``lb_rdata`` \      \      local register bus
==========================  =====  =====  ===================================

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
3       31:16   status words dropped since the sdram reset
======  ======  ==============================================================

Registers
~~~~~~~~~

``lb_addr`` is a register number. Every register is read only and a write
is acknowledged and ignored.

=======  =================================================================
Address  Contents
=======  =================================================================
0x0000   bit 0, 1 descriptor in use, bit 2 frame open, bit 3 period
         learned, bit 4 sweeping, bit 5 run start pending
0x0001   next frame number
0x0002   next block to release
0x0003   learned frame period, sdram cycles
0x0004   frames committed
0x0005   frames declared missing by the watchdog
0x0006   frames cut short
0x0007   pixel words dropped outside a frame
0x0008   blocks abandoned
0x0009   groups dropped on overrun, lane 1 in bits 31:16
0x000A   write-backs that matched no sent group, lane 1 in bits 31:16
0x000B   torn write-backs, lane 1 in bits 31:16
0x000C   descriptor collisions in bits 15:0, status drops in bits 31:16
0x000D   groups lost in a det reset, lane 1 in bits 31:16
0x0010   valid history, 8 words, the most recent frame in bit 31 of 0x0017
=======  =================================================================
