Sensor receive path
===================

The sensor side turns the seven LVDS lanes of the sensor tile into the pixel
stream of the corner turn. The units on the sensor clock (``sclk``, 150 MHz)
receive, condition and count the frames, and those on the ctrl clock (50 MHz)
watch the sensor clock and restart the sensor domain after a fault.

============================  =======  =========================================
Module                        Clock    Function
============================  =======  =========================================
``sensor_phy``                sclk     LVDS inputs, DELAYF, IDDRX2F, ECLKSYNCB,
                                       CLKDIVF, free-running monitor divider
``sensor_rx``                 sclk     eye scan, delay tap loader, word
                                       alignment, lane deskew, frame assembly
``frame_cond``                sclk     dark offset, crosstalk, scale, pixel
                                       stream, conditioned tap
``dsp_mult``                  sclk     MULT18X18D with input and output
                                       registers (``rtl/common``, shared
                                       with the lanes)
``ebr_table``, ``ebr_sdp``    sclk     tables of PDPW16KD with output
                                       registers
``sensor_datapath``           sclk     ``sensor_rx`` and ``frame_cond`` wired
                                       together
``clock_monitor``             ctrl     counts the divided sensor clock in windows
``sensor_recovery``           ctrl     holds and restarts the sensor domain
``sensor_ctrl``               ctrl     monitor, sequencer and their registers
============================  =======  =========================================

You instantiate ``sensor_phy``, ``sensor_datapath``, ``sensor_ctrl`` and
``calib`` at the top level. ``sensor_phy`` and, in synthesis, ``dsp_mult``
instantiate ECP5 cells, and so does ``ebr_sdp`` (PDPW16KD), because Yosys does not map
a read register into the EBR output register. Yosys must read
``+/ecp5/cells_bb.v`` in the same ``read_slang`` command as the RTL
(``read_slang $(yosys-config --datdir)/ecp5/cells_bb.v rtl/sensor/...``).
Simulation uses the models in ``tb/models/ecp5_sim.sv`` instead.

Clocking
--------

The forwarded 300 MHz clock (``sensor_clk``) drives ECLKSYNCB, whose output is
the edge clock of every IDDRX2F. CLKDIVF with ``DIV = "2.0"`` divides the edge
clock to ``sclk``. Each IDDRX2F delivers four bits per lane and ``sclk`` cycle,
the earliest in bit 3 of ``rx_bits``. A 5-bit counter on ``sclk`` that is in
no reset gives ``sclk_div`` (``sclk`` / 32, 4.6875 MHz) for the clock monitor.
It starts counting again as soon as ``sclk`` returns, whatever the state of
the resets.

The LVDS ports are the true sides of their pairs and carry ``IO_TYPE=LVDS``
(LVDS25) in ``constraints/pins.lpf``. No buffer is instantiated for them.

Input delay
~~~~~~~~~~~

Each lane passes through a DELAYF in ``USER_DEFINED`` mode with
``DEL_VALUE = 0``. ``LOADN`` low returns the cell to that value. The cell
takes one step on the falling edge of ``MOVE``, towards more delay when
``DIRECTION`` is low and towards less when it is high. ``CFLAG`` is asserted
while the delay sits at the end of its range in the direction of the last
move. The receiver only counts up from a load, holds ``DIRECTION`` low, and
keeps each ``MOVE`` pulse four cycles high and four cycles low, so the result
does not depend on which edge of ``MOVE`` the cell acts on. ``CFLAG`` is not
used, because the receiver never steps past tap 127.

The delay has 128 taps. The step is taken as 25 ps, the step of the vendor's
behavioural model of the cell. It has not been checked against a data sheet
and is an assumed figure. The derived sizes follow from it:

==============================  =============================================
Quantity                        Value
==============================  =============================================
Unit interval at 600 Mb/s       1,667 ps, 66.7 taps
Range of the delay              127 steps, 3,175 ps, 1.9 unit intervals
IDDRX2F window (setup + hold)   640 ps, 26 taps (the Sensor link budget of
                                the external interface timing chapter)
Open eye per lane               1,027 ps, 41 taps, before jitter
==============================  =============================================

Because the range is longer than one unit interval plus one window, every
sweep of the full range contains at least one whole eye with an edge on each
side. This holds while the step is at least 18 ps, (1,667 + 640) / 127. With
a shorter step the scan can fall back to a run that touches an end of the
range (see Eye scan), and its centre is then off by up to half the part of
the eye that lies outside the range.

Sensor link
-----------

The link format is that of the interface chapter (Sensor link). The receiver
adds these assumptions about the sensor tile:

* When training ends, every lane carries a word other than TRAIN in the first
  slot after the last TRAIN slot. The word offsets are timed on that edge.
* In an FS slot every lane carries FS (0xE38), so that the first FS after an
  alignment shows whether each lane is on its word boundary.
* The skew between any two lanes is at most 36 bits (three word slots). The
  word offsets span three slots, and the late lane's own bit slip (0 to 11,
  set by the bit phase) adds to the skew. A larger skew trains only at some
  bit phases, and at the others training starts over without end.
* TRAIN, once it starts after a sensor release, lasts at least 0.3 ms, which
  covers three sweeps of the eye scan (see Training time).
* ``COLS`` is a multiple of 192, because a line must be a whole number of
  three-well slots, an even number of wells, and a multiple of 64 wells for
  the corner turn. Testbenches use ``COLS = 192``.

Alignment
~~~~~~~~~

The receiver keeps the last 24 bits of every lane and takes one 12-bit word
per lane every third ``sclk`` cycle. Each lane has a bit slip (0 to 11) and a
word offset (0 to 3 slots). A common slip (0 to 11) is added to every lane's
bit slip after a restart. The delay of lane *l* is therefore
``12 * word_offset[l] + slip[l] + common_slip`` bits.

Training runs after a reset when ``restore_en`` is low:

1. The tap loader sets every DELAYF to its ``tap_value``.
2. Unless ``tap_override`` is set, the eye scan finds the tap at the centre of
   each lane's eye and the tap loader moves every lane there.
3. Each lane steps its bit slip until it has seen TRAIN in 17 slots in a row.
4. When all seven lanes are locked, the receiver notes the slot in which each
   lane first shows a word other than TRAIN. The lane that ends last gets word
   offset 0 and every other lane gets the number of slots by which it ended
   earlier. If the lanes end more than three slots apart, training starts over.
5. After seven slots, in which the word delays fill, ``trained`` and ``aligned``
   are asserted and the receiver waits for FS.

After a restart with ``restore_en`` high, the receiver loads the taps that
were in force when the alignment was saved, takes the bit slips and word
offsets from ``restore_slip`` and ``restore_word``, and searches the common
slip on the sync lane. It steps the common slip after
every slot whose sync word is not DATA and stops after two DATA words in a row.
No other rotation of DATA (0x6B5) and no 12-bit window across two adjacent
codes equals DATA, so a match occurs only at the true word boundary. FS and
LS cannot serve, because LS is FS rotated by one bit. The restart of CLKDIVF shifts the gearbox of every
lane by the same amount, so the relative delays learned at training still
hold.

After a sensor reset ``trained`` stays low until the restored alignment is
found. The hunt after a sync fault keeps it set. A hunt that does not find
two DATA words in a row within ``HUNT_SLOTS`` slots (262,144 slots, 5.24 ms
or 2.6 frame periods at full size) means that the saved taps no longer fit
the link. The receiver then clears ``trained`` if it was set, resets the
common slip and trains again from the eye scan. At full size every
frame period (2 ms) contains at least one line of DATA, so a restore with good
taps never reaches the limit. The retraining needs TRAIN on the link, so the
receiver waits in the scan until the sensor sends it. You see this as
receiver state 8 in the status register while the sequencer is in RUN, and
you then set the sensor to send TRAIN.

