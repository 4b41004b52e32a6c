Pulse-caller image specification
================================

The image calls pulses for every well of a zero-mode-waveguide sensor tile on
an LFE5U-85F-8BG381. The sensor sends 196,608 wells per frame at 500 frames/s.
The image conditions each frame to two 8-bit channels, stores the frames in
two x32 SDR SDRAMs as a ring of frame tiles, reads each group of 16 wells back
over 128 consecutive frames, and decodes every well with a 32-state Viterbi
detector in two lanes. Pulses leave as 16-byte records in UDP datagrams over
RGMII. A board microcontroller configures and monitors the image through an
SPI register port.

=====  ==========================================  =======  =================================
Step   Unit                                        Domain   Rate at full size
=====  ==========================================  =======  =================================
1      LVDS receive, deskew, frame assembly        sensor   98.3 M wells/s, 150 M peak
2      Frame conditioning                          sensor   same
3      Calibration histograms, trace capture       sensor   taps of steps 1 and 2
4      Corner turn, two SDRAM controllers          sdram    1.57 Gb/s in, 2.10 Gb/s out
5      Two detector lanes                          det      131.1 M well-steps/s
6      Record packetizer, UDP, MAC, RGMII          eth      about 545 Mb/s on the wire
7      SPI port, register bus, clock monitor       ctrl
=====  ==========================================  =======  =================================

The chapters that follow this one give each unit: :doc:`interface` (ports,
streams, record), :doc:`detector` (the lane arithmetic, bit for bit),
:doc:`clocks` (clocks, crossings, resets), :doc:`pins` (pin and bank plan),
and the unit chapters on the sensor path, SDRAM, corner turn, lane, network
and control.

Sensor link
-----------

Each well carries two 12-bit channels, 24 bits. At 500 frames/s the
sensor sends 196,608 x 500 = 98.3 M wells/s, or 2.36 Gb/s. Six sample lanes
at 600 Mb/s carry 3.6 Gb/s, so the pixels use 65.5% of the link.

The forwarded clock runs at 300 MHz and data is sampled on both edges.
IDDRX2F gears each lane by four, so the sensor domain runs at 150 MHz and
takes 4 bits per lane per cycle, 24 bits in all, which is exactly one well
per cycle while a line is active. A 2 ms frame is 300,000 cycles, of which
512 lines of 384 cycles (196,608) carry data, so blanking takes 34.5% of the
frame.

SDRAM capacity
--------------

Each device is a 512 Mbit x32 part (4 banks of 8,192 rows of 512 words).
A tile of 32 wells by 32 frames is one row, and the ring holds 256 frames.

==================  ==============================================  ============
Region              Size per device                                 Rows
==================  ==============================================  ============
Ring                98,304 wells x 256 frames x 16 bits, 384 Mibit  24,576
Context             98,304 wells x 128 bits, 12 Mibit                768
Free                                                                 7,424
==================  ==============================================  ============

Both devices hold 792 of their 1,024 Mibit (77%). The requirements quote a
buffer of about 760 Mbit, which is 241.6 frames of samples. The ring is
rounded up to 256 frames, a power of two, and the per-well context is added,
so the figure here is the larger one.

SDRAM traffic
-------------

=====================  =======================================  ==========
Stream                 Arithmetic                               Both devices
=====================  =======================================  ==========
Write                  98.3 M wells/s x 16 bits                 1.57 Gb/s
Read                   131.1 M well-steps/s x 16 bits           2.10 Gb/s
Context                196,608 x 128 bits x 2 per 192 ms        0.26 Gb/s
Total                                                           3.93 Gb/s
=====================  =======================================  ==========

Two devices at 133.33 MHz and 32 bits give 8.53 Gb/s raw and 5.97 Gb/s at 70%
efficiency. The requirements give about 3.7 Gb/s, which leaves out the
context, so the larger figure is used here. Each device carries half. The
busiest window, an active line while its lane decodes, is derived per command
in the SDRAM chapter.

Detector rate
-------------

A block commits 96 frames (192 ms) and decodes 128, so each well costs 128
well-steps per 192 ms:

196,608 x 128 / 0.192 s = 131.1 M well-steps/s.

Two lanes at one well-step per cycle and 87.5 MHz give 175 M, so the lanes
are busy 74.9% of the time and a quarter is spare. One lane decodes its
98,304 wells of a block in 98,304 x 128 / 87.5 MHz = 143.8 ms.

Record latency
--------------

A record must leave within 1 s of the frames it describes. The worst case is
a pulse that covers the first frame of block k (frame 96k) and is still open
at the end of block k+1, so it leaves as a segment of block k+1:

===========================================================  ==========
Step                                                         Time
===========================================================  ==========
From frame 96k to the end of frame 96(k+1)+127, 224 frames   448 ms
Transfer of that frame into the ring                         0.1 ms
Decoding of block k+1, last group of a lane                  143.8 ms
Traceback and pulse former of the last group                 0.05 ms
Record FIFO, datagram flush time-out and link                0.2 ms
Total                                                        592 ms
===========================================================  ==========

When frames are missing the watchdog declares each one after 1.5 periods,
which adds at most 1 ms per block, so the bound holds through a sensor stop.

Frame period
------------

The sensor sets its frame period through blanking, while its clock stays at
300 MHz within the ±5 % of the clock monitor. The image accepts a period
from 1.50 ms to 3.82 ms at full size, 0.75 to 1.91 times the nominal 2 ms,
and its lanes keep up with every frame in that range.

