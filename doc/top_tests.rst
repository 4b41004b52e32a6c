Top-level testbench
===================

The top-level testbench (``tb/top/tb_top.sv``) simulates the whole image,
``top`` with every unit, on short frames of 192 columns by 2 rows (384 wells,
six tile columns per lane). It drives the image only through its pins, with
the project's models around it:

==========================  ===================================================
Model                       Role
==========================  ===================================================
``sensor_tx``               sensor tile: seven skewed LVDS lanes, training,
                            framing codes, clock stop
``sdram_model`` (twice)     SDRAM A and B with timing checks and random
                            initial contents
``spi_master``              board microcontroller on the register port
``rgmii_rx``                host: preamble, FCS, Ethernet, IPv4 and UDP checks
``rgmii_phy``               PHY receive side: clock, frames and in-band status
                            on the receive pins
ECP5 models                 ``tb/models/ecp5_*.sv`` in place of the cells
==========================  ===================================================

The reference is the top-level model (``model/toplevel.py``). For every case
it writes the raw samples of each frame and well, the conditioning settings,
the two detector parameter sets and the expected records. After the
simulation it recomputes the expected records from the frames that the image
really committed.

Running it
----------

You run the short set with ``tb/top/run.py`` and the long set with
``tb/top/run.py --set release``. ``--case NAME`` runs one case and can be
repeated. ``--rtl FILE`` builds with ``FILE`` in place of the RTL file of the
same name, which is how a planted fault is tried. ``--part K/N`` runs every
Nth case of the set from the Kth. The runner builds the bench
with Verilator into ``build/top_tb`` (or the folder named by ``TOP_BUILD``),
prints every check as it goes and ends with ``N passed, N failed``. The
release set of ``make release`` runs in three parts side by side (suites
``top_release1`` to ``top_release3``, folders ``build/top_tb_release1`` to
``build/top_tb_release3``), because one runner reached 16 of the cases
within the suite's 5,400 s limit in run 18. Each part has its own folder,
because the short set and the other parts write the same case names. It exits non-zero on any failure, when a tool is
missing, when a build fails, or when a simulation ends without its closing
line.

The bench and the reference model are built for chains of eight. The runner
passes the chain length of the model's ``PC_CHAIN_LEN`` setting to Verilator
as the macro of the same name, so ``PC_CHAIN_LEN=7 tb/top/run.py`` builds
and checks the seven-state image in a build folder of its own
(``default_chain7``). The cases are not run at seven in CI.

``tb/top/sources.sh`` gives the sources: ``flow/rtl.f`` and the corner turn
from ``rtl/cornerturn`` once ``ct_engine`` is there. Without it the script
falls back to a stub in ``build/top_tb`` that accepts nothing, with which only
the configuration, training and trace checks can pass.

Bench parameters
----------------

=======================  ==========  =========================================
Parameter                Value       Reason
=======================  ==========  =========================================
``COLS``, ``ROWS``       192, 2      smallest frame the receiver and the
                                     corner turn accept
``SDRAM_INIT_WAIT``      300         the model's power-up wait is 296 cycles
``MONITOR_WINDOW``       512         count 48 at 150 MHz, good from 45 to 51,
                                     eight good windows take 82 µs
``POR_CYCLES``           16
Frame period             800 slots   16 µs, so recovery after a fault can be
                                     counted in frames (about five periods of
                                     good windows)
=======================  ==========  =========================================

The sensor lanes carry the skews of the sensor path testbench (0.2 to 5.1
bits). The receiver finds each lane's tap by its eye scan. The bench also
writes the centring tap of each lane to its ``TAP`` register, which the scan
leaves unused because the override is off.

Clocks
------

Each case sets its own clock profile under ``clocks`` in its case file. The
board oscillator (``clk50``) is off by ``osc_ppm`` and wanders around that by
``osc_wander_ppm`` in a sine of period ``osc_wander_us``. The sensor's
forwarded clock has the same three settings, as ``sensor_*``, in ppm of
600 Mb/s. Every edge is placed from a running sum of real half periods, so
the mean frequency is exact although edges fall on whole picoseconds.

The PLL model (``tb/models/ecp5_pll_sim.sv``) takes the mean of its last 64
input periods as its input period and derives its outputs from it. It locks
after 64 steady periods with a full window and drops lock on a period more
than 1,000 ppm from the mean, so it follows a slow drift without relocking.
The bench measures every clock from run start to the end of the case with
``clock_meter``.

================  ========  =========  ========  ==========  =============
Case              Osc ppm   Wander     Sensor    Wander      Sensor
                                       ppm                   against osc
================  ========  =========  ========  ==========  =============
baseline          -80       ±20        +300      ±100        fast
sensor_fault      +80       ±20        -300      ±100        slow
sdram_stall       +50       ±50        +100      ±300        both
sensor_stop       -50       ±40        -200      ±200        both
sensor_reset      0         ±100       +400      0           fast
overrun           +100      0          -400      0           slow
reset_sensor      +20       ±80        -100      ±300        both
reset_sdram       -30       ±70        +150      ±250        both
reset_eth         -60       ±30        -250      ±150        slow
reset_det         +60       ±30        +250      ±150        fast
bank_switch       -90       ±10        +50       ±350        both
relearn_raise     +20       ±80        -100      ±300        both
relearn_drop      -40       ±60        +200      ±200        fast
bank_eighth       +60       ±10        -40       ±300        both
restore_bit_off   +30       ±40        -100      ±120        both
reset_eth_fifo    +40       ±60        +220      ±90         fast
calib_tables      +40       ±30        -200      ±120        slow
overflow_status   -20       ±50        +350      ±40         fast
domain_resets,    0         0          0         0           nominal
link_load,
trace_parts,
netlist
================  ========  =========  ========  ==========  =============

The profiles stay inside the tolerances of the clock and reset plan
(±100 ppm and ±400 ppm), and together they reach both corners of each.

Sequence
--------

Every case runs the same sequence:

#. Read the ID register and write and read back the scratch register over SPI.
#. Read ``VERSION``, which must be 0x00030000, and ``CHAIN_LEN``, which must
   equal the chain length of the model's parameter banks. The runner passes
   that length as ``+model_chain_len``. When the two differ the bench prints
   its closing line and stops, because every record would differ for that
   reason alone.
#. Write the Ethernet addresses, ports, a flush time of 5 µs and the enable
   bit, and release the PHY reset through the MDIO window.
#. Write the conditioning matrix and shift, and apply them.
#. Write parameter set 1 into the shadows and apply it, then set 0, with
   ``t_start[d][p]`` at 0x12B + 8d + p - 1 at either chain length. The
   first apply fills bank 1 and the second bank 0, so each bank holds the set
   of its own number and bank 0 is in force.
#. Write the lane taps, send TRAIN until the sequencer has released the sensor
   domain and the lanes have had 20 µs to lock, and check that the receiver is
   trained and aligned and has saved its alignment.
#. Write the column offsets and read one back, and select eight wells for
   trace capture, or the first N wells of the frame with ``+trace_wells=N``.
#. Send one frame with the run disabled, which the corner turn drops, and
   check that the applied conditioning matrix was in force for it.
#. Set run enable, run start and trace enable, wait until the corner turn has
   finished its context sweep, and send the frames of the case.
#. Wait for the status datagram of every block that the model expects, or for
   the latency limit past the last block.

Checks
------

Every datagram that reaches the host model is taken apart as it arrives.

=================================  ==========================================
Check                              Rule
=================================  ==========================================
register port                      every access answers with status 0,
                                   except where a case expects an error
register map                       ``VERSION`` reads 0x00030000 and
                                   ``CHAIN_LEN`` the model's chain length.
                                   The bench keeps its own copy of these
                                   values and of the ``t_start`` stride
                                   rather than taking them from ``ctrl_pkg``.
training                           trained, aligned and alignment saved
trace                              every sample of every trace datagram is
                                   the raw value sent for that well and
                                   frame. Part ``p`` of a frame holds the
                                   entries from ``480 p`` on, every part but
                                   the last holds 480 samples without a flag,
                                   and all parts carry one frame number.
trace flags                        a frame shorter than the selection
                                   carries bit 2 in its last part. The
                                   datagrams with each flag bit are counted
                                   and printed, and the items, flags and part
                                   of each go to the run log.
link                               no bad FCS, no error symbol and no header
                                   fault in ``rgmii_rx``
datagram headers                   magic, version, item counts and sizes
                                   agree, and sequence numbers run on without
                                   a gap
status                             one status datagram per block, blocks in
                                   order, at least as many as the model
                                   decodes
records                            per well, the records received equal the
                                   model's records in frame order, bit for
                                   bit. The order across wells is free.
latency                            every record arrives within 500 frame
                                   periods of the end of the last frame it
                                   covers
SDRAM                              no timing violation and no lost contents
                                   in either model
frame map                          the frames that the image committed are
                                   the stimulus frames of the same number,
                                   less the nominal losses and up to 15 more
                                   after each sensor event. The count of every
                                   block must match its status word 1.
conditioning                       the applied matrix is active from the
                                   first frame after the apply and at the end,
                                   and the offset table still holds what was
                                   written
clocks                             sdram, eth and det carry the oscillator's
                                   offset within 2 ppm. Where a case keeps the
                                   sensor on one side of the oscillator, the
                                   measured mean lies on that side.
crossings                          no crossing port moves a word, request,
                                   answer, pulse or parameter bank while
                                   either side is in reset, and no settings
                                   copy taken in reset counts as loaded
PHY                                ``phy_rst_n`` stays high from run start
=================================  ==========================================

The crossing checks are bound into every instance of ``async_fifo``,
``cdc_regport``, ``settings_xfer`` and ``pulse_sync`` by
``tb/top/crossing_checks.sv``, and into ``top`` for the parameter bank
transfer, which has no det reset of its own. The runner compiles the file
with ``CROSSING_CHECKS`` defined. It watches 23 ports. A ``settings_xfer``
destination register is never reset and takes the power-up copy while its
domain is still in reset. That copy is counted but is not an error, because
``dst_loaded`` stays low until a copy arrives after the release, and that is
what the check holds it to.