First FS check
~~~~~~~~~~~~~~

A restored tap that has moved by exactly one unit interval since it was
learned, for example after a write of the saved alignment, still samples at
an eye centre, but one bit early or late. The hunt cannot see this, because
it aligns the sync lane alone. If the sync lane is the one that moved, every
sample lane is then one bit off. The receiver therefore checks the six
sample lanes on the first FS after every alignment, which is the end of a
training, of a restore and of the hunt after a sync fault.

In that FS slot the word of each sample lane is compared with FS and with FS
one bit away:

==========================  =====================  ==========================
Lane word                   Meaning                Action
==========================  =====================  ==========================
0xE38                       on its boundary        none
bits 10:0 equal 0x71C       one bit late           delay reduced by one bit
bits 11:1 equal 0x638       one bit early          delay increased by one bit
anything else               not known              none
==========================  =====================  ==========================

When every lane is on its boundary or not known, the frame opens as usual.
When at least one lane is one bit off, the receiver moves each such lane's
delay ``12 * word_offset + slip`` by one bit, carrying into the word offset,
and does not open the frame. It clears ``aligned``, lets the word delays
fill for seven slots (state 4), sets it again and waits for the next FS
(state 5), which it checks in the same way. ``trained`` stays set.
``sensor_ctrl`` saves the moved alignment as it saves a training, so the
next restart restores it. The frame of the FS that found the lane is
never started, and the corner turn resolves it as missing.

The receiver realigns at most once per sensor release. If a later check
finds a lane one bit off again, or a move would take a word offset outside
0 to 3, the saved alignment does not fit the link. The receiver then clears
``trained`` and trains again from the eye scan, as after a failed hunt,
which needs TRAIN on the link.

A lane word that is neither FS nor FS one bit away is left alone, because
its offset cannot be told from it. A link that does not send FS on the
sample lanes therefore runs as it did without the check.

Eye scan
~~~~~~~~

The scan steps all seven DELAYFs together from tap 0 to tap 127. At each tap
it loads (tap 0) or moves (later taps) the delay in 8 cycles, waits 16 cycles
and then watches the lanes for a dwell of 72 cycles, 96 cycles in all. TRAIN is six ones
and six zeros, so every bit must be the inverse of the bit six earlier. A tap
is good for a lane when this holds for every bit of the dwell. At the end of
the dwell the last 12 bits of the lane are kept. Because a tap takes a whole
number of slots, a change in these 12 bits from the previous tap means that
the data moved by one bit, which marks an eye edge even on a link with too
little jitter to produce bit errors.

A run is a series of good taps without such a change. For every lane the scan
keeps the widest run that has an edge on both sides, or the widest run of all
if no run has two edges, and takes its centre, the first tap plus half the
width rounded down. A sweep passes when every lane has a run of at least
``MIN_EYE`` (16) taps, 400 ps. Without TRAIN the check fails at every tap, so
the scan keeps sweeping until TRAIN arrives. A passing sweep is used only if
the sweep before it also passed, because TRAIN may have started halfway
through the first one. The tap loader then moves every lane to its centre,
and the taps and the width of each run are given to ``sensor_ctrl`` with the
slips.

Training time
~~~~~~~~~~~~~

==========================================  ==============================
Step                                        Time at 150 MHz
==========================================  ==============================
Tap loader at the release, 1,032 cycles     6.9 µs
Two sweeps, 2 x 128 x 96 cycles             163.8 µs
Tap loader to the centres                   6.9 µs
Slip search, up to 11 steps of two slots    0.8 µs
and 17 locked slots, 39 slots
Total                                       178.4 µs (0.09 frame)
==========================================  ==============================

The sensor bench measures 177.8 µs from the sensor release to the end of the
scan (``tb/sensor/run.sh`` on commit 729a8c2). If TRAIN starts after the
release, a third sweep can be needed, which gives 260.3 µs. The start-up
has no budget in the specification. The top-level testbench sends TRAIN for
20 ms after the release. The recovery budget is not affected, because a
restart with ``restore_en`` set loads the saved taps and does not scan.

Tap override
~~~~~~~~~~~~

You select the register taps instead of the scan by setting bit 4 of the
control register (``tap_override``) and then writing the retrain command, for
example by writing 0x15 to register 0x0000. The next training loads the
``TAP`` registers and goes straight to the slip search. The saved alignment
then holds the written taps and an eye width of 0. Clear bit 4 and retrain to
scan again.

A written tap reaches the DELAYF only with the load command, or at the
release that starts a training with the override set. A restart that
restores the alignment loads the taps saved with it instead, because each
lane's slip holds only for the tap it was learned with. Moving a lane's tap
across a bit boundary moves its data by one bit, while the common slip search
corrects the sync lane alone. A load command after training shifts the lanes
at once and is not saved with the alignment.

Frame assembly
~~~~~~~~~~~~~~

Once aligned, the receiver ignores every code until the first FS. From then on
it checks the code sequence of the interface chapter exactly. A line is
``COLS / 3`` DATA slots with no other code among them, lines are separated by
any number of IDLE slots and one LS, and after the last line only IDLE and FS
may follow. Any other code is a sync fault.

Each DATA slot gives three wells, which leave on ``raw_*`` one per cycle in
readout order. The well word is channel 1 in bits 23:12 and channel 0 in bits
11:0. ``raw_open`` is a one-cycle mark in the second cycle of the FS slot, and
``raw_last`` marks the last well of the frame.

A line has no cycle without a well, which a table read needs (see Registers).
When ``gap_request`` is high and the line is not late yet, the receiver
leaves the next cycle of the line empty and sends the rest of the line one
cycle late, from the slot register and held marks, until the first cycle
that carries nothing. No well is lost, and there is at most one gap per
line. If the FS of the next frame follows the last line directly,
``raw_open`` is delayed by one cycle as well, so that the empty cycle in
front of it stays.

On a sync fault the receiver sets ``sync_fault`` (cleared only by reset),
sends ``raw_abort`` if a frame was open, drops ``aligned`` and searches the
common slip again. The sequencer then restarts the sensor domain as described
under Clock monitor and recovery. The sensor reset often arrives before the abort word has left
``frame_cond``. The frame is then dropped by the reset of the sensor-to-sdram
FIFO instead, so the corner turn sees either PIX_FRAME_ABORT or a FIFO reset.

Frame conditioning
------------------

This definition is normative. The bit-exact model implements it from here.

For each well, with ``raw_c`` the 12-bit unsigned value of channel ``c`` and
``offset_c[col]`` the 12-bit unsigned dark offset of its column:

.. code-block:: text

   v_c = raw_c - offset_c[col]                       signed, 13 bits
   y0  = k00 * v0 + k01 * v1                         k signed 16 bits (2.14)
   y1  = k10 * v0 + k11 * v1
   r   = 0 if sh = 0, else 2^(sh-1)
   x_c = clamp((y_c + r) >>> sh, 0, 255)             8 bits

``>>>`` is an arithmetic shift to the right and ``sh`` is ``scale_shift``
(5 bits, reset value 18). Every intermediate fits in 32 signed bits, so
there is no wrap. The per-channel scale is folded into the matrix. The
conditioned sample is ``{x1, x0}``, channel 0 in bits 7:0.

A PIX_SAMPLES word holds wells ``2n`` (bits 15:0) and ``2n+1`` (bits 31:16)
of one line. The words of a frame are PIX_FRAME_START (payload 0), exactly
``ROWS * COLS / 2`` PIX_SAMPLES words, and PIX_FRAME_END (payload 0). A frame
cut short ends with PIX_FRAME_ABORT (payload 0) instead of PIX_FRAME_END.

