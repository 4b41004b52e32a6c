Pulse-caller image specification
================================

The image calls pulses for every well of a zero-mode-waveguide sensor tile on
an LFE5U-85F-8BG381. The sensor sends 196,608 wells per frame at 500 frames/s.
The image conditions each frame to two 8-bit channels, stores the frames in
two x32 SDR SDRAMs as a ring of frame tiles, reads each group of 16 wells back
over 128 consecutive frames, and decodes every well with a 36-state Viterbi
detector in two lanes. Pulses leave as 16-byte records in UDP datagrams over
RGMII. The image honours PAUSE frames from the host and answers ARP and echo
requests. A board microcontroller configures and monitors the image through
an SPI register port, and through it runs the board tests of the SDRAMs, the
Ethernet path and the sensor link.

=====  ==========================================  =======  =================================
Step   Unit                                        Domain   Rate at full size
=====  ==========================================  =======  =================================
1      LVDS receive, deskew, frame assembly        sensor   98.3 M wells/s, 150 M peak
2      Frame conditioning                          sensor   same
3      Calibration histograms, trace capture       sensor   taps of steps 1 and 2
4      Corner turn, two SDRAM controllers          sdram    1.57 Gb/s in, 2.10 Gb/s out
5      Two detector lanes                          det      131.1 M well-steps/s
6      Record packetizer, UDP, MAC, RGMII          eth      about 545 Mb/s on the wire
7      Receive MAC, PAUSE, ARP and echo replies    rx, eth  up to 1 Gb/s received,
                                                            replies up to 98.4 Mb/s
8      SPI port, register bus, clock monitor       ctrl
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
Decoding of block k+1, 6,144 groups of 2,063 cycles          144.9 ms
Traceback and pulse former of the last group                 0.05 ms
Record FIFO, datagram flush time-out and link                0.2 ms
Total                                                        593 ms
===========================================================  ==========

At a frame period ``P`` the first step takes 224P, and the decoding takes
``D(P)``, the longer of the lane's 144.9 ms and the link time of the block's
records (see Frame period). The worst latency without a pause is therefore
``W0(P) = 224P + D(P) + 0.35 ms``.

When frames are missing the watchdog declares each one after 1.5 periods,
which adds at most half a period per block, so the bound holds through a
sensor stop.

Frame period
------------

The sensor sets its frame period through blanking, while its clock stays at
300 MHz within the ±5 % of the clock monitor. The image accepts a period
from 1.51 ms to 2.80 ms at full size, 0.755 to 1.40 times the nominal 2 ms.
In that range its lanes keep up with every frame, and every record leaves
within one second as long as the host's pauses stay within the reach (see
Pause reach).

==================================  ==========================================  ========
Limit                               Arithmetic                                  Period
==================================  ==========================================  ========
Readout of a frame by the sensor    (512 x 129 + 1) slots x 20 ns               1.32 ms
Detector rate, 2,063 cycles/group   144.9 ms / 96 frames                        1.51 ms
Record latency with the full reach  (1,000 - 0.35) ms / 352 frames              2.84 ms
Accepted, rounded down              1.40 x 2 ms                                 2.80 ms
Period the corner turn can learn    0.98 ms to 2^24 - 2 ctrl cycles             335.5 ms
==================================  ==========================================  ========

The upper limit comes from the latency. Block ``k+1`` is released 224
periods after the start of frame ``96k`` and must be read before the writer
starts frame ``96k + 352``, 128 periods later. The reach of a pause is
therefore ``128P - D(P)``, and a pause within it raises the worst latency to
at most ``W0(P) + 128P - D(P) = 352P + 0.35 ms``, whatever the decode time.
That is below one second up to 2.84 ms, so in the accepted range the reach
is set by the overwrite limit and every pause within it keeps the bound.
The range stops at 2.80 ms to leave 14 ms for a late watchdog and for
the drain of the record buffers.

At long periods the link, not the lanes, sets the decode time. A block
holds 96P of frames, so at 20 pulses per well per second it makes
196,608 x 20 x 96P records, 4,194P datagrams (P in ms) of 12.18 µs on the
wire, which is 51.1P of link time. With the replies at their limit
(98.4 Mb/s) and the trace (13 Mb/s x 2 ms / P), the records get the rest of
the link, so the block's records take