The runner replays the model with that frame map, the bank of each block from
its status, and a restart in the next block for every group that a status
reports as skipped. A skipped group is left out of its block in the replay and
keeps the context it had before.

A slice also drops a group whose reads may hold an overwritten sample, and the
lane restarts it in the next block, but no status counts it. The bench logs
the drop counters of corner-turn register ``0x0009`` with every corner-turn
report (``M group_drops`` lines). A slice executes its groups in order and its
written frame only grows, so in an abandoned block the dropped groups of a
lane are the last ones it was sent, just below its skipped groups. For each
lane the runner tries every split of the lane's drop count over the abandoned
blocks, replays each group for every set of blocks that it can have left, and
requires exactly one split under which every group matches. The drops of that
split are then replayed as restarts, and every record is compared. Cases with
a held domain reset or without a record comparison skip this search.

The latency of a record is measured from the nominal end of its last frame,
``start + width - 1``, where frame ``n`` ends ``(n + 1)`` frame periods after
frame 0 started. The frame period is the median start-to-start time of the
frames sent, because the sensor clock is off its nominal rate. Frame numbers advance in real time, so this holds across a
sensor stop. At 500 frames per second the limit is the one second of the
requirements.

Held domain resets
------------------

The cases ``reset_sensor``, ``reset_sdram``, ``reset_eth`` and ``reset_det``
reset one domain alone in mid-traffic. The bench first reads the domain's
window once with the run going, with the SPI transaction started 5 ns after a
ctrl clock edge, and counts the ctrl cycles from the last address edge to the
toggle of the window's request (6 in every case so far). It then writes the
reset bit of ``CONTROL`` and, once ``domain_arst_n`` of the domain falls,
holds the reset by forcing that domain's bit of the ``fault_rst`` input of
``reset_ctrl``, as a fault of the domain would. While the reset is held it
reads ``STATUS`` (the domain's bit must be set), ``SCRATCH`` (the register
bus must answer) and the domain's window, which must answer with the error
bit alone.

The bench then starts one more read of the window, again 5 ns after a ctrl
edge, and removes the hold one ctrl cycle before the request is due to
toggle. The release of ``domain_arst_n`` and the request toggle then leave
the ctrl domain on the same edge. The det window's reset comes from its
two-flop synchronizer, which the request toggle's two flops match, so
``lb_req`` must rise at the first unit clock edge after the edge that
releases the window's reset. That is the earliest cycle in which the port can
issue. The sensor window's reset is a release copy one flop behind its
synchronizer (clock and reset plan, Resets), so the same request would meet
the release edge itself, and a ctrl cycle is three unit cycles. In the sensor
case the bench therefore lets the window's request synchronizer take the
toggle one edge late, as any synchronizer may (control chapter, FIFO proof),
which puts ``lb_req`` in the first cycle after the release. A read that
lands earlier is answered with the error bit and a later one with status 0,
and a miss moves the release by one ctrl cycle and repeats the reset, up to
three times. The eth domain has no window, so its case
checks the register bus and ``STATUS`` while held and that
``eth_settings_loaded`` is high 5 µs after the release.

The sdram domain has no window either. The corner turn's registers belong to
its planner, which runs on the ctrl clock, so window 5 (``0x7000``) stays up
while the slices are held. The error-bit and first-cycle checks therefore do
not apply to the sdram case. It reads register ``0x0000`` of the corner turn
instead, before the reset, while it is held and once ``sdram_rst_n`` has
risen again. Every read must answer with status 0, and bit 6 (slices in
reset) must read 0, 1 and 0. While held, the window's own reset
(``lb_rst_n[5]``) must be high and ``sdram_rst_n`` low, so the check fails
if the window is ever moved back into the sdram domain. The release is not
timed against an access.

The runner then checks records and status flags by domain:

=========  ==================================================================
Domain     Rule
=========  ==================================================================
sensor     the frames lost are derived from the logged events (see Resets
           in one run), flag their blocks as faulted, and only blocks
           released after the reset. Every record is compared, and calling
           resumes within ten frames.
sdram      block numbers continue across the reset, because only power-up and
           run start restart frame numbers. Every record is compared with a
           replay of the reset (see below).
eth        every record is compared, less those that the specification
           loses (see below). No flag changes.
det        exactly one block, released after the reset, is abandoned. Each
           group of 16 wells equals either its nominal records or its nominal
           records up to the abandoned block followed by a restart in the next
           one, and at least one group restarts. No fault flag changes.
=========  ==================================================================

The bench also logs every record that enters a record FIFO and every one
that leaves it (``Y`` and ``X`` lines of ``received.txt``) for the eth rule.
The runner splits the records at the close of the eth crossings. A record
written before the close must either arrive before the eth domain is
released or never arrive, one that sat in a FIFO when ``domain_arst_n``
asserted must never arrive, and every record written after the close must
arrive. The records that never arrive are taken out of the expected ones and
the rest are compared bit for bit. The case ``reset_eth_fifo`` holds the
packetizer's ``rec_ready`` low from frame 133 until the reset asserts in
frame 135, so that the FIFOs hold records at the reset, and it also requires
at least 16 of them there.

The replay of an sdram reset follows the corner turn's rules for the reset.
The planner keeps its frame numbers and forgets its valid history, so a block
released before the reset keeps its valid mask, and every block released
after it sees the frames numbered before the reset as invalid. Frames that
start while the slices are in reset are missing. The planner also clears the
context bit of every group, so the groups of the first block released after
the reset read no context and start from initial values. The model takes
this as a pair (block, frame): from that block on, every frame numbered
before that frame is invalid (``--forget`` of ``model.toplevel``). The
runner then compares the records that end before the first frame that the
block commits, and all later ones, with the replay bit for bit.

The specification leaves three things that the runner must find or assume:

* The first frame committed after the reset. The runner searches it from the
  frame in progress when the reset is asserted to 15 frames after the one in
  progress at the release, and takes the frame whose map gives every block
  the valid count of its status word 1. In reset_sdram exactly one frame
  fits.
* The first block released after the reset. A block is released when its
  last frame resolves, so the runner takes the first block whose last frame
  ends after the reset is asserted. A reset within a few microseconds of such
  an end could be placed on either side, and the case keeps clear of one.
* What a block that is live at the reset delivers. The planner abandons it,
  and its skipped groups restart in the next block as after an overrun. In
  reset_sdram the lanes have finished block 0 before the reset, so no block
  is abandoned. ``reset_sdram_group`` resets while the lanes decode block 1
  (see Resets inside a group or a trace frame).

Resets inside a group or a trace frame
--------------------------------------

``reset_sdram_group`` runs 520 frames at 250 slots (5 µs), so that each lane
decodes a block in about 283 µs of the 480 µs between releases. The bench
follows the words that each lane takes from its input queue, 1,096 per group
(8 header, 64 context and 1,024 sample words), and logs every group with the
words that it got before the sdram crossings closed (``group_in`` lines).
120 µs after the first group of block 1 reaches the lanes, once both lanes
have taken fewer than 64 words of a group, it writes ``CONTROL`` bit 9. The
crossings close about 5.8 µs later, and the case fails unless both lanes
then hold part of a group.

The runner replays the reset as for reset_sdram, with one more rule. A group
of a block released before the close that a lane had not taken whole is not
decoded in that block: the group that the close cut, and every group that
the slices had not yet sent. At the end the bench reads register 0x000A of
the corner turn. Each lane's count of unmatched write-backs must equal the
groups that the lane had taken whole before the close and not begun to
write back, plus one for a write-back that the close cut, and no write-back
may be torn. The bench then writes a run start, which must clear bit 5 of
register 0x0000 within 200 µs.

``reset_eth_trace`` traces wells 0, 5, 100, 320, 340, 360 and 383, the last
three in the last sixth of the frame, and writes ``CONTROL`` bit 10 so that
the reset reaches the sequencer at slot 50 of frame 150. It takes the SPI
port ahead, so that no other access delays the write. The bench logs every
word written into the trace FIFO and every change of the FIFO's write-side
open flag. The runner requires that the frame in which the eth crossings
close had samples written before the close and at least two after the
FIFO reopened, that exactly one datagram of that frame arrives with the
samples written after the reopening, which are the tail of the list, and
flag bits 0 and 2, and that the next frame arrives whole. The bench accepts
a datagram with flag bit 0 whose samples are a later run of the list, and
logs the list entry of its first sample. Records are compared by the eth
rule of Held domain resets.

On commit a48be86 (bench of this section, each case run alone) both cases
fail:

=================  ==========================================================
Case               Failed checks
=================  ==========================================================
reset_sdram_group  33 passed, 4 failed. The crossings closed with 524 and 503
                   words of groups of block 1 in lanes 0 and 1. Write-backs
                   10 and 10 unmatched against 2 and 2 owed, and the run
                   start still pending after 202 µs (state 0x2B). Blocks 3
                   to 6 skip all 12 groups of each lane, so six blocks are
                   abandoned, and 2,272 records arrive against 2,351
                   expected, with 117 wells differing (well 0 has a record
                   of block 1 starting at frame 96 that the replay does not
                   give).
reset_eth_trace    38 passed, 1 failed. The crossings closed 930 ns into
                   frame 150 with 3 samples of the frame in the FIFO, which
                   opened again 1,165 ns later, and 4 samples and the
                   trailer were written after that. No datagram of frame 150
                   arrives. Frame 151 arrives whole.
=================  ==========================================================

With the lane and slice of commit 8b268fe every check of
``reset_sdram_group`` passes. The lanes take 524 and 503 words of their
groups before the close, 5,738 records match the replay bit for bit, each
lane counts 2 unmatched write-backs against 2 owed, and the run start is
done 15 µs after its write. With the trace capture of commit e2921d6
``reset_eth_trace`` ends ``39 passed, 0 failed``, and frame 150 arrives as
one datagram of list entries 3 to 6 with flags 0x05.

Resets in one run
-----------------

