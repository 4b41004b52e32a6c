Interfaces
==========

This chapter gives what you see at the ports and registers of the image and at
the boundaries between its units. Types and constants are those of
``rtl/pkg/pc_pkg.sv``.

Top-level ports
---------------

The pin and bank of every port are in ``constraints/pins.lpf``.

================================  =====  =========  ==========================================
Port                              Dir    Standard   Function
================================  =====  =========  ==========================================
``clk50``                         in     LVCMOS33   50 MHz board oscillator
``sensor_clk``                    in     LVDS25     forwarded 300 MHz sensor clock
``sensor_data[5:0]``              in     LVDS25     sample lanes, 600 Mb/s DDR
``sensor_sync``                   in     LVDS25     frame-sync lane, 600 Mb/s DDR
``sensor_rst_n``                  out    LVCMOS25   sensor reset
``sensor_en``                     out    LVCMOS25   sensor readout enable
``sensor_cfg_sck``                out    LVCMOS25   sensor configuration SPI clock
``sensor_cfg_mosi``               out    LVCMOS25   sensor configuration SPI data out
``sensor_cfg_miso``               in     LVCMOS25   sensor configuration SPI data in
``sensor_cfg_cs_n``               out    LVCMOS25   sensor configuration SPI select
``sdram_a_clk``                   out    LVCMOS33   SDRAM A clock
``sdram_a_cke``                   out    LVCMOS33   clock enable
``sdram_a_cs_n``, ``_ras_n``,     out    LVCMOS33   command
``_cas_n``, ``_we_n``
``sdram_a_ba[1:0]``               out    LVCMOS33   bank address
``sdram_a_addr[12:0]``            out    LVCMOS33   row and column address
``sdram_a_dq[31:0]``              inout  LVCMOS33   data
``sdram_a_dqm[3:0]``              out    LVCMOS33   byte masks
``sdram_b_*``                     \      LVCMOS33   as SDRAM A
``rgmii_txc``                     out    LVCMOS33   125 MHz transmit clock, 90 degrees
``rgmii_tx_ctl``                  out    LVCMOS33   TX_EN and TX_ER, DDR
``rgmii_txd[3:0]``                out    LVCMOS33   transmit data, DDR
``rgmii_rxc``                     in     LVCMOS33   receive clock from the PHY, the rx clock
``rgmii_rx_ctl``                  in     LVCMOS33   RX_DV and RX_ER, DDR, IDDRX1F
``rgmii_rxd[3:0]``                in     LVCMOS33   receive data, DDR, IDDRX1F
``phy_mdc``                       out    LVCMOS33   management clock
``phy_mdio``                      inout  LVCMOS33   management data
``phy_rst_n``                     out    LVCMOS33   PHY reset
``mcu_sck``                       in     LVCMOS33   register port SPI clock
``mcu_cs_n``                      in     LVCMOS33   register port select
``mcu_mosi``                      in     LVCMOS33   register port data in
``mcu_miso``                      out    LVCMOS33   register port data out
``mcu_irq``                       out    LVCMOS33   interrupt, active high
``led[1:0]``                      out    LVCMOS33   status LEDs
================================  =====  =========  ==========================================

The LVDS ports are the true sides of their pairs. The complement pins are
placed by the tools at the B site of each pair.

Clock domains
-------------

=========  ==========  ==========================================================
Domain     Frequency   Source
=========  ==========  ==========================================================
sensor     150 MHz     ``sensor_clk`` through ECLKSYNCB and CLKDIVF (divide by 2)
sdram      133.33 MHz  PLL from ``clk50``
eth        125 MHz     PLL from ``clk50``
det        87.5 MHz    PLL from ``clk50``
ctrl       50 MHz      ``clk50`` directly
rx         125 MHz     ``rgmii_rxc`` from the PHY, at gigabit only
=========  ==========  ==========================================================

Sensor link
-----------