The settings ``k00``, ``k01``, ``k10``, ``k11`` and ``scale_shift`` are
captured on ``raw_open`` and applied from the first well of that frame. The
offset table is written through the local bus and takes effect at once, so
you write it between frames or while the sensor is stopped.

Overflow
~~~~~~~~

``frame_cond`` cannot stall the sensor. A word that is presented on
``pix_valid`` while ``pix_ready`` is low is lost. This is an overflow: it is
counted, ``overflow`` pulses and sets the latched ``STATUS`` bit 15 (control
chapter, Register file), and the rest of the frame is dropped and closed
with PIX_FRAME_ABORT. The abort word is the only word that is held until
``pix_ready`` returns. A frame that starts while an abort word is still
waiting is dropped whole and counted as skipped. After a sensor reset the
port is idle and the first word is a PIX_FRAME_START.

Clock monitor and recovery
--------------------------

The monitor synchronizes ``sclk_div`` into the ctrl domain and counts its
rising edges in windows of 4,096 ctrl cycles (81.92 µs). The nominal count
is 384. A window is good if the count is 365 to 403, which is ±5 %.

``sensor_recovery`` starts in the hold state after a ctrl reset and works as
follows:

========  =================================================================
State     Action
========  =================================================================
HOLD      ``sensor_rst_req`` is asserted. The monitor window restarts on entry.
          After 8 good windows in a row the sequencer moves on.
STOP      ``eclk_stop`` is asserted for 16 ctrl cycles.
DIV_RST   ``cdiv_rst`` is asserted for 16 ctrl cycles.
DIV_REL   ``cdiv_rst`` is released, 16 ctrl cycles.
START     ``eclk_stop`` is released, 16 ctrl cycles.
RUN       ``sensor_rst_req`` is released. A bad window, a sync fault, a
          retrain command or the hold bit returns to HOLD.
========  =================================================================

You must connect ``sensor_rst_req`` to the sensor reset, asserted
asynchronously and released through a synchronizer on ``sclk``. When the
receiver has been trained, ``sensor_ctrl`` copies the learned bit slips and
word offsets and sets ``restore_en``, so every later restart restores them
instead of training again. Writing 1 to the retrain bit clears ``restore_en``
and restarts the sensor domain, which then expects TRAIN.

Recovery budget
~~~~~~~~~~~~~~~

The requirement is calling again within ten frames (20 ms) of the first good
clock. The time from the first good clock to the first committed frame at
full size is bounded as follows.

=========================================  ===============  =====================
Step                                       Restore          Fall-back to the eye
                                                            scan
=========================================  ===============  =====================
Window running when the clock returns      81.92 µs         81.92 µs
Eight good windows                         655.36 µs        655.36 µs
Restart sequence, 64 ctrl cycles           1.28 µs          1.28 µs
Reset synchronizer, release copy and       6.9 µs           6.9 µs
tap loader, 1,035 ``sclk`` cycles
Common slip search, up to one line         about 4 µs       about 4 µs
Wait for the next FS, one frame period     2,000 µs         2,000 µs
Realignment and the next FS, one frame     \                2,000 µs
period (second miss only)
Firmware sets the tile to TRAIN            \                not bounded
Eye scan of two or three sweeps, tap       \                171.5 to 253.5 µs
loader and slip search
Firmware ends TRAIN                        \                not bounded
Wait for the next FS, one frame period     \                2,000 µs
Receive the frame up to PIX_FRAME_END      2,000 µs         2,000 µs
Total                                      about 4.75 ms    about 7.0 ms
                                           (2.4 frames)     (3.5 frames), 9.0 ms
                                                            (4.5 frames) after a
                                                            second miss, plus
                                                            the firmware
Sensor bench, first good clock to first    5.16             15.98, and 16.97
commit, in test frames of 16 µs                             after a second miss
(``tb/sensor/run.sh`` on commit 84f9700,
``SEED=1``)
=========================================  ===============  =====================

After a sync fault the first step does not apply, because the window restarts
when the hold begins, which gives about 4.67 ms. The remaining 7.6 frames are left to the
corner turn and the lanes.

A realignment on the first FS (see First FS check) drops that frame and
waits for the next FS, which adds one frame period. Recovery then takes
about 6.75 ms (3.4 frames). A restore that ends in a new eye scan waits for
TRAIN and is not bounded by the image.

Link test
---------

The link test measures the sensor link of a board while the tile sends
TRAIN. It counts word errors on each of the seven lanes over a number of
words that you set, and it reports the eye width and centre tap that the
last eye scan found for each lane, with a bit that shows whether any eye is
narrower than a threshold. ``sensor_link_test`` runs on ``sclk`` and has its
registers in window 1.

The test counts while the receiver is in state 2, in which all seven lanes
have locked their bit slips on TRAIN and the receiver times the end of
TRAIN. In every word slot it compares each lane's 12-bit word, taken at the
lane's own bit slip, with TRAIN (0xFC0), and every other word is one error of
that lane. While the test runs it holds the receiver in state 2, so word
errors neither move a slip nor end the training. After done or an abort the
receiver goes on as usual, and when the tile stops sending TRAIN it takes
the word offsets and waits for FS. A run that aborts the test therefore sees
a receiver that ends its training as after any retrain, and its first frame
is the first FS that the tile sends.

=======================  ====================================================
Event                    What happens
=======================  ====================================================
start while              refused. ``refused`` is set and nothing else
``run_enable`` is set    changes.
start while idle         done, refused, aborted, the word count and every
                         error count cleared, busy set. The test waits for
                         state 2 and then counts.
start while busy         ignored. ``LINK_WORDS`` is taken at the start, so a
                         write to it while busy changes only the register.
``LINK_WORDS`` counted   done, busy clear. With ``LINK_WORDS`` at 0 the test
                         is done as soon as the receiver reaches state 2.
``run_enable`` rises or  aborted, busy clear. The counts keep the words
stop written while busy  counted so far. A stop while idle does nothing.
sensor reset             every register of the window cleared, the settings
                         included, and a test in progress ended
=======================  ====================================================

A word slot is three ``sclk`` cycles, so each lane gives 50 M words per
second. The reset value of ``LINK_WORDS``, 1,048,576 words, takes 21 ms, and
the largest count, 2^32 - 1, takes 86 s. A lane with no error over ``N``
words has a word error rate below 3/``N`` at 95% confidence.

The eye figures are those of the last eye scan accepted since the sensor
release. A restore or a training with the tap override does not scan, and
the figures then read 0 and the eye-scanned bit is clear. Narrow eye is
eye scanned and at least one lane narrower than ``LINK_EYE_MIN``. At the
assumed tap step of 25 ps, the reset threshold of 32 taps is 800 ps, 0.48
of a unit interval, against the 16 taps that a training needs.

To run the test, set the tile to send TRAIN, write the retrain command
(0x05 to ``sensor_ctrl`` register 0x0000, tap override clear) so that a new
eye scan runs, wait until ``sensor_rst_req`` (bit 0 of register 0x0001) is
low, write ``LINK_WORDS`` and ``LINK_EYE_MIN``, and then start. Poll
``LINK_STATUS`` for done, read the counts and eyes, and set the tile back to
frames. The tile must send TRAIN from the start until done, because any
other word counts as an error.

Settings and crossings
----------------------

The inputs of ``sensor_datapath`` that come from the ctrl domain must meet
these rules.

=========================  ==================================================
Input                      Rule
=========================  ==================================================
``k00`` .. ``k11``,        sclk-domain registers that change all bits in one
``scale_shift``            cycle, written by your settings handshake. They
                           are sampled in the cycle of ``raw_open``.
``tap_value``              stable from the tap load request until 1,100
                           ``sclk`` cycles later (about 7.3 µs).
                           ``sensor_ctrl`` changes it only while it holds
                           the sensor domain in reset, with the load
                           command, and at a capture, when the receiver
                           already holds the same taps.