The ``domain_resets`` case resets the sensor, sdram, eth and det domains
through the control register, 40 frames apart from frame 110. The runner
derives its frame map from events that the bench logs inside the image, by
the rule of the specification (Frames lost to a domain reset), and
reset_sensor and sensor_reset use the same sensor rule. The bench logs the
close of each domain's crossings (``far_hold`` rises), the assertion and
release of ``domain_arst_n``, every ``PIX_FRAME_END`` that leaves a pixel
queue, every ``START`` that the planner takes with its slice and sequence
number, the end of the planner's sweep, every block release, every rise of
``aligned`` and every FS that the receiver decodes. No guard band of the
bench's own is left. Where an event cannot be placed by the rule, the case
fails.

===========================  ================================================
Quantity                     Rule in the runner
===========================  ================================================
last frame kept before the   the last frame whose ``PIX_FRAME_END`` left both
sensor reset                 pixel queues before the sensor close
start lists across a cut     a start from the cut frame on that one slice
frame                        brought and the other lost must reach the
                             planner before the other slice's first start
                             after the cut, otherwise undecided
last frame lost after the    the frame before the first FS that the receiver
sensor release               decodes after ``aligned`` rises, counted from
                             the last release where a held reset was
                             repeated. It must be the
                             frame that the tap load (1,032 to 1,100
                             ``sclk`` cycles) and slip search (2 to 14 DATA
                             slots) figures give whenever they give one
                             frame.
first frame after the        the frame whose ``START`` both slices bring to
sdram release                the planner first after its sweep. Undecided
                             when the two slices' first starts after the
                             sweep are of different frames. The sweep must
                             end 17 + 12 ctrl cycles after the release,
                             within half a cycle.
first block released after   the first block that the planner had not
the sdram reset              released before the sdram close
===========================  ================================================

``tb/top/planted_logs.py`` checks these rules on the logs of a finished
release run. It plants a fault in a copy of each log (a lane that did not
move, a second lane realigned, an eye scan, an alignment one frame late, a
pixel queue end left out, a start that one slice brings late, a slice start
after the sweep left out, a sweep one ctrl cycle late or missing, a record
written after the eth close that never arrives, a record from a FIFO that
arrives, more records wanted in the FIFOs than held) and requires the
runner's rule to reject every plant and accept every log as it was written.
You run it with ``--cases`` set to the ``cases`` folder of the run.

The map must give every block the valid count of its status word 1. The
records are then compared in two parts. Records that end before the first
frame lost to the sensor reset must equal the nominal ones. After it, every
group of 16 wells must equal either its nominal records or those of a
restart after the block that the det reset abandoned, less the records that
entered a record FIFO before the eth reset and never arrived.

A group that the det reset takes from a block that read no context, here the
first block after the sdram reset, writes no context back, so its restart in
the next block reads none either. The replay of the restart follows this. In
the first run of the derived map the replay kept the context from before the
sdram reset instead, and the 8 groups that the lanes lost matched neither
outcome. The replay closed every pulse that was open at the end of block 0
with a truncated record, which the design does not send.

Parameter bank switches
-----------------------

The ``bank_switch`` case writes a parameter set into the shadows 40 frames
ahead and applies it so that the apply lands at a chosen slot of a chosen
frame, counted from the frame's real start. It switches three times. Set 1
is applied in frame 170, in the middle of block 1. Set 0 is applied in the
idle time of frame 318, about 6.6 µs before block 2 is released with the end
of frame 319. Set 0 is applied again in frame 415, about 6.4 µs after block 3
is released, so it fills bank 1 with set 0 and the bank index alone no longer
names the set.

The bench logs every change of ``param_bank`` in the sdram domain. Each
change must take effect at the first block released after it, where block
``k`` is released at the end of frame ``96k + 127`` at the pins, and a change
within 4 µs of a release fails as undecidable. The runner gives the reference
model the set that each block was decoded with: bank 0 holds set 0 and bank 1
set 1 before the run, and each change of bank between consecutive status
datagrams takes the set of the next apply. Records are compared bit for bit.

The ``bank_eighth`` case switches between sets that differ most in the
transitions of the eighth chain state (see the decoder models chapter,
Parameter quantization). Set 1 is applied in frame 170, so blocks 1 and 2
are decoded with it, and set 0 is applied in frame 350, between the releases
of blocks 2 and 3. It runs at the low SNR level, where the calls depend most
on the transition costs. A reference model that decodes set 1 with the costs
of set 0 on the edges of the eighth state (its entry, stay and exit) gives
633 of the 7,249 expected records differently for the same frames and sets
per block, so the case catches a lane that takes those costs from the wrong
bank. ``tests/test_toplevel_model.py`` checks this on every run. The run
below was also replayed once through the runner's comparison with that
model, which failed with ``7249 records against 7234 expected, 53 wells
differ``, while the model as built matched every record.

Cases
-----

================= ============================================================
Case              Stimulus and extra checks
================= ============================================================
baseline          320 frames at mid SNR, three full blocks, and the end of the
                  run released by the frame watchdog
sdram_stall       as baseline, with one more refresh owed by each controller
                  every 130 cycles, eight times its own rate. The bench
                  forces the controller's refresh timer two counts short of
                  the interval for one cycle, because Verilator cannot set a
                  parameter two levels down.
sensor_stop       sensor clock stopped for 500 frame periods at frame 150,
                  then 250 more frames and the end of the run. Calling must
                  resume within ten frames of the first frame after the stop.
                  The stop lasts the time of 500 frames of the transmitter's
                  own clock edges, with its offset and wander, and frame 650
                  follows at once, so the sensor keeps its cadence across the
                  stop. Up to 15 frames from frame 650 may be lost while the
                  receiver trains again.
sensor_fault      line start code in the middle of frame 106 (block 1, frame
                  96k+10). Calling must resume within ten frames of the next
                  frame.
sensor_reset      sensor domain reset through the control register in the
                  middle of frame 120, with the level of the pixel FIFO
                  logged. The lost frames are derived from the logged events
                  (see Resets in one run) and every record is compared.
overrun           the record path held off for 300 frame periods, so the
                  record FIFOs fill, the lanes stall and the writer overruns
                  the blocks they hold. The bench forces the packetizer's
                  ready flop (``rec_ready``) low, as a full record ring would.
                  Every record is compared, with the groups that the slices
                  dropped found as described under Checks.
domain_resets     the sensor, sdram, eth and det domains reset through the
                  control register one at a time, 40 frames apart, from frame
                  110. After each write the bench reads that domain's window
                  four times (``0x3000``, ``0x7000``, ``R_ETH_CTRL`` for eth,
                  which has no window, and ``0xA000``). Every read must
                  complete, and the distance from the release to the first
                  access that reaches the unit is printed. The corner-turn
                  window answers from the ctrl domain, so no distance is
                  printed for the sdram reset. One cut frame at the host is
                  allowed for the eth reset. The frame map is derived from
                  the reset times and every record is compared (see Resets
                  in one run).
link_load         320 frames at the worst record density with every well of
                  the frame selected for trace, at a frame period of 2,000
                  slots. Every trace datagram must hold all 384 samples with
                  no flag, the trace must cover every frame from the first
                  traced one to the last once, and each lane's running record
                  index must run from 0 without a gap or repeat. The
                  stimulus must offer at least 20 pulses per well per second.
                  The record density and the link use are printed.
trace_parts       240 frames of 768 wells (``ROWS`` 4) at 1,600 slots, 600
                  wells traced in two parts per frame, the list length written
                  inside frame 40 and the trace path stalled from frame 100
                  (see Trace parts and flags)
relearn_raise     420 frames. After the data of frame 149 the sensor domain is
                  reset and the period goes from 800 to 1,280 slots (see Frame
                  period changes).
relearn_drop      as relearn_raise, with the period lowered to 560 slots
reset_sensor      sensor domain held in reset from frame 120 (see Held domain
                  resets). The lost frames are derived from the logged
                  events, and calling must resume within ten frames of frame
                  122.
reset_sdram       sdram domain held in reset from frame 160, 420 frames
reset_eth         eth domain held in reset from frame 135, while records flow.
                  One cut frame at the host is allowed.
reset_det         det domain held in reset from frame 140, while the lanes
                  decode block 0
bank_switch       520 frames with three parameter bank switches (see
                  Parameter bank switches)
bank_eighth       520 frames at the low level with two switches between sets
                  that differ in the eighth state's transitions (see
                  Parameter bank switches)
restore_bit_off   sensor clock stopped for 20 frame periods at frame 150,
                  and the skew of lane 3 grows by exactly one bit period
                  while it is stopped, so the restored tap samples that lane
                  one bit late (see Restore one bit off)
reset_eth_fifo    eth domain held in reset from frame 135 while the record
                  FIFOs hold the records of two frame periods (see Held
                  domain resets). One cut frame at the host is allowed.
pause_short       repeated PAUSE frames of 10 to 90 quanta at the busiest
                  record load (see Network receive cases)
pause_max         one PAUSE of 65,535 quanta at the busiest record load
pause_ignored     PAUSE frames with a bad FCS, to another address and to the
                  broadcast address, then two good ones
link_overload     the whole frame traced at 800 slots, so that the link
                  itself cuts trace frames
arp_echo          ARP and echo requests at the busiest record load, every
                  reply checked byte for byte
calib_tables      240 frames. Before run start one frame of known wells is
                  counted and the calibration tables are read through
                  window 3, and from frame 24 table reads are timed into the
                  lines (see Register cases)
overflow_status   240 frames, after 155 pixel overflows before run start
                  (see Register cases)
reset_sdram_group 520 frames at 250 slots, sdram domain reset while both
                  lanes take in a group of block 1, then a run start (see
                  Resets inside a group or a trace frame)
reset_eth_trace   eth domain reset at slot 50 of frame 150 while the frame's
                  trace crosses. One cut frame at the host is allowed.
================= ============================================================

The short set (CI) is baseline and sensor_fault, one with the sensor fast
and one with it slow against the oscillator, and pause_ignored, the shortest
case of the receive path. The release set runs every case but netlist, which
``tb/top/netlist.sh`` runs.

Register cases
~~~~~~~~~~~~~~