The link format is an assumption about the sensor tile. Every lane carries
12-bit words, most significant bit first. A word slot is three sensor clock
cycles, in which each lane delivers 12 bits (four per cycle through the 1:4
gearbox). In a data slot the six sample lanes carry three wells in readout
order: well ``3n`` on lanes 0 (channel 0) and 1 (channel 1), well ``3n+1`` on
lanes 2 and 3, well ``3n+2`` on lanes 4 and 5. A line is 128 data slots.

The sync lane carries one code per slot.

=========  =======  ==========================================================
Code       Value    Meaning
=========  =======  ==========================================================
TRAIN      0xFC0    training word, sent on all seven lanes while training
IDLE       0x000    blanking
FS         0xE38    frame start, the next slot starts line 0
LS         0xC71    line start, the next slot starts the next line
DATA       0x6B5    data slot
=========  =======  ==========================================================

A frame is FS, 128 DATA slots, then 511 times LS and 128 DATA slots, with any
number of IDLE slots between lines. Any other code, or a code out of this
order, is a sync fault. Note that LS is FS rotated by one bit, so the
receiver finds word boundaries on DATA, the only code that differs from
every rotation of itself and of any two adjacent codes.

In an FS slot the six sample lanes carry FS as well. The receiver checks
them on the first FS after every alignment and moves a lane that is one bit
off (see the sensor chapter, First FS check). Sample lanes that carry
anything else in the FS slot are not checked. After a restart whose
restored taps put a lane one bit off, you see the following.

==============================  ==============================================
Where                           What
==============================  ==============================================
pixel stream                    no PIX_FRAME_START for the first frame after
                                the restart. The next frame is received.
corner turn                     that frame resolved as missing
sensor control 0x0007           count plus one, bits 21:16 the lanes moved
sensor control 0x0001           bit 3 (aligned) low for seven slots after
                                the first FS, then high again
sensor control 0x0010 + l       the moved lane's slip and word offset, one bit
                                more or less than before the restart
==============================  ==============================================

The frame period is set by the number of IDLE slots, and the sensor clock
stays at 300 MHz. The image accepts periods from 1.51 ms to 2.80 ms at
full size, as the specification derives, and learns a new period in
mid-run.

A shortened frame for tests keeps these rules with fewer columns and rows.
The column count must be a multiple of 192, because a line is a whole number
of three-well slots and the corner turn takes whole pairs of 32-well tile
columns.

Internal streams
----------------

Every stream uses ``valid`` and ``ready``. A beat transfers when both are high
on a rising edge.

**Pixel stream to the corner turn.** The sensor domain writes 34-bit words
through the corner turn's split into its two pixel queues: a ``pix_tag_e`` tag in bits 33:32 and 32 bits of
payload. A ``PIX_SAMPLES`` word holds two consecutive wells in readout order,
the earlier one in bits 15:0. A conditioned sample is channel 0 in bits 7:0
and channel 1 in bits 15:8. ``PIX_FRAME_START`` opens a frame, and
``PIX_FRAME_END`` closes it after exactly ``rows * cols / 2`` sample words.
``PIX_FRAME_ABORT`` closes a frame that was cut short, and the corner turn
drops the words it has taken of that frame. The sensor side cannot stall: a
word offered while ``ready`` is low is lost, counted as an overflow, and the
rest of that frame is dropped and closed with ``PIX_FRAME_ABORT``. The split
takes words into a two-word stage, so ``ready`` comes from its flops alone and
never from the queues in the same cycle. Words held in that stage when a queue
closes for a reset are dropped with the queue's contents.

**Lane input.** Each lane takes a stream of 32-bit words with a
``lane_kind_e`` kind. One group is 8 header words, 64 context words and 1,024
sample words.

=======  ==================================================================
Word     Contents
=======  ==================================================================
H0       block number
H1       bits 17:0 first well index, bit 18 parameter bank, bit 24 context
         valid, bit 25 restart, bit 26 block fault
H2..H5   frame valid mask, frame 0 in bit 0 of H2
H6, H7   0
C0..C63  context of wells 0 to 15, four words each, bits 31:0 first
S0..     per frame 0 to 127, per well pair (0,1) to (14,15): the later well
         in bits 31:16