::

   L(P) = 51.1P / (1 - 0.0984 - 0.026 ms / P)

and ``D(P)`` is the longer of ``L(P)`` and 144.9 ms. The lanes become
link-bound above 2.53 ms with the replies at their limit and above 2.81 ms
without them.

=============  ===========  ===========  ===========  =======================
Period         ``L(P)``     ``D(P)``     ``W0(P)``    Note
=============  ===========  ===========  ===========  =======================
1.51 ms        87.2 ms      144.9 ms     483.5 ms     shortest accepted
2.00 ms        114.9 ms     144.9 ms     593.2 ms     nominal
2.80 ms        160.3 ms     160.3 ms     787.8 ms     longest accepted
3.82 ms        218.0 ms     218.0 ms     1,074.1 ms   not accepted, late
                                                      without any pause
=============  ===========  ===========  ===========  =======================

The corner turn learns any period up to 2^24 ctrl cycles and keeps calling,
so a longer period is not refused. The image makes no promise of the
one-second bound there, and nothing in the record stream marks it. You see
the learned period in corner-turn register 0x0003 in ctrl cycles, and a
reading above 140,000 (2.80 ms at 50 MHz) or below 75,500 (1.51 ms) means
that the sensor runs outside the accepted range.

Below 1.51 ms the frames are still received, numbered and written, but the
lanes fall behind. At 1.4 ms (0.7 times the nominal period) a block commits
every 134.4 ms while a lane takes 144.9 ms to decode it, so after about four
blocks a lane reaches the overwrite limit and blocks are abandoned as
overruns. The busiest SDRAM window, an active line while its lane decodes,
does not change with the period, because the line rate is that of the link.

The corner turn learns the period from the frame starts. When the period
changes in mid-run, with or without a sensor reset, it learns the new one
from two start intervals in a row that agree with each other and not with
the old period, and numbers the frames at the new period from the second of
them. A raise by more than 1.5 times costs a missing frame number in each of
those intervals.

A lost start must never change the learned period. An interval within a
sixteenth of a period of a whole multiple of two or more periods is what
lost starts give, so it never counts towards a relearn, however often it
repeats. After a sensor reset or an sdram reset this rule is lifted until a
relearn or an interval at the old period, so the first agreeing pair after
the reset is learned whatever its value. A change to about twice the period
(1.9375 to 2.0625 times) is therefore learned only after a sensor or sdram
reset, or from a run start. Without one, the frames are numbered at the old
period with a missing number between every two, each block holds 64 valid
frames, and register 0x0005 of the corner turn counts one missing frame per
frame.

The longest period that can be relearned is 2^24 - 2 ctrl cycles (335.5 ms)
less the few cycles that a start waits for the planner, because the count
of an interval stops at 2^24 - 1. A longer interval takes part in no
relearn, so the old period is kept and the watchdog declares a frame missing
at each deadline of it between two starts. The corner-turn chapter gives
the rules and the frame numbers around a change.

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

Pause reach
-----------

A host that falls behind sends PAUSE frames, and the transmitter then starts
no frame until the pause ends (network chapter, PAUSE). One quantum is 512
bit times, 0.512 µs at 1 Gb/s, so the longest pause that one frame can ask
for, 65,535 quanta, is 33.55 ms. This section derives what the record and
trace buffers ride out at the busiest record rate, 20 pulses per well and
second, first at the nominal frame period of 2 ms and then at every
accepted period, and what is lost beyond that.

Records
~~~~~~~

No record is discarded between a lane and the link. While the link is
paused, the packetizer's rings fill, ``rec_ready`` falls, the record FIFOs
fill, and the lane's record queue stops the pulse former, which stops the
lane at its next group boundary (lane chapter, Stalls). The lane resumes at
full rate when records are taken again. A pause therefore delays records but
loses none until the lane falls so far behind that the corner turn's writer
reaches a block that the lane has not finished.

=============================================  ========
Buffer, per lane                               Records
=============================================  ========
ring of ``rec_packetizer`` (512, one spare)    511
``stream_slice`` in ``net_eth``                2
read queue of the record FIFO (``READ_REG``)   4
record FIFO, det to eth                        512
record queue and output register of the lane   17
total                                          1,046
=============================================  ========