The actions of calib_tables and overflow_status are in
``tb/top/register_cases.svh``. The bench keeps its own copy of the
calibration map of window 3 (the page register at offset 0x0003 and the page
window at 0x0800) and computes every expected value from the conditioning
definition of the sensor chapter, with the stimulus's matrix, shift and
offsets.

calib_tables first runs these steps with the run stopped:

#. Clear the calibration and poll until the clear is done. The frame count
   must read 0 and every histogram word that the next frame hits must read 0.
#. Set the enable bit, send one frame of the bench's own wells and clear the
   bit again. Channel 0 takes seven values (100 in 144 wells) and channel 1
   six, so each bin counts many wells. The frame count must read 1.
#. Read through the page window every histogram word that the frame hit,
   its two neighbours and both ends of each histogram, and all eight moment
   words of columns 0, 1, 2, 97, 190 and 191, low word first. Every value
   must equal the bench's count, and the page register must read back.
#. Clear again, after which the same words must read 0.

Then, from frame 20 on, the calibration counts. From frame 24, one read per
frame is timed to reach its unit 16 to 96 wells into line 0 or 1, where the
well stream leaves the tables no free cycle until the line gap, 1.3 µs later
at the bench's 192 wells. The reads rotate over a ``frame_cond`` offset
(window 2), the channel 0 sum of a column that the line has not yet reached,
and a word of each histogram that the frame itself never hits. Their
expected values follow from the frames counted before. The bench notes the
frame, line and well at which each read reaches its unit. A read that
another access of the bench delays out of its place is retried in a later
frame. 48 reads must land within the first 130 wells of a line, and every
read must answer with status 0 and the expected value. At the end the frame
count must equal the frames sent while the enable bit was set.

overflow_status makes 155 one-cycle pixel overflows with the run stopped.
For each, the bench sends a frame and forces ``pix_ready`` low for one
sensor cycle under a pixel word (a probe, left out of the netlist build),
with ``IRQ_MASK`` bit 15 set. One µs later it reads ``STATUS`` and writes
bit 15 back with 1. ``mcu_irq`` must rise within 140 ns of the lost word and
stay high until the write, ``STATUS`` bit 15 must read 1 before the write and
0 after it with ``mcu_irq`` low, and the overflow count of ``frame_cond``
must rise by 155.

Restore one bit off
~~~~~~~~~~~~~~~~~~~

In ``restore_bit_off`` the sensor model adds one bit period (1,666 ps) to the
skew of lane 3 while its clock is stopped. The clock monitor holds the sensor
domain in reset, and the restart restores the saved taps and slips, so lane 3
is sampled at its eye centre but one bit late. The first FS check after the
restore must find it (see the sensor chapter, First FS check), drop that
frame and commit the next one. The runner derives the frame map from the
logged return of the clock, rises of ``aligned`` and the FS codes that the
receiver decodes:

* every frame sent from the return of the clock up to the first FS decoded
  after ``aligned`` rises is lost,
* that FS is checked and its frame is lost too, and ``aligned`` must rise
  again before the next FS,
* the frame of the next FS is the first that can be committed.

The map must give every block its status count, and every record is
compared. The bench reads register ``0x0007`` of the sensor window at the end
and counts entries into the eye scan (receiver state 8) from run start. The
runner requires one realignment, of lane 3 alone, and no eye scan, and
calling must resume within ten frames of the return of the clock. The
measured sensor rate includes the stop, so the case sets clocks whose range
straddles the oscillator and the rate is printed, not checked.

In link_load the whole bench frame is selected, because it holds 384 wells,
fewer than the 1,024 of the specification. Each frame therefore gives one
trace datagram of 384 samples, 1,234 bytes on the wire. Each lane decodes
its 12 groups of a bench block in 12 x 2,063 cycles at 87.5 MHz (283 µs). The
density per well and frame is that of the full size, so the records come at
the full-size rate of about 700 Mb/s on the wire while the lanes decode. At the
usual period of 800 slots the trace alone would take 617 Mb/s and the link
would be over-subscribed in every decode burst. At 2,000 slots (40 µs) the
trace takes 247 Mb/s, and the link runs near 1 Gb/s through each burst.

The stimulus generator takes a mean pulse rate per well and second (spec key
``rate``) and sets the probability of staying at steady baseline from it. A
cycle of a well is its stay at steady baseline, the walk from the entry
position to the end of the chain (5.04 frames), the stay at the end (5.39
frames on average over the four dyes) and three baseline steps, so 20 pulses
per well per second (0.04 per frame, a cycle of 25 frames) needs 11.57 frames
at steady baseline, a stay probability of 0.9136. Over 20,000 frames the
generator gives 20.03. link_load sets 20, and its 320 frames offer more,
because every well starts at steady baseline and its first cycle lacks the
three baseline steps. The runner reads the true pulse count of the stimulus
and fails the case below 20 per well per second.

Trace parts and flags
---------------------

The bench frame of 384 wells cannot fill more than one trace part, so
trace_parts builds the bench with ``ROWS`` set to 4 (``parameters`` in the
case file, given to Verilator as ``-G``). It selects the first 600 wells, so
each frame leaves as a part of 480 samples and one of 120. It runs at a
frame period of 1,600 slots and at 5 pulses per well per second, so that
records and trace together stay below the link rate through every decode
burst and no frame is cut outside the stall.

=====================  ======================================================
Action                 What the runner requires
=====================  ======================================================
every frame            parts 0 and 1 in order with one frame number, 480 and
                       120 samples, flags only on part 1
list length written    flag bit 1 on the frame in whose capture the write
inside frame 40        landed and on no other. The bench times the write 2 µs
                       after the frame's start and logs where it was taken.
trace path stalled     the packetizer's ``trace_ready`` flop is held low for
from frame 100         four frame periods, so the trace FIFO fills. Flag bit
                       0 only on frames of the stall or the one after its
                       release, each shorter than the selection and with bit
                       2. The frames without a datagram must all lie in the
                       stall and equal the skipped count of trace register
                       ``0x0402``, and the frames with bit 0 the cut count of
                       ``0x0403``. Every frame that starts two periods after
                       the release is whole.
=====================  ======================================================

The frame that starts with the release can be cut too, because the trace
FIFO needs most of a frame period to empty on the link.

Frame period changes
--------------------

relearn_raise and relearn_drop reconfigure the sensor in mid-run as a host
would. After the data of frame 149 the bench writes a sensor domain reset,
and from frame 150 on it sends the frames at 1,280 or 560 slots instead of
800. The interval from the start of frame 149 to that of frame 150 is the
first at the new period.

The runner takes the frames that the sensor reset loses from the reset
times, as in domain_resets, and numbers every frame that arrives by the
watchdog rules of the corner-turn chapter (Period changes). Each start is
numbered one above the last number, plus one for every deadline that passed
before it. A deadline falls 1.5 learned periods after the previous start, and
each further one a period later. Two intervals in a row that are more than
1/8 off the period and agree within 1/16 of the first teach their mean. A
start within 2% of a period of a deadline is undecided and fails the case.

=============  ==============================================================
Case           Frames at the new period, as the rules give them
=============  ==============================================================
relearn_raise  frame 150 lost to the reset, 151 numbered 152 (150 and 151
               missing), 152 numbered 154 (153 missing), 153 numbered 156 (155
               missing) and relearned, every later frame ``k`` numbered
               ``k + 3``
relearn_drop   frames 150 and 151 lost to the reset, 152 numbered 151 (150
               missing), every later frame ``k`` numbered ``k - 1``,
               relearned at frame 154
=============  ==============================================================

The map must give every block its status count, and every record is
compared. The first frame committed at the new period must come within ten
frames of the first frame that starts after the release, and the last read
of corner-turn register ``0x0003`` must be the new period within 1%, with at
least one relearn in register ``0x000E``. The latency of a record is counted
from the end at the pins of the last frame sent under its last frame number
or below it.

Network receive cases
---------------------

The receive pins of the image are driven by ``rgmii_phy``
(``tb/models/rgmii_phy.sv``), the receive side of the PHY. It forwards a
125 MHz clock whose edges come 2 ns after the data edges, as a PHY with its
receive clock delay on, and it sends the low nibble with RX_DV on the rising
edge and the high nibble on the falling edge. Between frames it drives the
in-band status of a gigabit full-duplex link, so ``RX_STATUS`` must read
0x36 before the first frame and at the end. The bench queues a frame from
its destination address on. The model adds preamble, SFD and FCS, flips one
FCS bit on request, keeps at least 12 idle bytes between frames and notes
when the last FCS byte leaves the pins. Every PAUSE and reply check is timed
from that moment.

The frames and actions of these cases and their bench checks are in
``tb/top/net_cases.svh``, which ``tb_top`` includes, and the runner's checks
in ``tb/top/net_checks.py``. ``rgmii_rx`` sets ARP and ICMP frames aside in a
queue of their own and checks every other frame as a datagram. Every case
runs at the record density of link_load (generator rate 20) and compares every
record with the model.

==============  ======  =======  ======  =========================================
Case            Frames  Period   Traced  Network stimulus
                        (slots)  wells
==============  ======  =======  ======  =========================================
pause_short     320     2,000    96      a PAUSE every 100 µs from frame 100 to
                                         frame 300, of 10 to 90 quanta, to the
                                         PAUSE and the own address in turn. Every
                                         fifth is cleared 8 µs later by a pause of
                                         0, and every seventh is loaded again
                                         15 µs later.
pause_max       560     5,600    384     one PAUSE of 65,535 quanta at frame 100
pause_ignored   240     2,000    96      PAUSE frames of 65,535 quanta at frame
                                         129 with a bad FCS, to 02-00-00-00-00-99
                                         and to the broadcast address, 80 µs
                                         apart. From frame 189, PAUSE frames of 20
                                         and 10 quanta to the PAUSE and the own
                                         address.
link_overload   320     800      384     none
arp_echo        320     2,000    96      requests from frame 20 (below)
==============  ======  =======  ======  =========================================