=======  ==================================================================

The samples of an invalid frame are sent as 0 and are not used.

The lane also sees ``in_open``, which is high while the port of its input
queue is open. The queue closes only in an sdram reset, whose flush drops
the rest of the group in flight, and ``in_open`` falls one cycle after the
last word that the queue can offer. When it falls while the lane holds part
of a group, the lane drops that group: no record and no write-back of it
leave the lane. The next group starts with its H0 as usual.

**Well context.** A context is ``pc_pkg::well_context_t``, 128 bits in four
words with bits 31:0 first. The bits below are those of the released
eight-state build. In the seven-state build ``state`` is 5 bits (52:48),
every field above it sits one bit lower, and ``reserved`` is 127:124.

=========  ===================  ===========================================
Bits       Field                Contents
=========  ===================  ===========================================
15:0       ``baseline0``        channel 0 baseline, u8.8
31:16      ``baseline1``        channel 1 baseline, u8.8
47:32      ``gain``             gain, u4.12
53:48      ``state``            committed state of the last frame, 0 to 35.
                                An input value of 36 or more is taken as
                                ``state_valid`` clear.
54         ``state_valid``      ``state`` holds a state and not INVALID
55         ``pulse_open``       a pulse is open at the end of the block
57:56      ``pulse_label``      label of the open pulse
58         ``pulse_continued``  the open pulse has already left a segment
59         ``pulse_truncated``  the open pulse started after INVALID
91:60      ``pulse_start``      start frame of the open pulse
107:92     ``pulse_sum0``       channel 0 sample sum of the open pulse
123:108    ``pulse_sum1``       channel 1 sample sum of the open pulse
124        ``pulse_fault``      the open pulse spans a flagged block
127:125    ``reserved``         ignored on input, written as 0
=========  ===================  ===========================================

**Lane outputs.** Records leave as 128-bit words in wire order (byte 0 in
bits 127:120). The context write-back of a group is 66 words: the first well
index (bits 31:18 zero, ``ctx_first`` high on this word only), the block
number, then the 64 context words in input order.

**SDRAM controller port.** Commands are bursts of eight 32-bit words. A
command has a write bit and a word address ``{bank[1:0], row[12:0],
col[8:0]}`` with the three low column bits 0. A write command takes its eight
words through ``wr_data`` and ``wr_ready`` after it is accepted, each with a
byte mask ``wr_mask[3:0]`` (1 masks the byte) that the corner turn drives 0.
A read command returns eight words through ``rd_valid`` in the order of the
commands. Between each slice and its controller a multiplexer gives the port
to the SDRAM self-test while it runs. While the test holds the port, the
slice sees ``cmd_ready``, ``wr_ready`` and ``rd_valid`` low, and the
multiplexer switches only when every request taken from the side that gives
up the port has moved its eight words, so no request of either side is lost
or reordered.

**Receive frames.** ``net_rx`` passes the received frames to ``net_svc`` in
the eth domain as a byte stream without ``ready``: ``rxf_valid``,
``rxf_data[7:0]``, ``rxf_first``, ``rxf_last`` and ``rxf_error[1:0]``
(bit 0 FCS error, bit 1 length error, valid with ``rxf_last``). A frame
runs from its first destination byte to the last byte before the FCS, and
only frames that pass the address filter appear. PAUSE frames are taken by
``net_rx``, which drives ``pause_active`` (a level in the eth domain) while
its pause timer runs. The network chapter gives the rules (Receive stream,
PAUSE).

**Transmit frames.** The transmit arbiter of ``net_svc`` takes one frame at a
time from the framer (datagrams), the responders (ARP and echo replies) or
the loopback generator, and hands its bytes to ``mac_tx``. It starts no
frame while ``pause_active`` is high and sends a reply only between
datagrams. When a datagram and a reply wait together, the reply goes first
if 125 µs have passed since the previous reply started, and otherwise the
datagram goes.

Where two requests meet on one resource of the network receive path or the
board tests, the outcome is the following.