A lane decodes its 98,304 wells of a block in 6,144 groups of 2,063 cycles,
144.9 ms at 87.5 MHz, and makes 377,487 records in that time at 20 pulses per
second, 2.61 M records per second. The buffers therefore fill in 0.40 ms
(784 quanta) after the link stops, and from then on the lane stands still for
the rest of the pause.

Block ``k`` is released when frame ``96k + 127`` has been written, and its
groups must have been read before the writer starts frame ``96k + 256``,
128 frame periods (256 ms) later. The corner-turn chapter counts 129
periods, from the start of frame ``96k + 127``. The lane finishes the block 144.9 ms after
the release, so it can stand still for 111.1 ms without losing a group. Each
block period (192 ms) it has 47.1 ms without work, in which it makes up for
a stall.

=========================================  ==============  ===============
Pause                                      Time            Quanta
=========================================  ==============  ===============
filled by the eth-side buffers and the     0.40 ms         784
lane's queue, lane still running
ridden out without losing a record         111.1 ms        217,000
longest pause of one PAUSE frame           33.55 ms        65,535
=========================================  ==============  ===============

A pause of up to 111.1 ms loses no record, whether it comes from one frame
or from several that follow each other, as long as the lanes were keeping
pace when it began. The reach counts every pause between the release of a
block and the departure of its last record, because a pause after the lane
has read its last group still holds that group's records. The worst case is
a pause that begins as a lane starts a block, because a pause in the lane's
idle time costs nothing until the next block is released. One PAUSE frame
cannot reach it, and a host must send 3.3 maximal pauses in a row to do so. The record latency
rises by the time the lane stood still, so the worst latency while no record
is lost is 593 + 111.1 = 704 ms (see Record latency), inside the one second
of the requirements.

Repeated pauses are limited by the lane's time, not by the link's
bandwidth. A lane must decode for 144.9 ms of every 192 ms block period, and
while the link is paused it stands still after the first 0.40 ms. It keeps
pace while it stands still for no more than its 47.1 ms of idle time per
block period, so the link may be paused for at most 47.5 ms (92,800 quanta)
of every 192 ms, 24.7%, whatever the reply load. The link's bandwidth alone
would allow more. With the records, trace and status at 545.3 Mb/s and the
replies at their limit of 98.4 Mb/s (see Service frames), the link still
carries the average load while paused for 35% of the time, or 45% without
replies, but the lanes cannot catch up at that share.

Above 24.7% a lane falls further behind in every block, and a block is
abandoned once the lateness passes the reach. A host that sends two maximal
pauses back to back at every block release pauses the link for 67.1 ms of
each 192 ms (35%). The lane stands still for 66.7 ms per block and gains
only 47.1 ms, so it ends block 1 211.6 ms after its release, block 2
231.2 ms, block 3 250.8 ms and block 4 270.4 ms, past the limit of 256 ms.
Block 4 is abandoned about 0.83 s after the pauses begin. In general, when
a lane stands still for ``S`` in every block period from the release on, the
first block that is abandoned is the ``n``-th, the smallest ``n`` with

::

   D + S + (n - 1) (S - (96P - D)) > 128P

and no block is abandoned while ``S`` is at most ``96P - D``.

The same rules give the reach at every accepted period, with ``D`` the
decode time ``D(P)`` of the Frame period section (replies at their limit).

=========  ===============  ===============  ===============  ==============
Period     Reach            Worst latency    Lane idle per    Longest
           ``128P - D``     within the       block period     sustained
                            reach            ``96P - D``      pause share
=========  ===============  ===============  ===============  ==============
1.51 ms    48.4 ms          531.9 ms         0.06 ms          0.3%
2.00 ms    111.1 ms         704.4 ms         47.1 ms          24.7%
2.80 ms    198.1 ms         985.9 ms         108.5 ms         40.4%
=========  ===============  ===============  ===============  ==============

One maximal pause (33.55 ms) lies within the reach at every accepted
period. At 2.80 ms the lanes are link-bound, so the lane stands still for
the whole pause and the 0.40 ms of buffers buys nothing. At 1.51 ms the
lanes have almost no idle time, so the lateness of every pause adds up over
the run, and blocks are abandoned once it passes 48.4 ms.