``tap_load_toggle``        a toggle. ``sensor_rx`` synchronizes it and loads
                           the taps on each change.
``restore_en``,            stable while the sensor domain is in reset and for
``restore_slip``,          1,100 ``sclk`` cycles after it ends.
``restore_word``,          ``sensor_ctrl`` changes them only at a capture or
``tap_override``           on a register write. A write of
                           ``tap_override`` outside a hold takes effect at
                           the next training.
=========================  ==================================================

``sensor_ctrl`` synchronizes ``rx_sync_fault``, ``rx_trained``,
``rx_aligned`` and ``rx_realigned`` with two flip-flops. It copies ``rx_learned_slip``,
``rx_learned_word``, ``rx_learned_tap`` and ``rx_eye_width`` three ctrl
cycles after the synchronized ``rx_trained`` rises, when they have been
stable for at least eight ``sclk`` cycles, unless the sensor domain has been
reset since (its reset low at any of the last eight ctrl edges). The learned
taps also become its ``tap_value``, so that a domain reset from the register
bus reloads them. It counts each rise of ``rx_realigned`` and makes the same
copy three ctrl cycles after it, under the same condition, together with
``rx_realign_lanes``. The receiver holds both until the next sensor reset.
``sensor_link_test`` takes ``run_enable`` from the ctrl domain through a
``sync_bit`` of its own, a level. ``rx_state`` passes through two flip-flops per bit for the status register
only. It is sampled as data, so a read while the state changes can return a
mix of the old and the new code.

While ``sensor_rst_req`` is asserted, ``sensor_ctrl`` drives ``tap_value``
from the saved taps when ``restore_en`` is high and from the ``TAP``
registers when it is low. The load command copies the ``TAP`` registers to
``tap_value`` and toggles ``tap_load_toggle``. It is ignored while the
sensor domain is held, because the release loads the taps anyway. A reset of
the sensor domain that does not come from ``sensor_rst_req`` (a domain reset
through the register bus) loads ``tap_value`` unchanged, which is the set in
force.

Ports
-----

sensor_phy
~~~~~~~~~~

=====================  ====  =====  ==========================================
Port                   Dir   Width  Function
=====================  ====  =====  ==========================================
``sensor_clk``         in    1      forwarded 300 MHz clock, true side
``sensor_data``        in    6      sample lanes, true sides
``sensor_sync``        in    1      sync lane, true side
``eclk_stop``          in    1      ECLKSYNCB STOP, from ``sensor_ctrl``
``cdiv_rst``           in    1      CLKDIVF and IDDRX2F reset, from
                                    ``sensor_ctrl``
``sclk``               out   1      150 MHz sensor clock
``sclk_div``           out   1      ``sclk`` / 32, to ``sensor_ctrl``
``dly_loadn``          in    7      DELAYF LOADN per lane, lane 6 is sync
``dly_move``           in    7      DELAYF MOVE per lane
``dly_direction``      in    7      DELAYF DIRECTION per lane
``dly_cflag``          out   7      DELAYF CFLAG per lane
``rx_bits``            out   7x4    four bits per lane and cycle, earliest in
                                    bit 3
=====================  ====  =====  ==========================================

sensor_datapath
~~~~~~~~~~~~~~~

Parameters ``COLS`` (384), ``ROWS`` (512) and ``HUNT_SLOTS`` (262,144). Every
port is on ``clk`` (``sclk``), and ``rst`` is the synchronized sensor reset,
active high.

=====================  ====  =====  ==========================================
Port                   Dir   Width  Function
=====================  ====  =====  ==========================================
``rx_bits``            in    7x4    from ``sensor_phy``
``dly_loadn``,         out   7      to ``sensor_phy``
``dly_move``,
``dly_direction``
``tap_value``          in    7x7    DELAYF tap per lane
``tap_load_toggle``    in    1      load the taps on each change
``tap_override``       in    1      train with ``tap_value``, no eye scan
``restore_en``         in    1      restore instead of training
``restore_slip``       in    7x4    bit slip per lane
``restore_word``       in    7x2    word offset per lane
``k00`` .. ``k11``     in    16     crosstalk and scale matrix, signed 2.14
``scale_shift``        in    5      ``sh``
``learned_slip``       out   7x4    bit slip in use
``learned_word``       out   7x2    word offset in use
``learned_tap``        out   7x7    DELAYF tap in use
``eye_width``          out   7x8    taps in the eye of the last scan, 0 if the
                                    taps were not scanned
``lane_locked``        out   7      lane sees TRAIN at its slip (training only)
``trained``            out   1      slips and offsets valid
``aligned``            out   1      word boundary found
``rx_state``           out   4      receiver state, coded as in the status
                                    register
``sync_fault``         out   1      sync fault since reset
``realigned``          out   1      a lane was moved on the first FS
                                    since the sensor reset
``realign_lanes``      out   6      sample lanes moved, lane 0 in bit 0
``lb_*``               \     \      local register bus, see below
``pix_valid``          out   1      pixel stream to the corner turn
``pix_data``           out   34     tag in 33:32, payload in 31:0
``pix_ready``          in    1      from the sensor-to-sdram FIFO
``overflow``           out   1      one-cycle pulse per lost word
``raw_valid``          out   1      raw tap
``raw_data``           out   24     channel 1 in 23:12, channel 0 in 11:0
``raw_well``           out   18     well index in the frame
``raw_first``          out   1      first well of the frame
``gap_request``        in    1      a ``calib`` table read waits for a cycle
                                    without a well
``cond_valid``         out   1      conditioned tap
``cond_data``          out   16     ``{x1, x0}``
``cond_well``          out   18     well index in the frame
``cond_first``         out   1      first well of the frame
=====================  ====  =====  ==========================================

sensor_ctrl
~~~~~~~~~~~

Every port is on ``clk`` (ctrl), except the ``rx_*`` and ``sclk_div`` inputs,
which are asynchronous. Parameters ``WINDOW`` (4096), ``COUNT_MIN`` (365),
``COUNT_MAX`` (403), ``GOOD_WINDOWS`` (8) and ``STEP_CYCLES`` (16).

=====================  ====  =====  ==========================================
Port                   Dir   Width  Function
=====================  ====  =====  ==========================================
``sclk_div``           in    1      from ``sensor_phy``
``rx_sync_fault``      in    1      from ``sensor_datapath``
``rx_trained``         in    1      from ``sensor_datapath``
``rx_aligned``         in    1      from ``sensor_datapath``
``rx_learned_slip``    in    7x4    from ``sensor_datapath``
``rx_learned_word``    in    7x2    from ``sensor_datapath``
``rx_learned_tap``     in    7x7    from ``sensor_datapath``
``rx_eye_width``       in    7x8    from ``sensor_datapath``
``rx_state``           in    4      from ``sensor_datapath``
``rx_realigned``       in    1      from ``sensor_datapath``
``rx_realign_lanes``   in    6      from ``sensor_datapath``
``sensor_arst_n``      in    1      the sensor domain's reset from the reset
                                    sequencer, low in reset, a ctrl flop
``sensor_rst_req``     out   1      hold the sensor domain in reset
``eclk_stop``          out   1      to ``sensor_phy``
``cdiv_rst``           out   1      to ``sensor_phy``
``restore_en``,        out   \      to ``sensor_datapath``
``restore_slip``,
``restore_word``,
``tap_value``,
``tap_load_toggle``,
``tap_override``
``lb_*``               \     \      local register bus
=====================  ====  =====  ==========================================

calib
~~~~~

Parameter ``COLS`` (384). Every port is on ``clk`` (``sclk``), and ``rst`` is
the synchronized sensor reset.