==================================  =========================================
Requests                            Outcome
==================================  =========================================
PAUSE frame and a frame in flight   the frame in flight completes, then
                                    nothing starts until the pause ends
PAUSE frame during a pause          the timer is loaded again, a pause time
                                    of 0 ends the pause at once
echo or ARP request while a reply   the new request is dropped and counted
is held                             as a service drop
reply and datagram both waiting     the reply, if 125 µs have passed since
                                    the previous reply started, else the
                                    datagram
loopback test and a datagram or     only test frames while the test runs
reply
start of a board test and a rising  the test is refused if it sees
``run_enable``                      ``run_enable`` first, or starts and is
                                    aborted a few cycles later. The run goes
                                    ahead either way.
self-test and a slice on the SDRAM  the test takes the port only after every
port                                request of the slice in the controller
                                    has moved its words, and gives it back
                                    the same way
==================================  =========================================

**Register port.** The microcontroller reaches every register through the
SPI port and the register bus described in the control chapter, which also
gives the transaction and status format and the window of each unit.

**Local register bus.** Each unit with registers or tables has a port in its
own clock domain: ``lb_req`` (one cycle), ``lb_we``, ``lb_addr[15:0]``,
``lb_wdata[31:0]``, and the answer ``lb_ack`` (one cycle) with
``lb_rdata[31:0]``. Every request gets exactly one ``lb_ack``.

Frame period changes
--------------------

When the sensor changes its frame period in mid-run, with or without a
sensor reset, the corner turn learns the new period from the second of two
start intervals in a row that agree within 1/16 of the first and lie more
than 1/8 away from the old period. Frames keep their numbers from the
planner, so a frame number is the start frame of the records and the index
of the valid masks.

Let ``S0`` be the last frame start at the old period, numbered ``n``, and
``S1``, ``S2`` and so on the starts at the new period.

===========================  ==============================================
Change                       Frame numbers
===========================  ==============================================
Raised by 1.6, no stop       ``S1`` is ``n + 2``, ``S2`` is ``n + 4`` and
                             ``Sk`` is ``n + k + 2``. Numbers ``n + 1`` and
                             ``n + 3`` are missing.
Lowered to 0.7, no stop      ``Sk`` is ``n + k``, none missing
With a stop or sensor reset  numbering through the stop at the old
                             period. The interval of ``S1`` spans the stop,
                             so the relearn comes at ``S3``. Raised by 1.6,
                             ``S2`` and ``S3`` are numbered two and four
                             above ``S1``, and ``Sk`` is ``k + 1`` above it.
===========================  ==============================================

A frame numbered before the relearn is valid only if both devices commit it
within 1.5 old periods of its start. Every missing number is an invalid
frame in the valid mask of each block that holds it, so those blocks have
the fault bit in their status and their lane headers, and pulses that
cover the frame are decoded as across any invalid frame.

=======================  ==================================================
Register                 After a change
=======================  ==================================================
corner turn 0x0003       the new period in ctrl cycles, the mean of the two
                         intervals, from the relearn on
corner turn 0x0005       plus one for every missing number
corner turn 0x000E       plus one for each relearn
=======================  ==================================================

Pulse record
------------

A record is 16 bytes in network byte order.

=======  =====  ===============================================================
Bytes    Bits   Field
=======  =====  ===============================================================
0..3     32     start frame
4..6     24     well index, upper 6 bits 0
7        8      bits 7:4 flags (fault, overrun, continuation, truncated from
                bit 4 up), bits 1:0 label
8..9     16     width in frames, upper 4 bits 0
10..11   16     mean amplitude of channel 0, signed 8.8
12..13   16     mean amplitude of channel 1, signed 8.8
14..15   16     0
=======  =====  ===============================================================

The width is ``end - start + 1`` of the pulse or segment, from 1 to 192
frames at every chain length. A pulse is cut into segments at block ends, so
a record spans at most two blocks of 96 frames. Only an overrun closure of a
pulse that a context carried over several skipped blocks can be wider. The
field saturates at 4,095, and the mean amplitudes are then divided by 4,095.

The order of records within a block is free. Records of one well appear in
frame order.