Beyond the reach, the loss is that of an overrun (corner-turn chapter, Group
execution, and Free and status). A group whose last read is accepted after
the writer has reached frame ``96k + 256`` is dropped by its slice, the
block is abandoned, and the lane skips the block's later groups and restarts
them, with the dropped ones, in the next block. The records of those wells
for the frames of the lost block are not made, and an open pulse is closed
in the next block with the overrun flag. You see the loss in these places:

==========================================  =================================
Where                                       What
==========================================  =================================
status datagram of the block                word 1 bit 9 (overrun), and the
                                            skipped groups of each lane in
                                            words 1 and 2
records                                     bit 5 of byte 7 (overrun) on the
                                            records closed by the overrun
corner-turn registers                       0x0008 blocks abandoned, 0x0009
                                            groups dropped per lane
``net_rx`` registers                        PAUSE frames and paused eth cycles
==========================================  =================================

Flag bit 0 of a record datagram (records lost) stays clear through a pause,
because no record that a lane has made is discarded. It is set only when
records are discarded with ``cfg_enable`` low.

Trace
~~~~~

Trace capture cannot stall, so the trace path loses frames long before the
records lose anything. The trace FIFO (1,024 words), its read queue and
slice (6 words) and the packetizer's trace ring (at least 1,022 samples)
hold at least 2,052 words. A frame of 1,024 selected wells is 1,026 words
with its number and trailer, and the number word takes no place in the ring,
so a frame fills 1,025 places. When the link runs, the trace of a frame
leaves within 12 datagram slots (0.15 ms) of its last sample, because trace
takes at least one slot in four, so at most one frame's trace waits when a
pause begins. In any one frame period the tap delivers each selected well
once, so one waiting frame and the words of one more period fit in
2 x 1,025 = 2,050 places with two to spare. A pause of up to one frame
period (2 ms, 3,906 quanta) therefore loses no trace. Three frames never fit,
so a pause of three frame periods (6 ms) or more always loses trace. Traces
are therefore dropped first.

For a pause from ``t0`` to ``t1`` (``pause_active`` high) at full size:

* No trace frame that ends before ``t0 + 2 ms`` is lost.
* At most one frame is cut while the link is paused. Its last datagram
  carries flag bits 0 and 2 once the link resumes, and it is counted in
  trace register 0x0403.
* Every frame that starts after ``t0 + 6 ms`` and before ``t1`` is skipped
  whole, has no datagram and is counted in trace register 0x0402.
* Every frame that starts 2 ms or more after ``t1`` is whole.

The frames from ``t1`` to ``t1 + 2 ms`` can be whole, cut or skipped, because
the backlog of about 23 record datagrams and two trace frames takes about
1 ms to leave. A pause of 65,535 quanta therefore loses between 13 and 17 of
the 17 or 18 frames that it touches. Status words are not lost. The status
FIFO holds 16 blocks of four words, and a pause within the reach spans at
most one block.

One maximal pause
~~~~~~~~~~~~~~~~~

For one pause of 65,535 quanta at the busiest load and the nominal period,
a testbench checks the following. Every record arrives once and bit for
bit, each lane's running index has no gap, every record datagram has flag
bit 0 clear, no block status shows the overrun bit or a skipped group, and
the corner-turn registers 0x0008 and 0x0009 do not change. The worst record
latency is at most 33.6 ms above that of the same run without the pause.
The trace frames follow the rules above, and the skipped and cut counts of
trace registers 0x0402 and 0x0403 equal the frames without a datagram and the
frames with flag bit 0.

A testbench with a shortened frame and a shorter frame period ``P`` uses the
same rules with its own figures. A lane loses nothing while the time that
it stands still, counted from the release of the block that it is decoding,
stays below ``128 P - D``, where ``D`` is its decode time of a block. At the
top-level bench's frame of 384 wells and period of 16 µs, a pause of
65,535 quanta is 2,097 frame periods, far beyond that, so it behaves as the
overrun case of the top-level bench, and the groups that the slices drop are
found from the status words and replayed as that case does.