At 2,000 slots the lanes have ``96P - D`` = 3.56 ms of idle time in every
block period of 3.84 ms. The pauses of pause_short hold the link for about a
quarter of the time, under 1 ms per block period, so by the rule of the
specification (Pause reach) no block may be abandoned. With 96 wells traced,
the trace takes 74 Mb/s on the wire, so a pause or
a reply costs the records waiting time and nothing else, and the runner
requires every trace frame whole (the link_load check with 96 wells). The
runner also requires each lane's running record index without a gap and no
record datagram with flag bit 0 (``records_kept``).

PAUSE checks
~~~~~~~~~~~~

A quantum is 512 ns. For every PAUSE that the image must honour, the bench
checks these at the pins and in the registers:

=========================  ===================================================
Check                      Rule
=========================  ===================================================
pause rises                ``pause_active`` of ``net_top`` is high one quantum
                           and one eth cycle after the last FCS byte (a probe,
                           left out of the netlist build)
link stopped               no frame starts at the transmit pins from one
                           quantum and 64 ns after the last FCS byte until one
                           quantum before the pause expires or the next
                           honoured PAUSE arrives. The 64 ns cover a frame
                           granted in the cycle in which the pause rises.
link resumes               when ``pause_active`` falls while the framer offers
                           a datagram and the pins have been idle for 200 ns,
                           a frame starts within 400 ns
ignored frames             a frame starts within 100 µs of each PAUSE that the
                           image must ignore
``RX_PAUSE_FRAMES``        the honoured PAUSE frames sent, those of 0 included
``RX_PAUSE``               the last honoured pause time, timer 0 at the end
``RX_PAUSED_CYCLES``       the sum over honoured PAUSE frames of the pause time
                           or the time to the next honoured PAUSE, whichever is
                           shorter, within one quantum per frame and one cycle
receive counters           ``RX_GOOD``, ``RX_FILTERED`` and ``RX_FCS_ERRORS``
                           as sent, every other class 0, ``RX_STATUS`` 0x36
=========================  ===================================================

The one-quantum allowance of the paused cycles covers a load anywhere in the
first quantum and a timer that counts whole quanta. pause_ignored sends three
frames that the image must ignore and then two that it must honour, so a
receive path that ignores every PAUSE fails too.

One maximal pause
~~~~~~~~~~~~~~~~~

A pause of 65,535 quanta (33.55 ms) cannot be scaled down with the bench's
frame, so pause_max runs at 5,600 slots (112 µs), where it lasts 300 frame
periods, about the stall of the overrun case. The specification's reach of a
pause at the bench is ``128 P - D``, 14.0 ms at this period with the lanes'
283 µs per block, so the pause lies far beyond it. Block 0, released during
the pause, fits in the record buffers (1,046 records per lane) and the lanes
stall in block 1. The runner handles the abandoned blocks and the groups that
the slices drop as in the overrun case, and compares every record. It also
requires corner-turn register 0x0008 to count exactly the status datagrams
with the overrun bit. The latency limit stays at 500 frame periods, although
the pause keeps its real length while the bench's frame period is 18 times
shorter than the image's.

The trace rules of the specification (Pause reach, Trace) are checked with the
bench's selection of ``n`` wells, where a frame fills ``n + 1`` places of at
least 2,052 and at most 2,054:

* every frame that ends within ``W = floor(2,052 / (n + 1)) - 1`` periods of
  the start of the pause is whole (4 periods for 384 wells)
* every frame that starts ``K = floor(2,054 / (n + 1)) + 2`` periods after
  the start (7) and ends before the pause ends is skipped whole
* at most one frame that starts before the pause ends is cut, every cut
  frame is short and carries bits 0 and 2, and the cut and skipped frames
  equal trace registers 0x0403 and 0x0402
* trace is whole again after the pause, from a frame that is followed by at
  least ten whole ones. The specification gives no bound for the bench's
  backlog, so the time from the end of the pause is printed, not checked.

The pause start is taken as the end of the PAUSE frame for the first rule and
one quantum later for the second, and the end as one quantum before or after
the expiry, whichever keeps each rule safe.

Overloaded link
~~~~~~~~~~~~~~~

link_overload traces the whole frame at 800 slots. The trace then takes
617 Mb/s, and the records about 700 Mb/s while the lanes decode, so every
decode burst over-subscribes the link. Nothing is forced. The runner requires
flag bit 0 on at least one frame, each such frame short with bit 2, the frames
with bit 0 equal to trace register 0x0403 and the frames without a datagram to
0x0402, and every record compared and kept as above.

ARP and echo
~~~~~~~~~~~~

arp_echo sends each rule of the responders once, 300 µs apart, so that no
reply is still held when the next request comes. It then sends an ARP or echo
request every 200 µs until frame 300, from the host or from a second
requester (02-00-00-00-00-77, 192.168.10.77), with echo data of 0 to
1,472 bytes.

=========================================  =================================
Request                                    Outcome
=========================================  =================================
ARP for the own IP from the host           ARP reply to the host
echo with 56 and with 0 bytes of data      echo replies, the second padded
echo with 1,472 bytes from the second      echo reply to the second
requester                                  requester
ARP for another IP                         ignored, no count
echo with 1,473 bytes of data              service drop
echo with an IP option                     service drop
echo with a wrong ICMP checksum            service drop
echo of 1,000 bytes, then one of 18 bytes  first answered, second a service
right behind it                            drop, because the first reply is
                                           still held
ARP and an echo of 200 bytes back to back  both answered, ARP first
=========================================  =================================

The bench builds each owed reply from its request by the rules of the network
chapter (ARP and echo), with the ICMP checksum updated by RFC 1624,
equation 3, and compares every reply with it byte for byte, in order. A reply
must start at least 125 µs after the previous one, and no later than 12.3 µs
plus 1 µs after its request ended or the spacing allowed it. ``ARP_REPLIES``,
``ECHO_REPLIES`` and ``SVC_DROPPED`` must count the replies and drops owed,
and ``SVC_STATUS`` must read 0 at the end. ``RX_GOOD`` counts every request.

Runs of the receive path cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The five cases ran on commit 69baa6d, the merge of the receive path and the
services with this bench, as ``tb/top/run.py --case pause_ignored --case
arp_echo --case link_overload --case pause_short`` and, beside it on the same
build, ``--case pause_max``, on two cores. Together they ended ``228 passed,
5 failed``. They ran again with the same counts and figures on commit
e8a9424, which has the same design files and the top-level bench of the
derived resets, with the RTL plants below beside them. The five failures are
one check, the crossing check of every case: the own-address copy of
``net_rx`` (``mac_xfer``) was loaded while the eth domain was in reset, 173
times in each run, because its load flop reset to 1. Every other check
passed. The simulation times in the table are those of the first run, with
two simulations on two cores. The second run, with up to four, took 398,
754, 429, 377 and 1,648 s.

On commit 2e944ec, whose ``net_rx`` loads the address copy only outside the
eth reset, pause_ignored and pause_short ran as one runner (``98 passed,
0 failed``) and link_overload and arp_echo beside it on the same build
(``84 passed, 0 failed``), with the record counts and figures of the table.
The crossing check passed in all four. pause_max was not run on that commit.

==============  ===========  ===============================================
Case            Simulation   Result
==============  ===========  ===============================================
pause_ignored   235 s        all 3,817 records bit-exact, the link ran on
                             after the three ignored frames, the two good
                             ones stopped it, counters 2 good, 2 filtered,
                             1 FCS error, 2 PAUSE frames, 1,920 paused cycles
arp_echo        356 s        all 4,988 records bit-exact, 53 requests, 48
                             replies byte for byte (13 ARP, 35 echo), 4
                             drops counted, worst reply wait 6.4 µs
link_overload   184 s        all 4,968 records bit-exact, worst latency
                             149.0 frame periods. Frames 140 to 149 and 236
                             to 245, the first two decode bursts, lost trace:
                             9 cut with bits 0 and 2 and 6 skipped, as the
                             trace registers count.
pause_short     342 s        all 5,011 records bit-exact, 105 PAUSE frames
                             (80 pauses), no frame inside 89 pause windows,
                             62 resumes within 10 ns, 235,837 paused cycles
                             as expected, every trace frame whole
pause_max       1,084 s      block 1 abandoned, 2 groups per lane dropped and
                             restarted, all 8,453 records bit-exact, worst
                             latency 398.2 frame periods, 4,194,240 paused
                             cycles (65,535 x 64). Trace: frame 105 cut, 294
                             frames skipped, whole again from frame 400,
                             0.4 periods after the pause.
==============  ===========  ===============================================

The run of pause_max had a latency limit of 500 frame periods plus the pause;
the limit is now 500, which the worst record of that run meets. From these
times pause_ignored joins the short set, where it adds about four minutes,
and the other four run in the release set only.

The bench checks were each seen to fail on a fault planted in a copy of one
RTL file, given to the runner with ``--rtl``:

=====================================  =============  ============================
Fault in the copy                      Case           Checks that failed
=====================================  =============  ============================
``net_tx_arb`` ignores                 pause_short    link stopped (64 of 89
``pause_active``                                      windows had a frame start),
                                                      link resumes (no datagram
                                                      ever waited)
``net_rx`` counts two paused cycles    pause_ignored  ``RX_PAUSED_CYCLES`` (3,840
for one                                               against 1,920)
``net_reply`` sends TTL 63 in echo     arp_echo       replies byte for byte (35
replies, and ``net_tx_arb`` spaces                    wrong), spacing (1 reply
replies by 12,500 cycles                              100 µs after the one
                                                      before)
``net_rx`` loads the timer from a      pause_ignored  no pause after the ignored
PAUSE with a bad FCS                                  frames, link ran on, PAUSE
                                                      count, paused cycles, and
                                                      the trace of 46 frames lost
                                                      in the stop
=====================================  =============  ============================

No plant was tried for the rise of ``pause_active`` within one quantum, the
reply wait, the ``RX_PAUSE`` and ``RX_STATUS`` reads, the receive class
counters other than through the plant of ``net_rx`` above, or the service
counters.

``tb/top/net_plants.py`` plants faults in the logs of a finished run of
pause_short, link_overload and pause_max and requires each runner check to
pass on the log as it is and to fail on the plant. On the run above it ended
``14 passed, 0 failed``:

=========================================  ====================================
Plant in the log                           Check that fails
=========================================  ====================================
one record removed                         ``records_kept``, lane index
a record datagram with flag bit 0          ``records_kept``, flag
bit 0 cleared on every trace datagram      ``trace_loss``, bit 0 and counts
cut counter one too high                   ``trace_loss``, counts
a datagram for a frame inside the pause    ``pause_trace``, skipped and counts
the trace of frame 99 removed              ``pause_trace``, whole before, counts
                                           and recovery
abandoned-block register one too high      ``abandoned``
=========================================  ====================================

Netlist smoke test
------------------

``tb/top/netlist.sh`` synthesizes the top level at the bench's frame size
with ``synth_ecp5`` and writes the netlist as Verilog. It then builds the same
bench with ``NETLIST`` defined, which instantiates ``top`` without parameters
and drops the few hierarchical references of the fault cases, and runs the
``netlist`` case. That case is the baseline stimulus cut to 40 frames at a
frame period of 400 slots, so it decodes one block and its end-of-run block.

The netlist of ``make synth`` cannot stand in for the bench's own, because it
is built for the full frame of 384 by 512 wells, and 40 frames of that size
are far beyond a gate-level run. The script therefore synthesizes once more,
and it keeps the netlist and the bench build while their inputs are unchanged
(a content stamp beside each). Each of its three steps has a limit of its own,
and a step that reaches it fails with its name:

=============================  =========  =======================  ==================================================
Step                           Limit (s)  Setting                  Kept while unchanged
=============================  =========  =======================  ==================================================
synthesis                      1,500      ``NETLIST_SYNTH_LIMIT``  sources, parameters, Yosys version
bench build                    1,800      ``NETLIST_BUILD_LIMIT``  netlist, models, bench, options, Verilator version
run of the ``netlist`` case    1,800      ``NETLIST_RUN_LIMIT``
=============================  =========  =======================  ==================================================

The three limits add up to 5,100 s, below the suite's 5,400 s. The build runs
``NETLIST_JOBS`` compiler jobs (4 unless you set it), and ``NETLIST_OUT``
moves the work folder from ``build/top_tb/netlist``. Verilator writes the
netlist's code in files of about 5,000 statements and functions of about
1,000 (``--output-split``, ``--output-split-cfuncs``), compiles every file on
its own (``--output-groups 0``), the fast code at ``-Os`` and the rest at
``-O0``. By default it joins the code into one file per job, and one such file
took most of the build. The run record Netlist smoke test build gives the
times of both ways.

The netlist cells are simulated with the Yosys ECP5 cell library
(``cells_sim.v``) for LUTs, flip-flops, carry chains and distributed RAM, and
with the project's models for PDPW16KD, MULT18X18D, the PLL, the DDR cells
and the LVDS input path. The model of MULT18X18D in ``tb/models/ecp5_sim.sv``
bypasses or registers each stage on CLK0, because synthesis infers
multipliers with unregistered stages as well as the registered ones of
``dsp_mult``. DP16KD needs a model of the bench's own, because the library
declares it without a body. ``tb/models/ecp5_ebr_sim.sv`` models equal port
widths of 1 to 36 bits, the byte enables in the low address bits, the three
write modes and the output register. At 36 bits it writes on port A and reads
on port B, as the Yosys block RAM mapping uses it.

``tb/top/trim_params.py`` removes the parameters that a model does not
declare (``INITVAL_*`` and the like) from the netlist copy.

Four-state run
--------------

``tb/top/xcheck.sh`` exports the elaborated RTL with Yosys (``proc``, no
optimization) and runs it in Icarus with ``tb/top/tb_xcheck.sv``. The export
keeps only the power-up values written in the RTL (``logic x = '0``), so any
other register that a reset misses stays X. The bench runs the clocks, leaves
40 µs for the power-up reset, the PLLs and the SDRAM initialization, and then
samples every output on both edges of the ctrl clock and on every sensor clock
edge for 60 µs. It reads the ID register and releases the PHY reset over SPI
in that window, so the register port drives its data pin. A data bus
(``sdram_*_dq``, ``phy_mdio``) may float (Z) but never be X, and it is
sampled from 1 µs on, while every domain is still in its power-up reset. The
bench counts the samples with a bit at Z apart from the unknown ones, and
requires each ``sdram_*_dq`` bus to be seen at Z before its controller runs
and driven after. Every other output must be 0 or 1 throughout.
``runs/xcheck.md`` records the runs.

Both scripts read the primitives as the full synthesis does and take their
sources from ``tb/top/sources.sh``, like the Verilator bench. That script
prints ``flow/rtl.f`` with the corner turn added, or the file list named by
``TOP_RTL_LIST`` when you try a changed design.

Planted faults
--------------

A check that never fails proves nothing, so each was seen to fail once on a
planted fault:

.. list-table::
   :header-rows: 1

   * - Plant
     - Result
   * - trace capture swaps the two channels of the raw sample (one line in a
       copy of ``trace_capture.sv``, given with ``--rtl``)
     - ``FAIL trace: 2560 samples`` and no trace frame matches a frame sent
   * - ``det_record`` flips label bit 0 of every record 5 frames wide (one
       line in a copy of ``det_record.sv``)
     - ``FAIL netlist: 660 records against 660 expected, 46 wells differ``,
       each first difference in the label only
   * - the PLL model derives its outputs from ``INPUT_PERIOD_PS`` instead of
       the measured period (one line in a copy)
     - baseline: ``FAIL clocks: PLL outputs follow the oscillator (sdram 0.0,
       eth 0.0, det -0.0 ppm)`` against an oscillator at -79.2 ppm
   * - the runner gives each block the set of its bank index instead of the
       set last applied to that bank (the stored bank_switch run replayed)
     - ``FAIL bank_switch: 7778 records against 7778 expected, 7 wells
       differ``, block 4 decoded with set 1

   * - the packetizer sets trailer bit 1 on every trace datagram and starts
       lane 1's running index at 1 (two lines in a copy of
       ``rec_packetizer.sv``)
     - ``FAIL link_load: 320 trace datagrams of 384 wells, 320 short or
       flagged`` and ``FAIL link_load: lane 1 record indices 0..2414 each
       once``, while every record still compares equal
   * - the planner reads bit 6 of corner-turn register ``0x0000`` inverted
       (one line in a copy of ``ct_planner.sv``)
     - reset_sdram: all three register checks fail, reading ``0000004c``
       before the reset, ``00000008`` while held and ``00000048`` after
   * - the planner skips the sweep of the group bits at an sdram reset (two
       lines in the same copy, run together with the plant above), so block
       1 reads the context that block 0 wrote
     - ``FAIL reset_sdram before frame 96: 1505 records against 1353
       expected, 152 wells differ`` and ``FAIL reset_sdram from frame 96:
       3929 records against 3931 expected, 384 wells differ``
   * - status word 1 of block 2 changed from 128 to 127 valid frames in a
       stored reset_sdram log, replayed through the runner
     - ``FAIL reset_sdram: no sdram reset frame map fits the status counts``
       and the records are not compared
   * - status word 1 of block 1 changed from 59 to 60 valid frames in the
       same stored log
     - the map fits with the first frame after the reset one too early, and
       ``FAIL reset_sdram from frame 96: 3914 records against 3931 expected,
       349 wells differ``

   * - ``cdc_regport`` answers a request that finds the unit in reset
       without the error bit (one line in a copy, ``ans_dropped`` set to 0
       in the drop branch), run with reset_sensor and reset_det
     - ``FAIL sensor reset: read of 3000 while held answers status 00, error
       bit alone expected`` and ``FAIL det reset: read of a000 while held
       answers status 00, error bit alone expected``. Every other check of
       both cases passes.
   * - ``cdc_regport`` holds back the first request for one unit cycle after
       its reset (a flop ``awake`` added to the request condition in a copy),
       run with reset_sensor and reset_det
     - In both cases the three attempts place the request in unit cycles 2,
       0 and 2 after the release, never in cycle 1, and end with ``FAIL
       sensor reset: a read reached the unit in the first cycle after the
       release`` and the same line for det. Every other check passes. With
       the sensor request taken one edge late, reset_sensor places it in
       cycles 2, 2 and 2 and also fails ``read around the release answers
       status 01 for unit cycle 2``.
   * - register ``0x0009`` logged as 4 and 3 groups dropped instead of 3 and
       3 in the stored overrun run, replayed through the runner
     - ``FAIL overrun: lane 0 drops 4 groups, [0, 4] in blocks [0, 1], 1
       groups differ, 0 ways to place the drops match`` and ``FAIL overrun:
       9346 records against 9291 expected, 16 wells differ``
   * - status word 1 of block 0 changed from 127 to 126 valid frames in the
       stored domain_resets run of commit 38fd438, replayed through the
       runner
     - ``FAIL domain_resets: derived frame map (frames 111 to 111 lost to the
       sensor reset, frames before 151 to the sdram reset) gives valid counts
       [127, 73, 128, 128, 36, 0], status words give [126, 73, 128, 128, 36,
       0]``
   * - the logged sensor release moved 5.37 µs later in the same run
     - ``FAIL domain_resets: frame map of the domain resets cannot be decided
       from their times``, the slip search ending in frame 111 or 112
   * - the logged sensor release moved 7.37 µs later
     - the map loses frames 111 and 112 and gives block 0 126 valid frames
       against 127
   * - the logged close of the sensor crossings moved 2.89 µs earlier, inside
       frame 110
     - ``the sensor crossings closed inside frame 110`` and the map is not
       decided
   * - the restart of a group that the det reset took from the first block
       after the sdram reset reads the context from before that reset (the
       replay of the first derived-map run)
     - ``FAIL domain_resets: 16 groups decoded as usual, 0 restarted after
       block 1, 8 neither``
   * - flag bit 1 set on the last part of frame 41 in the stored trace_parts
       run
     - ``FAIL trace_parts: list written 1.82 us into frame 40, flag bit 1 on
       frames [40, 41]``
   * - the second part of frame 42 logged as part 2
     - ``FAIL trace_parts: 235 frames in 2 parts each, 1 with parts out of
       order or short``
   * - flags 05 on the last part of frame 105, after the stall
     - ``FAIL trace_parts: flag bit 0 on frames [101, 104, 105]`` and the cut
       count check (3 cut, 2 counted)
   * - skipped count of trace register ``0x0402`` logged as 1 instead of 2
     - ``FAIL trace_parts: 2 frames without a datagram, all in the stall, 1
       counted skipped``
   * - the packetizer keeps part 0 for every part of a frame (one line in a
       copy of ``rec_packetizer.sv``, given with ``--rtl``), run with
       trace_parts
     - ``FAIL trace: 113842 samples, 236 wrong`` in the bench, and ``FAIL
       trace_parts: 0 frames in 2 parts each``, ``flag bit 1 on frames []``
       and ``134 frames after the stall, every one whole``. The records
       still compare equal.
   * - link_load with the generator's rate set to 19, replayed on the stored
       link_load run
     - ``FAIL link_load_low: generator set to 19 pulses per well and second,
       the stimulus offers 19.53 (4800 pulses), at least 20 needed``
   * - relearn_raise on the RTL of main, which has no relearn
     - ``FAIL relearn_raise: frame map of the period change ... gives valid
       counts [128, 124, 128, 128, 39, 0, 0], status words give [128, 90, 64,
       64, 64, 64, 57]`` and 43,413 records against 6,320

