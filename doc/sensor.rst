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
``sensor_rx``                 sclk     delay tap loader, word alignment, lane
                                       deskew, frame assembly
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
(``read_slang /usr/local/share/yosys/ecp5/cells_bb.v rtl/sensor/...``).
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
(LVDS25) in ``constraints/pins.lpf``. No buffer is instantiated for them. DELAYF is used in
``USER_DEFINED`` mode with ``DEL_VALUE = 0``. ``LOADN`` low returns it to that
value and each ``MOVE`` pulse with ``DIRECTION`` low adds one step. The loader
holds ``DIRECTION`` low and keeps each ``MOVE`` pulse four cycles high and four
cycles low, so the result does not depend on which edge of ``MOVE`` the cell
acts on.

Sensor link
-----------

The link format is that of the interface chapter (Sensor link). The receiver
adds these assumptions about the sensor tile:

* When training ends, every lane carries a word other than TRAIN in the first
  slot after the last TRAIN slot. The word offsets are timed on that edge.
* The skew between any two lanes is less than four word slots (48 bits).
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
2. Each lane steps its bit slip until it has seen TRAIN in 17 slots in a row.
3. When all seven lanes are locked, the receiver notes the slot in which each
   lane first shows a word other than TRAIN. The lane that ends last gets word
   offset 0 and every other lane gets the number of slots by which it ended
   earlier. If the lanes end more than three slots apart, training starts over.
4. After seven slots, in which the word delays fill, ``trained`` and ``aligned``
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

The DELAYF taps are not learned by the receiver. You set them through the
``TAP`` registers, for example from an eye scan that steps a tap and watches
``lane_locked`` during training. A written tap reaches the DELAYF only with
the load command, or at the release that starts a training. A restart that
restores the alignment loads the taps saved with it instead, because each
lane's slip holds only for the tap it was learned with. Moving a lane's tap
across a bit boundary moves its data by one bit, while the common slip search
corrects the sync lane alone. To use new taps after training, you write them
and retrain. A load command after training shifts the lanes at once and is
not saved with the alignment.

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
counted, ``overflow`` pulses, and the rest of the frame is dropped and closed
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

==========================================  ==============================
Step                                        Bound
==========================================  ==============================
Window running when the clock returns       81.92 µs
Eight good windows                          655.36 µs
Restart sequence, 64 ctrl cycles            1.28 µs
Reset synchronizer and tap loader,          6.9 µs
1,032 ``sclk`` cycles
Common slip search, up to one line          about 4 µs
Wait for the next FS, one frame period      2,000 µs
Receive the frame up to PIX_FRAME_END       2,000 µs
Total                                       about 4.75 ms (2.4 frames)
==========================================  ==============================

After a sync fault the first step does not apply, because the window restarts
when the hold begins, which gives about 4.67 ms. The remaining 7.6 frames are left to the
corner turn and the lanes.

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
                           the sensor domain in reset and with the load
                           command.
``tap_load_toggle``        a toggle. ``sensor_rx`` synchronizes it and loads
                           the taps on each change.
``restore_en``,            stable while the sensor domain is in reset and for
``restore_slip``,          1,100 ``sclk`` cycles after it ends.
``restore_word``           ``sensor_ctrl`` changes them only at a capture or
                           on a register write.
=========================  ==================================================

``sensor_ctrl`` synchronizes ``rx_sync_fault``, ``rx_trained`` and
``rx_aligned`` with two flip-flops. It copies ``rx_learned_slip`` and
``rx_learned_word`` three ctrl cycles after the synchronized ``rx_trained``
rises, when they have been stable for at least eight ``sclk`` cycles, and
saves its own ``tap_value`` with them.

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

Parameters ``COLS`` (384) and ``ROWS`` (512). Every port is on ``clk``
(``sclk``), and ``rst`` is the synchronized sensor reset, active high.

=====================  ====  =====  ==========================================
Port                   Dir   Width  Function
=====================  ====  =====  ==========================================
``rx_bits``            in    7x4    from ``sensor_phy``
``dly_loadn``,         out   7      to ``sensor_phy``
``dly_move``,
``dly_direction``
``tap_value``          in    7x7    DELAYF tap per lane
``tap_load_toggle``    in    1      load the taps on each change
``restore_en``         in    1      restore instead of training
``restore_slip``       in    7x4    bit slip per lane
``restore_word``       in    7x2    word offset per lane
``k00`` .. ``k11``     in    16     crosstalk and scale matrix, signed 2.14
``scale_shift``        in    5      ``sh``
``learned_slip``       out   7x4    bit slip in use
``learned_word``       out   7x2    word offset in use
``lane_locked``        out   7      lane sees TRAIN at its slip (training only)
``trained``            out   1      slips and offsets valid
``aligned``            out   1      word boundary found
``rx_state``           out   3      receiver state
``sync_fault``         out   1      sync fault since reset
``lb_*``               \     \      local register bus, see below
``pix_valid``          out   1      pixel stream to the corner turn
``pix_data``           out   34     tag in 33:32, payload in 31:0
``pix_ready``          in    1      from the sensor-to-sdram FIFO
``overflow``           out   1      one-cycle pulse per lost word
``raw_valid``          out   1      raw tap
``raw_data``           out   24     channel 1 in 23:12, channel 0 in 11:0
``raw_well``           out   18     well index in the frame
``raw_first``          out   1      first well of the frame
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
``sensor_rst_req``     out   1      hold the sensor domain in reset
``eclk_stop``          out   1      to ``sensor_phy``
``cdiv_rst``           out   1      to ``sensor_phy``
``restore_en``,        out   \      to ``sensor_datapath``
``restore_slip``,
``restore_word``,
``tap_value``,
``tap_load_toggle``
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
=====================  ====  =====  ==========================================