Two more cases check the limits of this section, with the figures of
their own frame. A case of repeated pauses starts a pause at every block
release that keeps the lanes standing still for ``S`` per block. With ``S``
above ``96P - D`` the overrun bit must first appear in the block that the
rule above names, and with ``S`` below it no block may be abandoned and every
record must arrive bit for bit. A case at the longest accepted period sends
one maximal pause as a block is released, at the busiest load, and checks
every record against ``352P + 0.35 ms``.

The full-rate network run works at full-size rates but has no lanes and no
corner turn. It can show the network side of one maximal pause: the records
offered during the pause wait at ``rec_ready`` and then arrive bit for bit,
and the trace frames follow the rules above. The lane and corner-turn side
rests on the derivation in this section and on the overrun cases of the
corner-turn and top-level benches.

Service frames
--------------

ARP and echo replies share the transmitter with the datagrams. The link
budget of the datagrams is 722.6 Mb/s while the lanes decode (see Ethernet
load), so 277.4 Mb/s are left. The largest reply is an echo reply with
1,472 bytes of data, 1,518 bytes as a frame and 1,538 bytes on the wire with
preamble and gap.

=======================================  =================================
Rule                                     Effect
=======================================  =================================
one reply at most every 125 µs           at most 1,538 bytes per 125 µs,
(15,625 eth cycles, start to start)      98.4 Mb/s
reply before the next datagram when      a reply waits at most for the
one is due                               datagram in flight (12.2 µs)
replies only between frames              no datagram is cut or delayed
                                         by more than one reply
=======================================  =================================

At the busiest the link then carries 722.6 + 98.4 = 821.0 Mb/s, 82% of its
rate, a margin of 1.22, against 1.38 without replies. A flood of requests
cannot take more, and ARP replies, 84 bytes on the wire, take at most
5.4 Mb/s. One request is held at a time, so a host that pings faster than
one request per 125 µs sees drops, which are counted.

Board tests
-----------

Three board tests run from registers while no run is in progress: the SDRAM
self-test, the Ethernet loopback test and the sensor link test. Each is
refused while ``run_enable`` is set, which it takes through its own
synchronizer. A refused test shows refused in its own status and starts
nothing. Setting ``run_enable`` while a test runs aborts it, and it shows
aborted. The board test chapter gives the steps for each.

SDRAM self-test time
~~~~~~~~~~~~~~~~~~~~

Each device is tested by its own ``sdram_test`` through its controller, in
bursts of eight words as the corner turn uses them. The controller keeps
refreshing, so the contents hold through the test. The time is derived for
one device of 16,777,216 words (2,097,152 bursts), and both devices run at
once.

=====================================  ====================================  ============
Pass                                   Arithmetic                            Cycles
=====================================  ====================================  ============
data, DQM, address and bank lines      a few hundred bursts                  under 10,000
March C-, 10 operations per word       10 x 2,097,152 bursts x 8 cycles      167,772,160
read-to-write turnarounds of March C-  4 elements x 2,097,152 pairs x 4      33,554,432
address in data, write then read       2 x 2,097,152 bursts x 8 cycles       33,554,432
subtotal without the line tests                                              234,881,024
with refresh, 54 cycles per 4,160      subtotal / (1 - 54 / 4,160)           237,970,058
=====================================  ====================================  ============

That is 1.785 s at 133.33 MHz for both devices. The march walks the address
space with the column fastest, then the bank, then the row, and backwards
in the descending elements, so the next row always opens in another bank
while the current bursts run and costs no cycle. A march that changed rows
within one bank would cost about 6 cycles per 64 bursts more, 1.2%. The
elapsed-cycle register of each device must read within 1% of 237.97 M at
the end of a passing full test.

A read and the write that follows it in a March C- element address the same
burst, so the test does not wait for the read data before it issues the
write. The march works on whole bursts. Two words of one burst are read
together and then written together, so a fault in which the write of one
word disturbs a later word of the same burst is found only by the read of
the next element.

Run after a self-test
~~~~~~~~~~~~~~~~~~~~~

The self-test overwrites the whole of both devices, the frame ring and the
contexts included. A run after it must use nothing of that. This is
guaranteed by the run start and by the entry rule of the test.

* You start the test only after the status of the last block of the run has
  arrived. The corner turn then holds no group and no group is owed, so no
  slice reads the devices while the test owns them. The test itself checks
  only ``run_enable``, so a test started earlier can make the slices read
  test data for the last groups of the old run.