The crossing checks, the sdram numbering rule and the status order were seen
to fail on the design itself (see Findings), so they needed no plant. The
record stall of the overrun case was seen to lose a record of each lane
through the lane window check (``FAIL lane windows: 4706 and 4640 records
counted, 9344 received``) before it was moved to the packetizer.

You replay a stored run with ``--binary tb/top/replay_run.sh``. The script
copies ``received.txt`` from the directory in ``STORED_RUN`` into the case
directory, applies the ``sed`` expression in ``EDIT`` to it when that is set,
and prints the stored ``sim.log``. Note that it replaces the case directory
of any run of the same case that is still going.

Findings
--------

Each line gives the closing counts of ``tb/top/run.py --case NAME`` on the
topver branch, with the bench of commit 288a57e. reset_sensor, reset_det,
reset_eth and reset_sdram ran on a bench build that differs from that commit
only in the scheduling of bank switches, which they do not use. The cases of
the earlier release run (sdram_stall, sensor_stop, sensor_reset, overrun and
domain_resets) have not been run again with the new clocks and crossing
checks. Their last results, on commit a048967 and nominal clocks, were 18
passed each and 26 passed, 2 failed for domain_resets.

=============  ================  ============================================
Case           Result            Notes
=============  ================  ============================================
baseline       31 passed         sensor +371 ppm against the oscillator,
                                 every record bit-exact, worst latency 148.6
                                 frame periods
bank_switch    39 passed         sets per block 0, 1, 0, 0, 0, 0, 0, each
                                 change at the expected block, the
                                 boundary ones 6.6 µs before and after a
                                 release, 7,778 records bit-exact
reset_sensor   42 passed         frames 121 to 123 lost, calling resumes
                                 with frame 124, 4,923 records bit-exact
reset_det      40 passed,        6 groups restart after block 0 and 18
               1 failed          decode as usual, all bit-exact. The status
                                 of block 0 arrives after that of block 1.
reset_eth      37 passed,        4,858 records bit-exact, none lost. The
               2 failed          trace FIFO accepts two words while its eth
                                 side is in reset, and the first trace
                                 datagram after the reset holds 6 samples
                                 without the cut flag.
reset_sdram    33 passed,        block numbers 0, 0, 1, 2, 3, 4: the frame
               7 failed          numbers restart, so no record is compared.
                                 The pixel FIFO accepts two words while its
                                 sdram side is in reset.
=============  ================  ============================================

With the split corner turn, whose registers moved to the ctrl domain, the
held sdram case was run again on commit 7ab4f9e:

=============  ================  ============================================
Case           Result            Notes
=============  ================  ============================================
reset_sdram    43 passed         reset asserted in frame 160 and released in
                                 frame 163, block 1 the first released after
                                 it with 60 valid frames (164 to 223), block
                                 numbers 0 to 5, all 5,284 records
                                 bit-exact, worst latency 148.7 frame periods
domain_resets  35 passed,        reads of ``0x7000`` answer status 0 through
               1 failed          the sdram reset. No frame map fits the
                                 status counts (block 0 127 and block 1 73
                                 valid frames), because the runner models the
                                 sdram reset only in the held case. Records
                                 are not compared in this case.
=============  ================  ============================================

The three remaining release cases were then run on commit 1159aaf, each with
``--binary`` on one build of that commit, so their counts hold no build
check. On the same build every other case of the release set passed too:
the short set (baseline and sensor_fault) 64 passed, sdram_stall 31,
sensor_reset 34, bank_switch 39, link_load 34, reset_sensor 43, reset_sdram
42, reset_eth 39 and reset_det 41, none failed.

=============  ================  ============================================
Case           Result            Notes
=============  ================  ============================================
overrun        35 passed         blocks 0 and 1 abandoned. Block 0 shows the
                                 overrun bit with no skipped group, and in
                                 block 1 each lane skipped 7 groups and its
                                 slice dropped 3 (groups 2 to 4), which
                                 restart in block 2. All 9,346 records
                                 bit-exact, worst latency 407.7 frame
                                 periods.
sensor_stop    33 passed         frames 650 to 657 lost while the receiver
                                 trains, frame 658 the first committed, all
                                 6,046 records bit-exact
domain_resets  36 passed         frame 111 lost to the sensor reset, frame
                                 151 the first valid one after the sdram
                                 reset, 5 maps fit. Records are not compared.
=============  ================  ============================================

Before these fixes the same cases gave 31 passed, 2 failed, 30 passed,
3 failed and 35 passed, 1 failed. The causes were in the bench and the
runner, and the design followed the specification in each:

* overrun. The runner restarted only the groups that a status counts as
  skipped. The three groups per lane that the slices dropped by their
  overwrite check were missing from the replay, so 98 wells differed. The
  bench also stalled the record path by forcing the valid and ready nets
  between the record FIFOs and the network, which lost the first record of
  each lane (``FAIL lane windows: 4706 and 4640 records counted, 9344
  received``).
* sensor_stop. The bench resumed after the stop on ``frame_time``, whose slot
  of 12 x 1,666 ps is 400 ppm short of the sensor's and leaves out the
  sensor's offset and wander. Frame 657, the first that the image took after
  the stop, started 507.52 periods after frame 149 (in the period that the
  sensor had before the stop) instead of 508. That is within a few
  hundredths of a period of the deadline at which the watchdog declares
  frame 656 missing, so either number was possible, and the image gave it
  656. Blocks 6 and 9 then counted 48 and 35 valid frames, where any map
  without renumbering gives 54 and 36.
* domain_resets. The runner replayed an sdram reset only when it was held,
  and searched the loss of the sensor reset without it.

On commit 2ad12eb, before the bench and runner followed the sdram reset of
the split corner turn, reset_sdram gave 38 passed, 8 failed (13 and 381 wells
differing, the error bit and first-cycle checks failing on a window that no
longer resets) and domain_resets 35 passed, 1 failed with the same frame map
failure.

link_load was run alone (``tb/top/run.py --case link_load``) on commit
716f689 and ended ``31 passed, 0 failed``. Its 4,877 records were bit-exact
with a worst latency of 135.8 frame periods, its 320 trace datagrams each held
384 samples with no flag, and the link carried 1,000 Mb/s at the most over
200 µs, so the decode bursts fill it.

The held-reset cases found three faults, each fixed since. On the release
run of commit 1159aaf, reset_sdram, reset_eth and reset_det pass:

* ``async_fifo`` with ``WRITE_SLICE`` accepted up to two words at its write
  port while its read side was in reset. The slice took its ready from its
  own flop and did not see the core close. This was seen in ``pixel_fifo``
  (5,478,690 ns in reset_sdram) and ``trace_fifo`` (5,319,577 ns in
  reset_eth). The slice's ready now follows the core port, and the slice is
  emptied in the flush round.
* After an eth reset the first trace datagram held part of a frame (6 of 8
  samples) without the cut flag. Trace capture judged the next frame's first
  sample by the old frame's drop state. Dropped samples now set bit 2.
* After a det reset, the block with lost groups was abandoned only when the
  writer reached its tiles, so its status came after the next block's. The
  planner now retires blocks in order. Its status still reports no skipped
  group for the lost ones, so the runner finds the restarted groups from the
  records.

These faults were found by the bench and fixed in the design: conditioning
settings one frame late, sample lanes misaligned after a sensor restart
(delay taps not restored), trace selection lost at a sensor reset, the SDRAM
data bus unknown before the first write, a stale context read when owed
write-backs spanned two blocks, and write-backs lost for good after a det
reset. The bench itself had written run start along with a domain reset,
which restarted the frame numbering, and had searched trace datagrams only
up to the count of frames sent, which a clock stop leaves behind the frame
index.

The netlist smoke test (``tb/top/netlist.sh``) on commit 20a92c5 ended
``26 passed, 0 failed``: 660 records over 40 frames bit-exact, worst latency
164.8 frame periods, in 46 minutes of wall time, most of it the Verilator
build. The four-state run (``tb/top/xcheck.sh``) on the same commit ended
``26 passed, 2 failed``: every output but the two SDRAM data buses is free of
unknown values after reset.

The release set with the cases added here, ``TOP_BUILD=build/top_tb_release
tb/top/run.py --set release``, ran on commit 58887ae, whose design files are
those of release 1.0, and on a merge of that commit with the planner of
commit 8c5e098, which relearns the frame period. It ended ``553 passed, 4
failed`` on the first and ``559 passed, 0 failed`` on the second, in about
an hour each on a loaded machine. The 13 earlier cases gave the same counts
on both. The four failures are those of the period cases on a planner that
does not relearn. A later merge with commit 7e6cf7a, whose receiver also
checks the sample lanes on the first FS after every alignment, passed
relearn_raise, relearn_drop and domain_resets (108 passed, 0 failed) and
reset_sensor, sensor_reset and sensor_fault (108 passed, 0 failed), with the
same frame maps.