=====================  ====  =====  ==========================================
Port                   Dir   Width  Function
=====================  ====  =====  ==========================================
``raw_valid``,         in    \      raw tap of ``sensor_datapath``
``raw_data``,
``raw_first``
``cond_valid``,        in    \      conditioned tap of ``sensor_datapath``
``cond_data``,
``cond_first``
``lb_*``               \     \      local register bus
``gap_request``        out   1      to ``sensor_datapath``, one cycle per
                                    table read
=====================  ====  =====  ==========================================

Registers
---------

``lb_addr`` is a word address. Every request is answered by one ``lb_ack``.
Writes to read-only registers are acknowledged and ignored.

In ``frame_cond`` a register is answered two cycles after ``lb_req``.
``sensor_ctrl`` answers in the next cycle, and ``calib`` answers its
registers two cycles after ``lb_req``. A table read (the offset table, a
histogram or a column moment) needs a cycle in which the table has no well
to update. Between lines it finds one at once. In a line the unit asks the
receiver for a gap (see Frame assembly), which reaches the table a few
cycles later.

============================================  ================  =================
Table read, ``sclk`` cycles from ``lb_req``   ``frame_cond``    ``calib``
============================================  ================  =================
line not yet late, or between lines           6                 24
line already late (a second read in a line)   38                56
============================================  ================  =================

The second row is the bound at full size. A read that finds the line late
waits for its end. Two accesses through the SPI port at 10 MHz are 24 bit
times apart. The SPI slave sees each SCK edge two to three ctrl cycles late,
the request synchronizer adds up to one ``sclk`` cycle, and a master may hold
SCK at its 40 ns minimum phases across CS_N, so two reads can reach the unit
353 ``sclk`` cycles apart. With ``COLS = 384`` the wait is then at most 32
cycles. The crossing port allows about 58 cycles. It times out
24 ctrl cycles (480 ns) after it starts the request, and the request
synchronizer with ``lb_req`` and the answer register take up to five
``sclk`` cycles (33 ns), the answer synchronizer and the time-out check three
ctrl cycles (60 ns), which leaves 387 ns.

frame_cond (sclk domain)
~~~~~~~~~~~~~~~~~~~~~~~~

==============  ======  ======================================================
Address         Access  Contents
==============  ======  ======================================================
0x0000          R       frames started (16 bits, wraps)
0x0001          R       frames ended
0x0002          R       abort words sent
0x0003          R       frames skipped while an abort word waited
0x0004          R       overflow count
0x0005          R       active ``k01`` in 31:16, ``k00`` in 15:0
0x0006          R       active ``k11`` in 31:16, ``k10`` in 15:0
0x0007          R       active ``scale_shift``
0x0400 + col    RW      offset of column ``col``: channel 1 in 27:16,
                        channel 0 in 11:0
==============  ======  ======================================================

Registers 0x0005 to 0x0007 read 0, 0 and 18 from a sensor reset until the
first frame starts.

sensor_ctrl (ctrl domain)
~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ======  ======================================================
Address         Access  Contents
==============  ======  ======================================================
0x0000          RW      bit 0 monitor enable (reset 1), bit 1 hold the sensor
                        in reset, bit 4 tap override (reset 0); write-only
                        commands: bit 2 retrain, bit 3 load the ``TAP``
                        registers into the DELAYFs, bit 5 clear the counters
0x0001          R       bit 0 ``sensor_rst_req``, bit 1 last window good,
                        bit 2 trained, bit 3 aligned, bits 6:4 sequencer
                        state, bits 11:8 receiver state
0x0002          R       clock faults
0x0003          R       sync faults
0x0004          R       sensor releases
0x0005          R       edge count of the last window
0x0006          RW      bit 0 ``restore_en``
0x0007          R       realignments on the first FS in 15:0, cleared by
                        the clear command, and the sample lanes moved by the
                        last one in 21:16 (lane 0 in bit 16)
0x0008 + l      RW      ``TAP``: DELAYF tap of lane ``l`` (0 to 6), 7 bits,
                        for the load command or a training with the override
0x0010 + l      RW      saved alignment of lane ``l``: bit slip in 3:0, word
                        offset in 5:4, tap in 14:8; read-only eye width in
                        23:16 (taps, 0 when the tap was not scanned)
==============  ======  ======================================================

Sequencer states are numbered HOLD 0, STOP 1, DIV_RST 2, DIV_REL 3, START 4
and RUN 5. The receiver states are:

=====  ==========================================================
Code   Receiver state
=====  ==========================================================
0      tap loader running after the release
1      slip search on TRAIN
2      timing the end of TRAIN for the word offsets
3      common slip search (restore, or after a sync fault)
4      word delays filling
5      aligned, waiting for FS
6      in a line
7      between lines
8      eye scan
=====  ==========================================================