* You start every run after a test with a run start (``CONTROL`` bit 1).
  The run start clears the planner's valid history, so every ring slot is
  invalid until a frame of the new run is written into it, and clears every
  context bit, so the first block of every group starts from the initial
  values and not from a context in the device. It also clears the
  descriptors and the start lists. Setting ``run_enable`` without a run
  start would continue the old run and read ring slots and contexts that
  the test overwrote.
* An sdram reset has the same effect on the planner, and the controllers
  initialize the devices again.

When ``run_enable`` is set during a test, the test stops issuing requests,
waits for those in the controller to finish and gives the port back to its
slice. That takes under 300 cycles (2.3 µs): four queued requests, a refresh
batch and the read latency. The slice's pixel queue of 512 words holds
13.6 µs of its device's samples during a line, so the first frame of the run
is written whole. The run sees only what it writes itself, provided it was started with
a run start.

Loopback test rate
~~~~~~~~~~~~~~~~~~

The generator sends back to back, so a frame of ``L`` bytes with its FCS
takes ``L + 20`` bytes on the wire with preamble and gap, and at 1 Gb/s the
rate is 125,000,000 / (``L`` + 20) frames per second.

===============  ==============  =================  ===================
Frame length     Frames/s        1,000,000 frames   Payload rate
===============  ==============  =================  ===================
64 bytes         1,488,095       0.67 s             0.55 Gb/s
1,024 bytes      119,732         8.35 s             0.96 Gb/s
1,518 bytes      81,274          12.30 s            0.98 Gb/s
===============  ==============  =================  ===================

The payload is the frame less its 14-byte header and 4-byte FCS.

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
           sweep. The first frame that starts after the controllers take
           requests again is the first valid one, and a frame that starts
           earlier may be lost. Of a block that was being decoded, only the
           groups that a lane had taken in whole give records. A group that
           a lane was taking in is dropped, groups still queued for a lane
           are flushed, and the groups not yet planned are skipped and
           counted in the block status. Blocks released after the reset are
           decoded from initial contexts.
det        The groups that the lanes held are lost for the block being
           decoded, which is abandoned, and restart in the next block. No
           frame is lost.
eth        The records that had entered the record FIFOs and had not
           reached the host are lost: those in the FIFOs, which the flush
           round discards, those in the packetizer's rings and the datagram
           in flight. A record that its lane writes after the reset arrives.
           The trace frame that was crossing leaves with the samples
           captured after the reopening and flag bits 0 and 2.
           No frame is lost.
rx         The frame being received is cut and counted as dropped, and a PAUSE
           or request in it is lost. The pause timer, the held replies and the
           loopback test run on in the eth domain. No record, trace or frame
           of the sensor is lost.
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
release, the sequencer reopens their queues 17 ctrl cycles later, and the
planner clears its group bits at one ctrl cycle per group (6,144 cycles,
123 µs at full size). A frame that starts within that time may or may not be
taken. The controllers run their power-up sequence again and take no request
for the ``INIT_WAIT`` of 26,800 sdram cycles (201 µs) after the release (see
the SDRAM controller chapter, Reset). A slice's pixel queue holds only
13.6 µs of samples, so a frame that starts in the 78 µs between the end of
the sweep and the first request taken can overflow its queue and be aborted.

The rows of the table are decided by events inside the image, not by times at
the pins, so a test must observe these events:

* Sensor. A frame has left a pixel queue when the queue's read side passes its
  ``PIX_FRAME_END`` word. ``aligned`` rises 7 slots after the slip search
  ends, and the search ends inside a line, so the frame of the first FS that
  the receiver decodes after ``aligned`` rises is the first that can be
  committed, and the frame before it is the one whose DATA slots served the
  search. The tap load and slip search figures above must give that same
  frame whenever they give one frame.