=============  =============  =============  ================================
Case           Release 1.0    With relearn   Notes
=============  =============  =============  ================================
domain_resets  41 passed      41 passed      frame 111 lost (the close came
                                             2.45 µs after the end of frame
                                             110, the taps were restored
                                             3.31 µs before frame 111
                                             started), frame 151 the first
                                             after the sdram reset, 1,331
                                             records before frame 111 equal,
                                             16 groups as usual and 8
                                             restarted after block 1
link_load      33 passed      33 passed      5,043 records bit-exact, 20.52
                                             pulses per well and second
                                             offered, worst latency 136.0
                                             frame periods
trace_parts    35 passed      35 passed      236 frames in two parts, bit 1
                                             on frame 40 alone, frames 101
                                             and 104 cut and 102 and 103
                                             skipped in the stall, 1,845
                                             records bit-exact
reset_eth      37 passed      37 passed      held from frame 135, 62 records
                                             lost from the rings, 4,796
                                             bit-exact
relearn_raise  27 passed,     32 passed      release 1.0 numbers every frame
               3 failed                      after the change two apart, so
                                             blocks 2 to 5 hold 64 valid
                                             frames where the rules give 128,
                                             and 43,413 records arrive against
                                             6,320. With relearn the counts
                                             are 128, 124, 128, 128, 39 and
                                             0 as derived, 6,734 records are
                                             bit-exact, the period is
                                             relearned at frame 153 and reads
                                             1,279 cycles.
relearn_drop   31 passed,     32 passed      frames 150 and 151 lost to the
               1 failed                      reset, 152 the first committed,
                                             6,410 records bit-exact on both.
                                             Release 1.0 reaches 559 cycles
                                             through its windows and counts no
                                             relearn, the relearn planner
                                             relearns at frame 154.
=============  =============  =============  ================================

Chains of eight
~~~~~~~~~~~~~~~

The short set, bank_switch and bank_eighth were run at eight states with
``tb/top/run.py --case bank_eighth --case baseline --case sensor_fault
--case bank_switch`` on one build (15 minutes on four cores). The bench,
runner and reference model were those of commit 7857c85, and the design was
that of commit 661e88b, whose detector builds at ``CHAIN_LEN`` 8. The run
ended ``137 passed, 0 failed``.

=============  ================  ============================================
Case           Result            Notes
=============  ================  ============================================
bank_eighth    35 passed         sets per block 0, 1, 1, 0, 0, 0, 0, each
                                 change at the expected block, all 7,249
                                 records bit-exact, worst latency 147.7
                                 frame periods
baseline       30 passed         sensor +372.1 ppm against the oscillator,
                                 all 4,537 records bit-exact, worst latency
                                 148.3 frame periods
sensor_fault   32 passed         6 frames lost from frame 107, calling
                                 resumes with frame 113, all 4,599 records
                                 bit-exact
bank_switch    37 passed         sets per block 0, 1, 0, 0, 0, 0, 0, all
                                 7,306 records bit-exact
=============  ================  ============================================

The whole release set then ran on the same design and bench with
``TOP_BUILD=build/top_tb_release tb/top/run.py --set release`` and ended
``486 passed, 0 failed`` (50 minutes on four cores). Every case that compares
records was bit-exact, among them overrun (8,843 records), sensor_stop (5,703)
and reset_sdram (1,242 and 3,704 before and after). reset_det decoded 17
groups as usual and restarted 7 after block 0, and domain_resets compares no
records. With ``PC_CHAIN_LEN=7`` the same design and bench ran the short
set and ended ``65 passed, 0 failed``, with 4,804 and 4,872 records
bit-exact as in release 1.0. The other cases were not run at seven.

Release 1.1 register map
~~~~~~~~~~~~~~~~~~~~~~~~

The short set ran with ``tb/top/run.py`` on commit f045d81, whose ctrl unit
has the release 1.1 map and whose lane takes a context state beyond the
graph as not valid and saturates the record width. It ended ``69 passed,
0 failed``, and so did commit 1855f11 with the registered record width, with
the same counts.

=============  ================  ============================================
Case           Result            Notes
=============  ================  ============================================
baseline       24 bench checks   ``VERSION`` 0x00020000, ``CHAIN_LEN`` 8, all
                                 4,537 records bit-exact, worst latency
                                 148.3 frame periods
sensor_fault   24 bench checks   ``VERSION`` and ``CHAIN_LEN`` as above, all
                                 4,599 records bit-exact, worst latency
                                 148.5 frame periods
=============  ================  ============================================

With ``PC_CHAIN_LEN=7`` the same commit ran the short set at seven states and
ended ``69 passed, 0 failed``. ``CHAIN_LEN`` read 7 and ``VERSION``
0x00020000 in both cases, with 4,804 and 4,872 records bit-exact.

The eight-state binary was then run on the baseline stimulus with
``+model_chain_len=7``. It printed ``FAIL SPI: chain length of the image 8
matches the model's 7`` and ``chain length differs, run stopped``, and ended
``2 passed, 1 failed`` at 30 µs of simulated time.

Derived resets and the two new cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release set ran with ``TOP_JOBS=1 TOP_BUILD=build/top_rel tb/top/run.py
--set release`` on the bench and runner of commit 717380d (64 minutes on one
core beside the coverage run). It ended ``699 passed, 3 failed``. The three
failures were all in restore_bit_off, where the runner looked for the FS
after the checked one from the checked FS's own time and so found none. With
that fixed (commit 84771b6), the case ran again with ``--binary`` on the same
build and ended ``37 passed, 0 failed``. Every other case passed, and every
case that compares records was bit-exact.

===============  ================  ===========================================
Case             Result            Notes
===============  ================  ===========================================
restore_bit_off  37 passed         one realignment, of lane 3 alone, no eye
                 (rerun)           scan. Aligned again in frame 176, FS of
                                   frame 177 checked and dropped, frames 170
                                   to 177 lost, frame 178 the first committed
                                   (limit 180), 4,304 records bit-exact
reset_eth_fifo   all passed        363 records in the record FIFOs at the
                                   reset and 4 more in the packetizer, all
                                   lost, none written after the close lost,
                                   4,121 records bit-exact
reset_sensor     all passed        close after frame 120 left both queues,
                                   frames 121 to 123 lost as the tap load and
                                   slip figures give, 4,609 records bit-exact
sensor_reset     all passed        close inside frame 120, frames 120 and 121
                                   lost, no start held by one slice alone,
                                   4,624 records bit-exact
domain_resets    all passed        frame 111 lost to the sensor reset, sweep
                                   over 580 ns after the sdram release, frame
                                   151 the first valid one, block 1 the first
                                   released after the close, no record lost
                                   to the eth reset, 1,238 records bit-exact
                                   before frame 111 and every group after it
                                   as the det rule gives
reset_eth        all passed        65 records lost, all in the packetizer,
                                   none in a FIFO, 4,464 records bit-exact
relearn_raise,   all passed        sensor loss derived from the events
relearn_drop                       (frame 150, and frames 150 and 151), 6,378
                                   and 6,037 records bit-exact
===============  ================  ===========================================

``tb/top/planted_logs.py --cases build/top_rel/cases`` then ran on the logs of
that run with the fixed runner and ended ``20 passed, 0 failed``: each
logged run gave its map and each plant was rejected. The short set ran on its
own with ``TOP_JOBS=1 tb/top/run.py`` on commit e185ece and ended ``69 passed,
0 failed`` in 411 s with the build, 4,537 and 4,599 records bit-exact.

What it does not check
----------------------

* A receive clock that stops or runs at 100 or 10 Mb/s, an rx domain
  reset, a receive clock off its nominal rate (``+phy_ppm`` exists, but no
  case sets it), and runts, oversize frames and frame errors on the receive
  pins. No top-level case sends them.
* The loopback test and a reply or a loopback frame while the link is
  paused.
* The trace backlog after a maximal pause. pause_max prints how long trace
  took to come back whole but has no derived bound for it.
* The two limit cases that the specification names under Pause reach: pauses
  at every block release that keep the lanes still for more than ``96P - D``
  per block, with the first abandoned block that its rule gives, and one
  maximal pause at a block release at the longest accepted period, checked
  against ``352P + 0.35 ms``. Neither is built.
* Trace datagrams of three parts, and more than one part with the frame of
  two rows. trace_parts runs the only bench build with four rows.
* The MDIO master beyond the PHY reset bit.
* domain_resets, link_load, trace_parts and netlist run on nominal clocks.
  In sensor_stop the measured sensor rate includes the stop, so it is printed
  but not checked.
* A reset requested by register alone ends about 0.8 µs after its write,
  sooner than any SPI access can follow, so the held cases extend it by
  forcing the ``fault_rst`` input of ``reset_ctrl``. The release path from
  that input is the one a sensor fault uses, not a new one.
* The eth and sdram domains have no register window, so no access is sent
  into either while it is held and none lands at its release.
* A settings or parameter apply while the destination domain is held in
  reset. The crossing checks would see it, but no case does it.
* The frame and word counts of the status words (cut and dropped).
* An sdram reset while the lanes hold a group or a block is live. The
  replay of that case has not been compared with the design.
* A sensor reset that cuts a frame so that one slice loses a start whose
  copy in the other slice reaches the planner late. The rule for that case
  is not fixed by the specification, so the runner fails the case if it
  happens, and no case provokes it. sensor_fault and sensor_stop still
  search their loss within their loss events.
* reset_sdram still searches its first frame after the reset, from the frame
  in progress at the assertion to 15 frames after the release. Only
  domain_resets derives it from the sweep.
* The fall-back to a new eye scan after a failed realignment of a restored
  tap. restore_bit_off realigns once and succeeds, and a second lane moved
  after the realignment, or a move outside the word offsets, is not run at
  the top level.
* A period change without a sensor reset or stop, and a change of the period
  by a factor above 2.
* The place of the dropped groups in an overrun is found from the records,
  within the count of register ``0x0009`` and the order of a slice. The
  status words alone do not give it.