sensor_link_test (sclk domain, window 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register answers three ``sclk`` cycles after ``lb_req``. Offsets not
listed read 0 and ignore writes, and a sensor reset clears every register.

==============  ======  ==========  ==============================================
Address         Access  Reset       Contents
==============  ======  ==========  ==============================================
0x0000          W1      0           ``LINK_CONTROL``: bit 0 start, bit 1 stop
0x0001          R       0           ``LINK_STATUS``: bit 0 busy, bit 1 counting,
                                    bit 2 done, bit 3 refused, bit 4 aborted,
                                    bit 5 eye narrow, bit 6 eye scanned, bits
                                    11:8 receiver state (code of the table above)
0x0002          RW      0x00100000  ``LINK_WORDS``: words to count per lane
0x0003          RW      32          ``LINK_EYE_MIN``: eye width threshold in taps,
                                    bits 7:0
0x0004          R       0           ``LINK_COUNTED``: words counted per lane so far
0x0008 + l      R       0           ``LINK_ERRORS``: word errors of lane ``l``
                                    (0 to 6, lane 6 the sync lane)
0x0010 + l      R       0           ``LINK_EYE``: eye width in taps in 7:0, centre
                                    tap in 14:8, of the last accepted eye scan
==============  ======  ==========  ==============================================

Eye narrow and eye scanned follow the receiver and are not latched at done.

calib (sclk domain)
~~~~~~~~~~~~~~~~~~~

The window is 8,192 words (offsets 0x0000 to 0x1FFF). The three histograms
hold 24,576 entries, so they are read through a page of 2,048 words. Word
``h`` of the histograms (0 to 24,575) is page ``h >> 11``, offset
``0x0800 + (h & 0x7FF)``. Offsets not listed read 0 and ignore writes, and a
sensor reset clears every register.

==============  ======  ======  =================================================
Address         Access  Reset   Contents
==============  ======  ======  =================================================
0x0000          RW      0       bit 0 enable; write-only command: bit 1 clear
0x0001          R       0       bit 0 counting, bit 1 clear in progress
0x0002          R       0       frames counted since the last clear
0x0003          RW      0       ``HIST_PAGE``: page in bits 3:0
0x0800 + i      R       \       histogram word ``2048 * HIST_PAGE + i``
0x1000 + 8c     R       \       sum of channel 0 in column ``c``, bits 31:0
0x1000 + 8c+1   R       \       high word (bits 47:32) of the last table read
0x1000 + 8c+2   R       \       sum of channel 1, low word (high word at +3)
0x1000 + 8c+4   R       \       sum of squares of channel 0, low word (high
                                word at +5)
0x1000 + 8c+6   R       \       sum of squares of channel 1, low word (high
                                word at +7)
==============  ======  ======  =================================================

=====================  ==========  ==========================================
Histogram word ``h``   Pages       Entry
=====================  ==========  ==========================================
``v``                  0, 1        raw histogram of channel 0, bin ``v``
                                   (0 to 4,095)
``4096 + v``           2, 3        raw histogram of channel 1, bin ``v``
``8192 + j``           4 to 11     joint histogram,
                                   ``j = 128 * (x1 >> 1) + (x0 >> 1)``
=====================  ==========  ==========================================

Pages 12 to 15 read 0. For example, bin 100 of raw histogram 1 is word
4,196: you write 2 to 0x0003 and read offset 0x0864, bus address 0x4864.

Calibration
-----------

``calib`` counts the raw tap and the conditioned tap of ``sensor_datapath``.
It holds seven tables, each in its own EBRs (54 in all).

===================  ==========  ========  ====================================
Table                Entries     Width     Update per well
===================  ==========  ========  ====================================
raw histogram 0, 1   4,096 each  32 bits   bin of the 12-bit raw value, plus 1
joint histogram      16,384      32 bits   bin of ``{x1[7:1], x0[7:1]}``, plus 1
sums 0, 1            COLS each   36 bits   column of the well, plus the raw value
sums of squares      COLS each   48 bits   column, plus the raw value squared
===================  ==========  ========  ====================================

The widths hold 32,768 frames at full size (65 s at 500 frames/s) before a
sum or a sum of squares wraps, and 21,800 frames before a histogram bin that
takes every well of every frame wraps.

Counting covers whole frames. Setting the enable bit starts counting at the
first well of the next frame, and clearing it stops counting at the next
frame start. Each tap starts and stops on its own first-well mark. A frame
that the receiver aborts is counted up to the abort, because the taps carry
no abort mark. The clear command zeroes every table in 16,384 cycles, and no
update is counted while it runs.

Every table is a read-modify-write pipeline. The entry is read from EBRs with
their output registers, the bank is selected, the increment is added, and the
sum is written through a registered write port. This takes four cycles from
address to sum in the raw histograms and six in the joint histogram, and
the sum reaches the table on the second edge after it is formed. An update
therefore reads its entry before the six updates ahead of it (eight in the
joint histogram) have been written. When one of those has the same entry,
the update starts from that update's sum instead of the table data, the most
recent one first. The farthest of them writes on the same edge on which the
later update reads, and the EBR read data of that edge is not used.
Consecutive updates of one bin thus count exactly, at any spacing. The
sources other than the immediately preceding update are chosen a cycle
before the add, so only a 2:1 choice sits in the one-cycle loop through the
adder. The moment tables have no forwarding, because a column recurs only
after ``COLS`` wells (at least 192), far more than the five updates that
could meet it.

A bus read of a table waits for a cycle without an update of that table and
then passes through the same pipeline without writing. It returns the count
that includes every update that entered the table before it, and none that
entered after. In a line ``calib`` raises ``gap_request`` for one cycle as
the read arrives, and the gap that the receiver leaves reaches the raw
tables two cycles later and the joint histogram after the nine stages of
``frame_cond`` (see Registers for the read times). The read request of
each table is a flop loaded a cycle after the bus request is decoded,
because the tables' ports are spread over the die; the gap still reaches each
table after its request. The high word of a sum
or sum of squares is the one latched by the last table read, so you read
the low word first and the pair is consistent.

A table that is being cleared counts as all zeros. A read of it is answered
with 0 at once, and the high word that it latches is 0, because its read
port would wait for the end of the sweep (16,384 cycles for the joint
histogram, far beyond the crossing port's time-out). The moment tables are
cleared in 512 cycles and the raw histograms in 4,096, and each counts
again as soon as its own sweep ends.

Testbenches
-----------

``tb/sensor/run.sh`` builds ``tb_sensor`` with Verilator and runs it. The
bench drives ``sensor_tx``, a serializer model with per-lane skew, into
``sensor_phy`` with the ECP5 models, ``sensor_datapath`` (``COLS = 192``,
``ROWS = 4``, ``HUNT_SLOTS = 2048``) and ``sensor_ctrl`` with short windows
(512 cycles, count 45 to 51, four good windows). It checks every pixel word
against its own reference of the conditioning definition. ``sensor_link_test``
is connected to the receiver as in the image, with its window 1 registers on a
local bus of the bench and ``run_enable`` driven by the bench on the ctrl
clock. The sensor domain reset is asserted at once by ``sensor_rst_req`` or
by a ctrl flop of the bench that stands for the reset sequencer, and is
released through two ``sclk`` flops. Both sources reach ``sensor_ctrl`` as
``sensor_arst_n``. ``SENSOR_RTL_DIR`` points the build at another ``rtl/``
folder. A receiver without the realignment ports, or without the link test
unit and its ports, and a ``sensor_ctrl`` without ``sensor_arst_n`` are built
without them, and each is counted as one failure.

Three plusargs select the cases. ``+no_fallback`` runs every case except the
two fall-back cases, ``+fallback_only`` runs the training, the offset table
and the two fall-back cases, and ``+domain_reset_only`` runs the training,
the offset table and the domain reset cases. The domain reset cases come
last in every run except ``+fallback_only``. The test suites ``sensor`` and
``sensor_fallback`` run the bench the first two ways, each in its own build
folder (``SENSOR_BUILD``), so that the known miss of the fall-back cases
cannot hide a failure of any other case.

The IDDRX2F model returns a random bit when the data changed within 100 ps of
the sampling edge, so a tap in that window shows bit errors. A bench can
close the window through the model's ``window_ps``. The DELAYF model
steps 25 ps on the falling edge of ``MOVE`` and delays every edge in its own
process, so a delay longer than one bit is exact. The model eye is therefore
1,466 ps or 58.6 taps wide, and its centre lies half a unit interval from the
lane's transitions.

``sensor_tx`` gives each lane its own fraction of a bit (300, 900, 1,100,
200, 700, 1,500 and 40 ps on lanes 0 to 6). The sync lane switches 40 ps
after a bit boundary, inside the sampling window at tap 0. The bench adds 0,
1, 0, 15, 0, 26 and 3 whole bits, so the lanes are 0.2 to 27.9 bits late. It
first writes to every ``TAP`` register the tap that puts the lane's
transitions on the sampling edge, which the scan must ignore.

A learned tap passes when the lane's transitions sit within 50 ps of half a
unit interval from the sampling edge. That is one tap of rounding in the
centre and one tap for each edge of the eye. The eye width must be 56 to 61
taps. Setting ``restart_delay`` of the CLKDIVF model
to 1 brings the divided clock back in its other phase after the next reset,
which shifts the gearbox of every lane by two bits. Any bench can set it with
``+clkdivf_restart_delay=1``. A test frame period is 800 slots (16 µs), so that the recovery
can be measured in frames. Every FS slot carries FS on all seven lanes.

The restore cases move a saved tap by one unit interval through register
0x0010 + l, by 67 taps (1,675 ps against a bit of 1,666 ps), down when the
tap is at least 67 and up otherwise. The bench works out from the lane skews
which sample lanes the restore then leaves one bit off the sync lane, and in
which direction. It restarts the sensor domain with a 30 µs clock stop in
mid-frame and runs 14 frames through the restart. In every case the
recovery is timed from the first good clock to the first committed frame.

The fall-back cases make a restore fail so that the receiver returns to the
eye scan. The bench then acts as the firmware. It polls the status register,
sends TRAIN once it sees the scan while the sequencer runs, and ends TRAIN
when every lane is locked.

The link cases follow the firmware sequence of the link test. The bench
writes the retrain command, starts its own TRAIN source and waits for the
sensor release before it writes the test registers. To count word errors it
starts a test of 4,096 words while the eye scan runs. Once the status shows
counting, it flips one random bit in every 16th word of lane 3 and every
50th word of the sync lane for 2,048 slots, which spoils 128 and 41 words,
and checks that the test is still counting after the last of them. Each
spoiled word must then count exactly one error. To narrow an eye it widens
the sampling window of lane 4's IDDRX2F model from 100 to 450 ps, which
leaves an eye of about 766 ps (30.6 taps).

The domain reset cases check the copy of the learned alignment against a
sensor domain reset from the reset sequencer. The bench asserts its
sequencer flop on one ctrl edge after a rise of ``trained`` or
``realigned``, and holds it for 40 cycles, longer than the sequencer's 32.
Edge 0 is the first edge that samples the rise, and ``sensor_ctrl`` makes
the copy on edge 4. Each case is run with the reset on every edge from 0 to
7. Right after the release the bench reads registers 0x0010 to 0x0016 and
0x0006. A reset before edge 4 must leave the alignment saved earlier, and a
reset on edge 4 or later the one just learned. Neither may be replaced by a
cleared one (slip, word offset and tap 0 on every lane).

Before each training the bench writes a marker alignment (the worst taps) to
the saved registers, so that a refused copy can be told from a taken one.
When ``restore_en`` then reads 0, the bench sends TRAIN again as the
firmware would. Each restore starts from the alignment of the last training,
with the hold bit in mid-frame. Because a restore learns the alignment that
it restored, the restore case can only show a cleared copy. For the
realignment, lane 3's saved tap is first moved by one unit interval, as in
the one lane off case.

=========================  ===================================================
Case                       Check
=========================  ===================================================
training                   taps from the scan within 50 ps of each eye centre,
                           eyes 56 to 61 taps wide, lanes skewed by 0.2 to
                           27.9 bits aligned to one bit, alignment saved
offset table               a written entry reads back, and a read in mid-frame
                           is answered within 6 cycles
frames                     four frames bit-exact
settings                   a change in mid-frame applies from the next frame
sync fault                 bad code in mid-frame: frame dropped, fault counted,
                           calling again within ten frames, later frames exact
clock stop                 30 µs stop in mid-frame: clock fault counted, cut
                           frame dropped, first frame within ten frames of the
                           first good clock, later frames exact
sensor reset               hold bit in mid-frame: cut frame dropped, register
                           access in the first cycle after the reset, later
                           frames exact
overflow                   ``pix_ready`` low for three cycles: overflow counted,
                           frame aborted, next frames exact
tap change                 taps of lanes 1, 2 and 5 rewritten 40 steps later
                           after training, then the hold bit in mid-frame with
                           the divider back in its other phase: the saved
                           alignment reads back the trained taps, sclk rises
                           on the second edge clock rise, cut frame dropped,
                           later frames exact
recovery                   no eye scan from the end of training to here: every
                           restart restored the learned taps and slips
override                   retrain with the override: the written taps (lanes
                           1, 2 and 5 moved by 40 steps) are in force and
                           saved with eye width 0, every lane on the same bit,
                           next frames exact
rescan                     retrain without the override: the scan finds the
                           same centres, next frames exact
quiet link                 sampling window of the IDDRX2F model closed, so no
                           tap gives bit errors, retrain: every tap within
                           50 ps of its centre from the moving word alone,
                           eyes 65 to 68 taps wide, next frames exact
restore failure            saved sync lane tap moved onto the sampling edge,
                           hold bit in mid-frame: the hunt gives up, the
                           receiver is in the eye scan (state 8) while the
                           sequencer runs, trains again on TRAIN with every
                           tap centred, next frames exact
good restore               saved alignment as trained: the frame of the first
                           FS after the restore committed, no realignment,
                           ``aligned`` and ``trained`` never low outside the
                           reset, no eye scan, calling again within ten
                           frames
one lane off               tap of lane 3 moved: one realignment of lane 3 in
                           register 0x0007, ``aligned`` low once for 7 slots
                           (18 to 24 ``sclk`` cycles) and ``trained`` never,
                           the frame of the first FS dropped and the next one
                           committed within ten frames, later frames exact,
                           saved alignment with the moved tap and a delay one
                           bit shorter or longer, every lane on the same bit,
                           no eye scan
three lanes off            as one lane off, with the taps of lanes 0, 2 and 5
                           moved, in both directions
sync lane off              as one lane off, with the sync lane tap moved, so
                           that all six sample lanes are realigned the other
                           way
realigned restore          as good restore, with the alignment that the
                           three realignments saved
link eyes after a restore  eye scanned and eye narrow clear, every
                           ``LINK_EYE`` 0
link count                 ``LINK_WORDS`` reads 0x00100000 after the
                           retrain and answers in three cycles, a start
                           during the scan sets busy and waits for state 2,
                           every spoiled word counted inside the window,
                           done with ``LINK_COUNTED`` at 4,096, errors of
                           lanes 3 and 6 exact, every other lane 0, offset
                           0x00F reads 0, a stop after done changes
                           nothing, receiver never out of state 2 while
                           held, first frame after TRAIN and the next two
                           bit-exact
link eyes                  every centre tap within 50 ps of the lane's eye
                           centre, every width 56 to 61 taps, both equal to
                           the saved alignment, eye scanned set and narrow
                           clear at the threshold of 32, narrow set at the
                           narrowest width plus one and clear at the
                           narrowest width
link refused               start with ``run_enable`` set: refused set, busy
                           and counting clear, no other register of the
                           window changed, ``link_hold`` never asserted
link narrow                lane 4 eye narrowed, retrain: ``LINK_EYE_MIN``
                           and ``LINK_COUNTED`` reset, narrow set while
                           counting, lane 4 28 to 31 taps wide and the
                           others 56 to 61, every centre within 50 ps,
                           narrow clear at a threshold equal to lane 4's
                           width
link abort                 ``run_enable`` while counting: aborted set, busy,
                           counting and done clear, ``LINK_COUNTED`` kept,
                           first frame after TRAIN and the next two
                           bit-exact
link stop                  start while the receiver waits for FS: busy set,
                           counting clear, then a stop: aborted set, busy
                           clear, no word counted
table reads                offset table reads 8 to 60 cycles apart while four
                           frames run, each FS right after the last line and
                           a settings change at the third: every read exact,
                           a late last line meets a frame start, frames
                           bit-exact with the settings from the next frame
fallback, range            restore that leaves the shortest-delay lane one
                           bit late at delay 0: receiver in the eye scan
                           (state 8) while the sequencer runs, no
                           realignment, ``trained`` low once, no frame
                           committed before the new training, one eye scan,
                           every tap centred, later frames exact, calling
                           again within ten frames of the first good clock
fallback, second miss      tap of lane 3 moved and its data moved one more
                           bit after the realignment: one realignment, then
                           as fallback, range
domain reset, training     sensor domain reset on each edge from 0 to 7 after
                           ``trained`` rises: the marker still saved before
                           edge 4 and the learned alignment from edge 4 on,
                           never a cleared one, ``restore_en`` 0 and 1 to
                           match, then trained again on TRAIN with the
                           alignment saved, or calling again within ten
                           frames of the release, later frames exact
domain reset, restore      as domain reset, training, after a restore, with
                           ``restore_en`` 1 throughout
domain reset, realignment  as domain reset, restore, with the reset timed
                           from the rise of ``realigned``: the moved
                           alignment saved before edge 4 and the corrected
                           one from edge 4 on
=========================  ===================================================

The bench prints the tap, the eye width and the distance from the eye centre
of every lane, and the time from the sensor release to the end of the scan.

Before the fall-back and link cases were added, the bench of commit 80aa571
ended ``93 passed, 0 failed`` in 42 s with the receiver of commit e4b8142
(``SEED=1``). The first frame is committed
6.15, 5.16 and 6.16 frames after the first good clock in the cases with one,
three and the sync lane off, and 5.16 frames after it in both good restores.
Each realignment holds ``aligned`` low for 21 ``sclk`` cycles. The bench
passes with ``SEED`` 2 and 3 as well.

Built with the receiver of release 1.0 (``SENSOR_RTL_DIR`` at the ``rtl/``
folder of commit 9ddb44b), the bench ends ``68 passed, 26 failed``. One
failure is the missing ports. In each case with a moved tap, every check
fails except the cut frame and the eye scan, because that receiver passes
the moved lanes one bit off and no later frame matches. The realigned restore
fails too, because it restores the alignment that those cases left wrong.
The good restore passes.

The checks that the receiver of release 1.0 passes were seen to fail on
planted faults, each in a copy of the receiver of commit e4b8142 or of the
bench:

=========================================  ====================================
Fault                                      Failing cases and checks
=========================================  ====================================
every first FS taken as one bit off        good restore and realigned restore:
                                           frame of the first FS committed, no
                                           realignment, ``trained`` held, no
                                           eye scan
realignment fills the word delays for      one lane off, three lanes off and
4 slots instead of 7                       sync lane off: ``aligned`` low for
                                           12 ``sclk`` cycles
every realignment falls back to the eye    one lane off: ``trained`` held, no
scan                                       eye scan
no clock stop in the restore cases         every restore case: cut frame not
(bench)                                    committed
=========================================  ====================================

With the RTL and bench of commit cb27beb (``SEED=1``, run through
``scripts/run_tests.py --only sensor,sensor_fallback``) the results are these.

================  ==========================  ================================
Suite             Result                      Note
================  ==========================  ================================
sensor            ``124 passed, 0 failed``,   every case but the fall-back
                  21 s, build reused
sensor_fallback   ``26 passed, 2 failed``,    first frame 15.97 and 16.96 test
                  84 s                        frames after the first good
                                              clock, against ten
================  ==========================  ================================

The two failures are the ten-frame checks of the fall-back cases, which are
a known miss (see Recovery budget for the full-size figures). Every other
check of the fall-back cases passes. Run without a plusarg, the bench of
commit 2db0e2c, which had neither stop check, ended ``142 passed, 2
failed`` with the same two failures.

With ``SEED`` 2 and 3 the bench of commit bbf3db6, before the stop checks,
ended ``122 passed, 0 failed`` with ``+no_fallback``, with the same link
figures as ``SEED=1``. The fall-back run was not repeated
with other seeds.

The link cases count 128 word errors on lane 3 and 41 on the sync lane,
exactly the words spoiled, and 0 on every other lane. Every eye is 59 taps
wide with its centre within 7 ps of the lane's eye centre, and the narrowed
eye of lane 4 is 31 taps wide. The abort by ``run_enable`` comes 4 words
into the count.

Each check of the link cases was seen to fail on a planted fault, in a copy
of ``sensor_link_test`` (one fault also in ``sensor_rx``) or of the bench,
each run with ``+no_fallback`` on the bench of commit afc6ec8 or later (the
stop fault on commit cb27beb). No other check failed in these runs.

=========================================  ====================================
Fault                                      Failing checks
=========================================  ====================================
``link_hold`` never asserted               link count: errors exact, receiver
                                           held in state 2
a start with ``run_enable`` set not        link refused: both checks
refused
narrow taken at a width equal to the       link count: offset 0x00F; link
threshold, offset 0x00F answering lane     eyes and link narrow: narrow clear
6's errors                                 at a threshold equal to the
                                           narrowest width
centre field carrying the width,           link count: reset value of
``LINK_WORDS`` reset 0x00010000            ``LINK_WORDS``; link eyes and link
                                           narrow: centre within 50 ps, equal
                                           to the saved alignment
a word counted in every ``sclk`` cycle,    link count: spoiled words inside
``LINK_COUNTED`` cleared at an abort       the window, ``LINK_COUNTED``,
                                           errors exact, state 2 held; link
                                           abort: aborted with words counted
count without waiting for state 2, eye     18 checks, among them the start
scanned never set                          that waits for state 2 and the
                                           threshold of 32
eye scanned always set, ``eye_centre``     link eyes after a restore: both
not reset in the receiver,                 checks; link eyes: threshold of
``LINK_EYE_MIN`` not reset                 32; link narrow: retrain resets
receiver held while done or aborted        frames after TRAIN in link count
                                           and link abort, eyes equal to the
                                           saved alignment, link refused:
                                           receiver never held
narrow from lanes 0 to 3 only,             link eyes: narrow above the
``LINK_EYE_MIN`` written at 0x0007         narrowest width; link narrow:
                                           narrow at 32 while counting and
                                           after the abort
width field halved                         link eyes and link narrow: widths,
                                           equal to the saved alignment; link
                                           eyes: narrow above the narrowest
words counted while idle after an abort    link abort: ``LINK_COUNTED`` kept
a stop while waiting ignored, a stop       link count: a stop after done
while idle setting aborted                 changes nothing; link stop
``LINK_WORDS`` written at 0x0006           link count: ``LINK_WORDS`` reads
                                           back, ``LINK_COUNTED`` at 4,096,
                                           frames after TRAIN, eyes equal to
                                           the saved alignment; link refused:
                                           nothing else changed
spoiled words sent for 4,200 slots         link count: spoiled words inside
against 4,096 counted (bench)              the window, errors exact
both plusargs given (bench)                the check for one plusarg
=========================================  ====================================

Built with the RTL of commit 2792c76, which has no link test, the bench ends
``93 passed, 1 failed``, the failure being the check for the link test unit
and its ports.

With the RTL of commit cd8e749 the bench ends ``78 passed, 0 failed`` with
``+domain_reset_only`` at ``SEED`` 1, 2 and 3, in about 50 s with the build.
The first frame is committed 2.04 to 2.36 frames after the release, and 3.28
frames after it when a refused copy is followed by a second realignment. The
``sensor`` suite ends ``199 passed, 0 failed`` in 63 s, against 41 s without
the domain reset cases.

Built with the RTL of commit 2bffcbf, whose ``sensor_ctrl`` has no
``sensor_arst_n`` and copies the alignment whatever the domain reset, the
bench with ``+domain_reset_only`` ends ``50 passed, 29 failed`` at ``SEED``
1, 2 and 3. One failure is the missing input. The other 28 are every check
of the three cases with the reset on edges 0 to 3. In each of these twelve
runs the saved alignment was cleared with ``restore_en`` set, and no frame
was committed after the release. Every run with the reset on edges 4 to 7
passes.

The checks that never failed on that RTL were seen to fail on planted
faults, each in a copy of ``sensor_ctrl`` of commit cd8e749 (``SEED=1``):

=========================================  ====================================
Fault                                      Failing checks
=========================================  ====================================
``restore_en`` cleared by a domain reset   36: ``restore_en`` after training
                                           on edges 4 to 7, and ``restore_en``
                                           and calling again in every restore
                                           and realignment run
edge count held at 0, so that every copy   68, among them trained again and
is refused                                 saved on every edge
=========================================  ====================================

A copy refused only while ``sensor_arst_n`` is low at its own edge, without
the count of the last eight edges, passes every check, because the bench
holds the reset for 40 cycles as the sequencer holds it for 32.

``tb/sensor/run_calib.sh`` runs ``tb_calib``. It drives both taps with values
drawn from a small set, so neighbouring wells hit one bin at every spacing,
and leaves a gap on ``gap_request`` as the receiver does. While frames run
it reads raw histogram 0, a column sum and the joint histogram in turn, 360
to 600 cycles apart as the SPI port spaces them, and each read must be
answered within 24 cycles. It stops in mid-frame and then compares every bin
through the page window and every moment with a reference count. It repeats
the comparison after a clear.

``tb/sensor/run_ooc.sh datapath`` and ``tb/sensor/run_ooc.sh calib`` place
and route each unit alone at 200 MHz (``SEED`` selects the seed).
``tb/sensor/run_phy_place.sh`` places ``sensor_phy`` on the sensor pins of
``constraints/pins.lpf`` and fails unless all seven lanes land in IOLOGIC
sites. The results are recorded in ``runs/sensor-ooc.md``.