* sdram. The planner takes ``far_hold`` of the sdram domain as its slice reset.
  It clears its frame history in every cycle of the hold and releases no block
  then, so "before the reset" means released before the sdram crossings close.
  Its sweep restarts in every cycle of the hold. The sequencer lowers
  ``far_hold`` on the 17th ctrl edge after it raises ``domain_arst_n``,
  because its timer counts ``SETTLE_CYCLES`` (16) from 0, and the planner
  then clears one group per cycle from the next edge, so the sweep ends
  exactly 17 + ``GROUPS`` ctrl cycles after the release. ``GROUPS`` is two
  per 64 wells, so that is 6,161 cycles (123.2 µs) at full size and 29
  cycles (580 ns) at the test frame of 192 x 2. A frame has started when the
  ``START`` events of both slices reach the planner. A frame whose two
  ``START`` events fall on either side of the end of the sweep is not placed
  by this rule.
* eth. The write side of each record FIFO holds from the close of the eth
  crossings until they reopen, so no record enters a FIFO in between. A record
  written before the close either reaches the host before the eth domain is
  released or is lost, and a record in a FIFO when ``domain_arst_n`` asserts
  is always lost. Every record written after the close arrives.

Resources
---------

The estimates of the requirements are listed beside the synthesized counts
in the README for the commit that made them. They are estimates, and the
design is neither padded nor cut to match them.

A slower chemistry
------------------

Release 1.1 lengthens each dye's duration chain from seven to eight states
for a slower chemistry. The chain length is the one package parameter
``pc_pkg::CHAIN_LEN``, and every width, count and table of the detector
follows from it. The detector chapter gives the states, transitions and
survivor fields for any chain length L.

You select the chain length with ``PC_CHAIN_LEN``, which is both a make
variable and an environment variable and defaults to 8. The released image
is built at 8, and 7 builds release 1.0's seven-state detector. Only 7 and 8
are supported. Elaboration stops with an error for any other value, because
the register map has eight ``t_start`` offsets per dye, the survivor RAM
word of 4L + 4 bits must fit the 36-bit port of a DP16KD, and only these two
lengths are verified.

Every make target and script passes the value to each tool that reads the
sources as the definition ``-DPC_CHAIN_LEN=``\ *n*, and ``pc_pkg`` sets
``CHAIN_LEN`` from it. A source read without the definition gets 8. The
default of the flow is written once, in ``flow/chain_len.sh``. The scripts
source that file, and the Makefile, ``flow/synth.tcl`` and the models read
their default from it. A model test checks that it equals the default of
``pc_pkg``.

==========================================  ===================================
Step                                        Reads the sources with
==========================================  ===================================
``make synth``, ``make resources``          Yosys ``read_slang``
``make lint`` and the unit lint steps       Verilator and Yosys ``read_slang``
Testbenches                                 Verilator or Icarus
Out-of-context builds                       Verilator and Yosys ``read_slang``
==========================================  ===================================

The synthesis stamp of ``make synth`` records the value, so a change of
``PC_CHAIN_LEN`` alone reruns synthesis. For example,
``PC_CHAIN_LEN=7 tb/lane/run.sh`` runs the seven-state lane testbench and
``make synth PC_CHAIN_LEN=7`` synthesizes the seven-state image. The models
take the same value from ``CHAIN_LEN`` in ``model/hmm.py``. The seven-state
build must still pass its lane testbench and the model agreement.

=============================  ===============  ===============
Quantity                       L = 7            L = 8
=============================  ===============  ===============
States (``N_STATES``)          32               36
State number (``STATE_W``)     5 bits           6 bits
Survivor word (3 + 4L)         31 bits          35 bits
Candidates per well-step       64               72
Minimum tree levels            5                6
``det_params_t``               931 bits         971 bits
Parameter shadow registers     71               75
=============================  ===============  ===============

Survivor word
~~~~~~~~~~~~~

At L = 8 the survivor word fills bits 34:0, so the invalid-frame marker
moves from bit 31 to bit 35, the bit just above the survivor field at either
chain length. The survivor RAM word grows from 32 to 36 bits. Each lane
holds two banks of 2,048 words, which is 147,456 bits or exactly 8 block
RAMs of 18,432 bits, as in release 1.0. The committed state grows to
``STATE_W`` + 1 = 7 bits with bit 6 for INVALID, and its two banks of 2,048
words still fit 2 DP16KD at 9 bits per word.

Well context
~~~~~~~~~~~~

The per-well context stays 128 bits. The ``state`` field widens to
``STATE_W`` bits and the reserved field shrinks to 9 - ``STATE_W`` bits, so
every field above ``state`` moves up by one bit at L = 8. The interface
chapter gives the layout. The corner turn stores contexts as plain words and
does not change.