Registers
---------

``lb_addr`` is a word address. Every request is answered by one ``lb_ack``.
In ``frame_cond`` a register is answered two cycles after ``lb_req`` and a
table read three cycles after it finds a cycle without a well. ``sensor_ctrl``
answers in the next cycle. ``calib`` answers registers in the next cycle and
table reads when the table has a free cycle. Writes to read-only registers are acknowledged and ignored.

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

sensor_ctrl (ctrl domain)
~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ======  ======================================================
Address         Access  Contents
==============  ======  ======================================================
0x0000          RW      bit 0 monitor enable (reset 1), bit 1 hold the sensor
                        in reset; write-only commands: bit 2 retrain, bit 3
                        load the ``TAP`` registers into the DELAYFs, bit 5
                        clear the counters
0x0001          R       bit 0 ``sensor_rst_req``, bit 1 last window good,
                        bit 2 trained, bit 3 aligned, bits 6:4 sequencer state
0x0002          R       clock faults
0x0003          R       sync faults
0x0004          R       sensor releases
0x0005          R       edge count of the last window
0x0006          RW      bit 0 ``restore_en``
0x0008 + l      RW      ``TAP``: DELAYF tap of lane ``l`` (0 to 6), 7 bits,
                        for the next training or load command
0x0010 + l      RW      saved alignment of lane ``l``: bit slip in 3:0, word
                        offset in 5:4, tap in 14:8
==============  ======  ======================================================

Sequencer states are numbered HOLD 0, STOP 1, DIV_RST 2, DIV_REL 3, START 4
and RUN 5.

calib (sclk domain)
~~~~~~~~~~~~~~~~~~~

==============  ======  ======================================================
Address         Access  Contents
==============  ======  ======================================================
0x0000          RW      bit 0 enable; write-only command: bit 1 clear
0x0001          R       bit 0 counting, bit 1 clear in progress
0x0002          R       frames counted since the last clear
0x1000 + 8c     R       sum of channel 0 in column ``c``, bits 31:0
0x1000 + 8c+1   R       bits 35:32 of the last low word read
0x1000 + 8c+2   R       sum of channel 1, low word (high word at +3)
0x1000 + 8c+4   R       sum of squares of channel 0, low word (high word at +5)
0x1000 + 8c+6   R       sum of squares of channel 1, low word (high word at +7)
0x4000 + v      R       raw histogram of channel 0, bin ``v`` (0 to 4,095)
0x5000 + v      R       raw histogram of channel 1
0x8000 + j      R       joint histogram, ``j = 128 * (x1 >> 1) + (x0 >> 1)``
==============  ======  ======================================================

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
entered after. During a line the wait ends at the line gap, so a read takes
at most one line (about 390 cycles at full size). The high word of a sum or
sum of squares is the one latched by the last low-word read, so you read the
low word first and the pair is consistent.

Testbenches
-----------

``tb/sensor/run.sh`` builds ``tb_sensor`` with Verilator and runs it. The
bench drives ``sensor_tx``, a serializer model with per-lane skew, into
``sensor_phy`` with the ECP5 models, ``sensor_datapath`` (``COLS = 192``,
``ROWS = 4``) and ``sensor_ctrl`` with short windows (512 cycles, count 45 to
51, four good windows). The IDDRX2F model returns a random bit when the data
changed within 100 ps of the sampling edge, so wrong taps show as bit errors.
The bench writes the taps that centre each lane (25 ps per DELAYF step) and
checks every pixel word against its own reference of the conditioning
definition. The DELAYF model delays every edge in its own process, so a delay
longer than one bit is exact. Setting ``restart_delay`` of the CLKDIVF model
to 1 brings the divided clock back in its other phase after the next reset,
which shifts the gearbox of every lane by two bits. Any bench can set it with
``+clkdivf_restart_delay=1``. A test frame period is 800 slots (16 µs), so that the recovery
can be measured in frames.

=========================  ===================================================
Case                       Check
=========================  ===================================================
training                   lanes skewed by 0.2 to 28.9 bits align to one bit,
                           and the alignment is saved for restore
offset table               a written entry reads back, and a read in mid-line
                           is answered within the line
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
retrain                    retrain with the rewritten taps: every lane on the
                           same bit again, next frames exact
=========================  ===================================================

``tb/sensor/run_calib.sh`` runs ``tb_calib``. It drives both taps with values
drawn from a small set, so neighbouring wells hit one bin at every spacing,
reads from a bin at random times while frames run, stops in mid-frame, and
then compares every bin and every moment with a reference count. It repeats
the comparison after a clear.

``tb/sensor/run_ooc.sh datapath`` and ``tb/sensor/run_ooc.sh calib`` place
and route each unit alone at 200 MHz (``SEED`` selects the seed).
``tb/sensor/run_phy_place.sh`` places ``sensor_phy`` on the sensor pins of
``constraints/pins.lpf`` and fails unless all seven lanes land in IOLOGIC
sites. The results are recorded in ``runs/sensor-ooc.md``.