==================================  ==========================================  ========
Limit                               Arithmetic                                  Period
==================================  ==========================================  ========
Readout of a frame by the sensor    (512 x 129 + 1) slots x 20 ns               1.32 ms
Detector rate, 175 M well-steps/s   2 ms x 131.1 / 175                          1.50 ms
Record latency, 1 s                 (1,000 - 144.1) ms / 224 frames             3.82 ms
Period the corner turn can learn    0.98 ms to 2^24 ctrl cycles                 335 ms
==================================  ==========================================  ========

Below 1.50 ms the frames are still received, numbered and written, but the
lanes fall behind. At 1.4 ms (0.7 times the nominal period) a block commits
every 134.4 ms while a lane takes 143.8 ms to decode it, so after about four
blocks a lane reaches the overwrite limit and blocks are abandoned as
overruns. The busiest SDRAM window, an active line while its lane decodes,
does not change with the period, because the line rate is that of the link.

The corner turn learns the period from the frame starts. When the period
changes in mid-run, with or without a sensor reset, it learns the new one
from two start intervals in a row that agree with each other and not with
the old period, and numbers the frames at the new period from the second of
them. A raise by more than 1.5 times costs a missing frame number in each of
those intervals. The corner-turn chapter gives the rule and the frame
numbers around a change.

Ethernet load
-------------

At the worst case of 20 pulses per well per second, 196,608 wells give
3.93 M records/s. A datagram holds 90 records, 1,456 bytes of UDP payload,
and takes 1,522 bytes on the wire with the UDP, IPv4 and Ethernet headers,
FCS, preamble and interframe gap. That is 43,690 datagrams/s and 532 Mb/s.
Traces of 1,024 wells at 500 frames/s add 1.5 MB/s of samples, about 13 Mb/s
with framing, so the link carries about 545 Mb/s. Because records are made
only while the lanes decode (75% of the time), the load in that window is
532 / 0.75 + 13 = 723 Mb/s, which is 72% of the link.

Frames lost to a domain reset
-----------------------------

A reset of one clock domain costs only the work of that domain. Frame numbers
continue through it, because the planner's watchdog keeps the sensor's
cadence, so every frame after the reset has the number that it would have had
without it. The times that decide the loss are those of the reset sequencer:
the close of the domain's crossings (``far_hold`` rises), the assertion of
``domain_arst_n`` and its release.

=========  ===================================================================
Domain     What the reset loses
=========  ===================================================================
sensor     A frame is kept when its ``PIX_FRAME_END`` has left both pixel
           queues before the sensor crossings close. Every later frame is lost
           up to and including the frame whose DATA slots the receiver uses to
           find its common slip after the release. The frame after that one is
           the first that can be committed.
sdram      Blocks released before the reset keep their valid frames. Blocks
           released after it hold no frame that started before the slices
           left reset, their queues reopened and the planner finished its
           sweep. The first frame that starts later is the first valid one.
det        The groups that the lanes held are lost for the block being
           decoded, which is abandoned, and restart in the next block. No
           frame is lost.
eth        The records that had entered the record FIFOs and had not
           reached the host are lost: those in the FIFOs, which the flush
           round discards, those in the packetizer's rings and the datagram
           in flight. A record that its lane writes after the reset arrives.
           No frame is lost.
=========  ===================================================================

After a sensor reset the tap loader restores the saved taps in 1,032
``sclk`` cycles, within the 1,100 that the settings rule allows. The receiver
then steps its common slip on the sync lane until it sees two DATA words in a
row, which takes from 2 to 14 DATA slots of one line (up to 12 steps and two
matches). IDLE, FS and LS never match, so the search can only end inside a
line, and the frame that carries that line has already lost its FS. A reset
between frames therefore loses the frames that start while the domain is in
reset or restoring, and one more. At full size the reset and the restore
take under 9 µs of a 2 ms frame period, so such a reset loses one frame, or
two when a frame starts during the restore.

A sensor reset that closes the crossings inside a frame cuts that frame. One
slice can then hold a start that the other has lost, and the planner's start
lists can cost up to two more frames (see the corner-turn chapter, Frame
numbering), so the loss is not fixed by the times alone.

After an sdram reset the slices leave reset within a few sdram cycles of the
release, the sequencer reopens their queues 16 ctrl cycles later, and the
planner clears its group bits at one ctrl cycle per group (6,144 cycles,
123 µs at full size). A frame that starts within that time may or may not be
taken.

Resources
---------

The estimates of the requirements are listed beside the synthesized counts
in the README for the commit that made them. They are estimates, and the
design is neither padded nor cut to match them.

A slower chemistry
------------------

Each dye's chain can be lengthened to eight states (``CHAIN_LEN`` in
``pc_pkg``). The model then has 36 states and the survivor word grows to
3 + 4 x 8 = 35 bits, which still fits the 36-bit survivor RAM word. Bit 31
can then no longer mark an invalid frame, so the invalid marker moves to bit
35.

Departures from the plan
------------------------

The plan places the second SDRAM on the bottom edge. On CABGA381 the bottom
edge has only bank 8, whose 13 pins are the configuration port, and an x32
SDR SDRAM needs 57. The package is the external fact, so SDRAM B uses the two
lower side banks, as the pin and bank plan derives.