Parameter bank
~~~~~~~~~~~~~~

``t_start`` in ``det_params_t`` is ``[4][CHAIN_LEN]``, one start cost per dye
and chain position. The register map is the same in every build. It keeps
every other field in place and puts ``t_start[d][p]`` at 0x12B + 8d + p - 1,
so the shadows run from 0x100 to 0x14A and the seven-state build leaves the
offsets of p = 8 unmapped. Release 1.0 used a stride of seven, so
``VERSION`` moves to 0x00020000 and the read-only register ``CHAIN_LEN`` at
0x007 gives the chain length of the build (control chapter, Firmware and
register map versions).

Compare-select at 36 states
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each well-step forms 8 + 8L candidates: four for B0, one each for B1 and B2,
two for B3, and per dye one for Dk.1, two for each middle position and three
for Dk.L. At L = 8 that is 72 candidates and 36 emission adds. The six
states with one candidate (B1, B2 and Dk.1) need no select, which leaves 30
first-minimum selects (25 of two, four of three and one of four
candidates). The
normalization takes the minimum of 36 raw metrics with a tree of six levels,
two per stage in stages 9 to 11, where release 1.0 had five levels. Stage 12
subtracts the minimum from 36 metrics and clamps each at 16,383.

The compare-select pipeline keeps its 12 stages, so a well's metrics are
still written back 7 cycles after they are read and the loop closes with 8
of its 16 cycles to spare. A group still takes 2,063 cycles, which gives the
131.1 M well-steps/s of the detector rate over two lanes at 87.5 MHz with the
same quarter spare. The metric RAM of a lane is 16 words of 36 x 14 = 504
bits.

The emission does not depend on the chain length. Each lane keeps its five
``det_emit`` units with six MULT18X18D each, two multipliers for the class
means and three for gain tracking, 35 in all.

Growth per lane
~~~~~~~~~~~~~~~

The growth is derived from the logic that depends on the state count, with
about 16 LUT4 for a 15- or 16-bit add or compare (eight CCU2C) and one LUT4
per bit of a two-way select. Release 1.0's lane used 14,433 LUT4, 10,103
flip-flops, 17 DP16KD and 35 MULT18X18D out of context.

====================================================  =======  =====
Change at L = 8                                       LUT4     FF
====================================================  =======  =====
8 more candidates, 4 of them with a ``t_start`` add   64       120
4 more two-way selects and survivor bits              124      64
4 more emission adds and raw metrics to stage 12      64       256
4 more minimum-tree nodes, state index one bit wider  187      55
4 more normalizations, clamp flags                    136      4
Start-of-block metrics and metric register            56       56
Metric RAM, 14 more DPR16X4                           56-84    0
``t_start`` copies (setup and compare-select)         0        80
Survivor word, 36-bit write register                  0        4
Traceback predecessor table and cursor select         65       60
Pulse former state decode, 4-bit chain position       20       15
Total                                                 772-800  714
====================================================  =======  =====

A DPR16X4 is counted as four to six LUT4, which gives the range in the
table. That is about 5.5% more LUT4 and 7% more flip-flops per lane, in line
with the requirements, which expect well under a tenth more detector logic.
The metric RAM grows from 112 to 126 DPR16X4, and the block RAM and
multiplier counts do not change. The control unit adds 40 shadow bits and
80 bank bits for the longer ``t_start``. Placed out of context (record Detector lane out of context,
section Eight states, run 14 at commit 60870c0), the lane grew by 846 LUT4
(5.9%) and 768 flip-flops (7.6%). Of these, 164 LUT4 go with the distributed
RAM, and 83 flip-flops with two registered selects of the pulse former and
the lane's input register, which timing closure added. The saturating record
width of run 15 (commit 7abe9d4) adds 32 LUT4, for 878 LUT4 (6.1%) more than
release 1.0.

Departures from the plan
------------------------

The plan places the second SDRAM on the bottom edge. On CABGA381 the bottom
edge has only bank 8, whose 13 pins are the configuration port, and an x32
SDR SDRAM needs 57. The package is the external fact, so SDRAM B uses the two
lower side banks, as the pin and bank plan derives.
