Network
=======

The image sends pulse records, raw traces and block status to the host as UDP
datagrams over gigabit Ethernet, and it receives frames from the host for
flow control, address resolution, echo and the loopback test. The MAC
transmits on the eth clock (125 MHz) and receives on the rx clock, which the
PHY forwards on ``rgmii_rxc``. The path is split into these modules:

=====================  =====================================================
Module                 Function
=====================  =====================================================
``rec_packetizer``     buffers the record, trace and status streams, closes
                       datagrams and chooses the next one for the link
``udp_tx``             builds the Ethernet, IPv4, UDP and datagram headers and
                       streams the items behind them, one byte per cycle
``net_svc``            ARP and echo responders, the loopback test generator
                       and checker, and the transmit arbiter that puts
                       datagrams, service frames and test frames on the MAC
``mac_tx``             adds preamble, SFD and FCS and keeps the interframe gap
``rgmii_tx``           puts the bytes on the DDR pins and forwards TXC
``rgmii_rx_pins``      takes RX_CTL and RXD from the DDR pins in IDDRX1F cells
``mac_rx``             finds preamble and SFD, checks FCS and length, filters
                       on the destination address and reads the in-band link
                       status
``net_rx``             holds ``rgmii_rx_pins`` and ``mac_rx`` on the rx clock, the
                       crossing into eth, the PAUSE decoder and timer, and the
                       receive counters
=====================  =====================================================

``net_eth`` holds the packetizer, the framer, ``net_svc`` and ``mac_tx``.
``net_top`` adds ``rgmii_tx``, ``net_rx`` and the MDIO master of the ctrl
domain. It takes the local bus of window 10 through one register stage,
because the crossing port's flops sit with the control unit, so each request
is answered a cycle later than ``net_rx`` or ``net_svc`` alone answers it,
and it then splits the bus on ``lb_addr[6]``. Offsets
0x000 to 0x03F go to ``net_rx`` and 0x040 to 0x07F to ``net_svc``. Offsets
above 0x07F read 0 and ignore writes. Trace capture runs on the sensor clock
and is described at the end of this chapter.

Ports of net_top
----------------

Every stream transfers a beat when ``valid`` and ``ready`` are both high on a
rising edge. The ``ready`` outputs are low while the eth domain is in reset
and in the first cycle after it, so no stream accepts a beat while its domain
is in reset. The settings are
quasi-static and must be crossed into the eth domain by the integrator.

===========================  =====  ======  ======================================
Port                         Dir    Domain  Function
===========================  =====  ======  ======================================
``clk_eth``                  in     eth     125 MHz
``clk_eth90``                in     eth     125 MHz shifted by 90 degrees, for TXC
``rst_eth``                  in     eth     reset, active high, asserted
                                            asynchronously
``rec_valid[1:0]``           in     eth     record beat of lane 0 and lane 1
``rec_ready[1:0]``           out    eth
``rec_data[1:0][127:0]``     in     eth     record in wire order, byte 0 in bits
                                            127:120
``rec_lost[1:0]``            in     eth     one-cycle pulse, records of the lane
                                            were lost upstream
``trace_valid``              in     eth     trace word
``trace_ready``              out    eth
``trace_data[31:0]``         in     eth
``trace_first``              in     eth     first word of a frame's trace
``trace_last``               in     eth     trailer of a frame's trace
``status_valid``             in     eth     status word
``status_ready``             out    eth
``status_data[31:0]``        in     eth
``status_first``             in     eth     word 0 of a block (block number)
``status_last``              in     eth     last word of a block
``cfg_enable``               in     eth     send datagrams
``cfg_src_mac[47:0]``        in     eth     source MAC, first byte on the wire in
                                            bits 47:40
``cfg_dst_mac[47:0]``        in     eth     destination MAC
``cfg_src_ip[31:0]``         in     eth     source IPv4 address
``cfg_dst_ip[31:0]``         in     eth     destination IPv4 address
``cfg_src_port[15:0]``       in     eth     source UDP port
``cfg_dst_port[15:0]``       in     eth     destination UDP port
``cfg_flush_us[15:0]``       in     eth     flush timeout in microseconds, reset
                                            value 100 in the register map
``sequence_number``          out    eth     datagrams framed since reset
``rgmii_txc``                out    eth     to the pin, ODDRX1F inside
``rgmii_tx_ctl``             out    eth     to the pin, ODDRX1F inside
``rgmii_txd[3:0]``           out    eth     to the pin, ODDRX1F inside
``run_enable``               in     ctrl    ``CONTROL`` bit 0, synchronized into
                                            eth inside
``eth_lb_req`` ...           \      eth     local bus of window 10
``eth_lb_rdata``
``rx_hold``, ``eth_hold``    in     async   close the rx or eth side of the
                                            receive crossing, from
                                            ``far_hold`` of the eth and rx
                                            domains
``rx_open``, ``eth_open``    out    \       the rx or eth side of the receive
                                            crossing is open, on its own clock,
                                            for ``far_open``
``clk_rx``                   in     rx      ``rgmii_rxc`` from its pin, 125 MHz
                                            at gigabit
``rst_rx``                   in     rx      rx reset, active high, asserted
                                            asynchronously
``rgmii_rx_ctl``             in     rx      from the pin, DELAYG and IDDRX1F
                                            inside
``rgmii_rxd[3:0]``           in     rx      from the pin, DELAYG and IDDRX1F
                                            inside
``rx_activity[2:0]``         out    rx      toggles of RXC, RX_CTL and RXD
                                            activity for ``PHY_RX``
``clk_ctrl``                 in     ctrl    50 MHz
``rst_ctrl``                 in     ctrl    power-up reset, active high
``lb_req`` ... ``lb_rdata``  \      ctrl    local register bus of the MDIO master
``phy_mdc``                  out    ctrl    management clock, 2.5 MHz
``phy_mdio_o``               out    ctrl    management data out
``phy_mdio_oe``              out    ctrl    drive ``phy_mdio``, else release it
``phy_mdio_i``               in     ctrl    management data in
``phy_rst_n``                out    ctrl    PHY reset
===========================  =====  ======  ======================================

The RGMII outputs come straight from ODDRX1F cells and the RGMII inputs go
straight into DELAYG and IDDRX1F cells, so they must connect to top-level
pins with no logic in between. ``rgmii_rxc`` must reach a primary clock net from its
clock pin, and no other logic may sample it. The tristate buffer of
``phy_mdio`` belongs in the top level (``assign phy_mdio = phy_mdio_oe ?
phy_mdio_o : 1'bz``). ``read_slang`` does not see the parameters
of the cell library, so ``rtl/net/net_cells_bb.sv`` and
``rtl/trace/trace_cells_bb.sv`` declare ODDRX1F and DP16KD as black boxes
under ``SYNTHESIS``, and ``net_cells_bb.sv`` declares IDDRX1F and DELAYG as
well. Add them to the synthesis file list, and leave them out
of simulation, where the models in ``tb/models`` take their place.

Datagrams
---------

Every frame is Ethernet II (type 0x0800) carrying IPv4 without options,
with DF set, TTL 64, protocol 17 and the header checksum filled in. The IPv4
identification is the low half of the datagram's sequence number. The UDP
checksum is 0. Each UDP payload starts with a 16-byte header, all fields in
network byte order.

=======  =====================================================================
Bytes    Field
=======  =====================================================================
0..1     magic 0x5043
2        version 1
3        type: 1 records, 2 trace, 3 status
4..7     sequence number, one more for every datagram of any type, 0 after
         an eth reset
8..11    first item index: the lane's running record index, the trace frame
         number or the block number
12..13   item count
14       records: lane. Trace: part of the frame (below). Status: 0
15       flags (below)
=======  =====================================================================

===========  =========  =========  ========================  ===================
Type         Item       Items max  Byte 14                   Flags
===========  =========  =========  ========================  ===================
records (1)  16 bytes   90         lane 0 or 1               bit 0 records lost
trace (2)    3 bytes    480        part of the frame         bits 2:0 as the
                                                             trailer (below)
status (3)   4 bytes    16         0                         bit 0 block had
                                                             more than 16 words
===========  =========  =========  ========================  ===================

A full record or trace datagram has 1,456 bytes of UDP payload. Every frame
holds at least one item, so it is never shorter than the Ethernet minimum and
is never padded.

**Records.** Records are sent in the order in which they arrived on their
lane, and the running index counts every record that the lane's port has
accepted since the eth reset. A gap in the index or flag bit 0 tells you that
records were lost. Flag bit 0 is set when ``rec_lost`` pulsed, or records
were discarded because ``cfg_enable`` was low, since the lane's previous
datagram.

**Trace.** A frame's trace is split into parts of 480 samples. The samples of
part p are entries ``480 p`` onwards of the selection list, in list order.
Each sample is the raw 24-bit tap value, most significant byte first. The
flags arrive with the frame's trailer, so only the last part of a frame
carries them. A frame with no sample gives no datagram.

**Status.** The words of one block are sent verbatim, word 0 first, so the
item count is the number of words. Words past the sixteenth are dropped and
flag bit 0 is set.

Flush rule
----------

A record datagram is closed when its lane holds 90 records, or when the lane
has held at least one record and has received none for ``cfg_flush_us``
microseconds. The idle time is counted in whole microseconds, so the closing
happens between ``cfg_flush_us`` and ``cfg_flush_us + 1`` after the last
record. A datagram closed by the timeout takes every record waiting when it
is granted the link, up to 90.

The timer restarts with every record. A lane that trickles records just
faster than the timeout therefore fills a datagram before it closes, and a
record can wait up to 90 times the timeout (9 ms at the default) plus the time
for the link to reach the lane. This is well inside the one second that the
requirements allow.

Arbitration
-----------

The packetizer chooses the next datagram when the previous one has left the
framer, in this order:

#. A complete status block is sent first.
#. Trace goes next if three record datagrams have been sent while a trace
   datagram was waiting.
#. Otherwise a lane with a closed datagram is sent. When both lanes are
   ready they alternate, one datagram each.
#. Trace is sent when no lane is ready.

Status arrives once per block (about 5 blocks per second), so it cannot
starve the lanes. Trace takes at least one datagram in four while it waits,
so a loaded link never starves it. The lanes are never reordered within
themselves, but the order of datagrams between lanes, trace and status
depends on timing and must not be relied on.

The choice is made while the MAC sends the previous frame's FCS and gap, so
back-to-back frames are separated by exactly the 12-byte gap. The chosen
datagram then waits at the transmit arbiter of ``net_svc`` (see Transmit
order), which holds it while the link is paused, while a reply goes first or
while the loopback test runs.

While ``cfg_enable`` is low, the packetizer accepts every stream and
discards what it holds, one datagram's worth of trace at a time, and no frame
is started. A frame in flight when ``cfg_enable`` falls is completed.

Buffers
-------

=======================  ==============  ===================================
Buffer                   Size            Block RAM
=======================  ==============  ===================================
record ring, per lane    512 records     4 DP16KD
trace ring               1,024 samples   2 DP16KD
trace datagram queue     4 entries       registers
status block             16 words        distributed RAM
selection list           1,024 entries   1 DP16KD (trace capture)
=======================  ==============  ===================================

The eth path uses 10 DP16KD against the 8 of the resource estimate, and trace
capture uses 1 against 16, so the two units together stay well inside their
share.

Each input stream of ``net_eth`` passes through a ``stream_slice`` before the
packetizer. In the image the crossing FIFOs sit near their writers and far
from the network unit, so only the hop between the FIFO's read stage and this
slice crosses the die. The slice adds one eth cycle to every stream and keeps
its full rate.

Every block RAM of the eth domain is read through its output register
(``rtl/common/ebr_ram.sv``), because the DP16KD gives unregistered data 4.26 ns
after the clock, which leaves too little of a 167 MHz cycle for the route
to the first flop. A read therefore takes two cycles. The rings take the
register's place of the retiming flop that used to follow the RAM, so an
item still reaches the framer two cycles after ``fetch``. The trace ring's
use is registered and may be one sample short, so the packetizer keeps two
samples spare instead of one. The eth side of each crossing FIFO uses
``READ_REG``, in which the RAM's words land in a four-entry queue next to it
and the reader sees only the queue's head. The reader's ``ready`` steers
only the queue's flags, and its ``valid`` comes from a flop through one gate.

A lane's ring holds almost six full datagrams, so the lanes' bursts are
absorbed while the other lane and trace are on the link. When a ring is
full, ``rec_ready`` is low and the crossing FIFO holds the records. The
trace ring takes two full parts with room to spare, so the packetizer keeps
accepting trace words while a part waits for the link.

Link load
---------

A full record datagram carries 1,440 bytes of records in 1,522 bytes on the
wire: 16 header, 8 UDP, 20 IPv4, 14 Ethernet, 4 FCS, 8 preamble and 12 gap
bytes on top.

================================  ============  ==============
Traffic                           Payload       On the wire
================================  ============  ==============
records, 196,608 wells at 20/s    503.3 Mb/s    532.0 Mb/s
trace, 1,024 wells at 500 frames  12.3 Mb/s     13.3 Mb/s
status, one block per 96 frames   \             0.01 Mb/s
total                                           545.3 Mb/s
total while the lanes decode                    722.6 Mb/s
================================  ============  ==============

The record line is 3,932,160 records per second in datagrams of 90. A frame's
trace is 1,024 samples in parts of 480, 480 and 64, which is 3,318 bytes on
the wire. The lanes decode for three quarters of the block period, so while
they run the record rate is four thirds of its average. The link therefore
runs at 55% on average and 72% at the busiest, a margin of 1.38 at the peak.
ARP and echo replies add at most 98.4 Mb/s (see Transmit order), which
gives 821.0 Mb/s and a margin of 1.22 at the busiest.

Reset
-----

An eth reset clears the rings, the datagram queue, the sequence number, the
pause timer, the held request of ``net_svc``, the loopback test and every
register of window 10. It also resets the rx domain, which has its own reset
besides (``CONTROL`` bit 12). An rx reset alone cuts the frame being
received, which the eth side ends with an error as described under Receive
stream, and touches nothing in the eth domain.
A frame in flight is cut and fails its FCS at the receiver. Records that sat
in the rings are lost, and the first datagram of each lane after the reset
starts its running index at 0. The reset also starts a flush round in each
crossing FIFO of the domain, which discards the records and trace words
still waiting there. The trace frame that was crossing at the reset is cut
and carries flag bits 0 and 2 (see trace capture below), and the frames
after it arrive whole.

RGMII
-----

``mac_tx`` hands one byte per eth cycle to ``rgmii_tx``. Each data pin and
TX_CTL is driven by an ODDRX1F on ``clk_eth``, with the low nibble and TX_EN
on the rising edge and the high nibble and TX_EN xor TX_ER on the falling
edge. TXC is ``clk_eth90`` forwarded through an ODDRX1F with D0 = 1 and
D1 = 0, so the clock edges sit 2 ns after the data edges at the pins, in the
middle of the data eye.

TX_ER is 0, except in the cycle in which an eth reset cuts a frame. The reset
clears the DDR registers of ``rgmii_tx`` asynchronously at any point of the
cycle, so the falling half can show TX_EN xor TX_ER low after a rising half
with TX_EN high. The PHY takes this as TX_ER and sends an error, and the cut
frame fails at the receiver as described under Reset.

MDIO and PHY reset
------------------

The MDIO master runs on the ctrl clock, which is reset only at power-up, so
the PHY keeps its configuration through every other reset. MDC is the ctrl
clock divided by 20 (2.5 MHz). A transaction is a 32-bit preamble followed by
a clause 22 frame. Output bits change while MDC is low, and the PHY's read
data is sampled when MDC rises. The master drives D0 until the falling edge
that follows its rising edge and releases the line there, so every bit it
sends is held for half an MDC period (200 ns) after the PHY samples it.
Busy falls at the same edge.

=======  ======  ========================================================
Offset   Access  Register
=======  ======  ========================================================
0x0000   W       command: bits 15:0 write data, 20:16 register, 25:21 PHY
                 address, bit 26 read. A write starts the transaction and
                 is ignored while one is running.
0x0001   R       status: bit 31 busy, bits 15:0 data of the last read
0x0002   RW      bit 0 drives ``phy_rst_n``, 0 after power-up
=======  ======  ========================================================

The PHY is held in reset after power-up until you write 1 to offset 0x0002.

PHY bring-up
~~~~~~~~~~~~

The image supports 1000BASE-T full duplex only, so the PHY must advertise
nothing else. You bring it up through the MDIO master after power-up, and
again after any PHY reset:

#. Write 1 to offset 0x0002 to release ``phy_rst_n``.
#. Set the PHY's receive clock delay on and its transmit clock delay off
   (see the external interface timing budgets). If the PHY sends the
   in-band status of RGMII version 2.0 only when told to, turn it on as well,
   because ``RX_STATUS`` and ``STATUS`` bit 5 rely on it. These registers
   depend on the PHY.
#. Write register 4 with 0x0C01. It clears the 10 and 100 Mb/s abilities
   and sets both PAUSE bits, which tell the link partner that the image
   honours PAUSE frames and sends none (IEEE 802.3, Annex 28B).
#. Write register 9 with 0x0200, 1000BASE-T full duplex only, with master
   and slave left to resolution.
#. Turn off the PHY's automatic downshift if it has one, so that a cable
   with a broken pair does not bring the link up at 100 Mb/s. Its register
   depends on the PHY.
#. Write register 0 with 0x1340, which restarts autonegotiation.
#. Wait until ``STATUS`` bit 5 reads 0, then set bit 5 of ``IRQ_MASK``, so
   that ``mcu_irq`` reports the link when it goes down or comes up at another
   speed.

A host port that is set to 100 Mb/s then finds no common ability and the
link stays down. A PHY can still come up at 100 Mb/s by parallel detection
against a partner that does not autonegotiate. In every such case
``STATUS`` bit 5 is set, and the datagrams sent while it is set are lost
without a count in the image (control chapter, Register file).

Receive path
------------

The PHY forwards its receive clock on ``rgmii_rxc``, which reaches a primary
clock net from the clock pin J19 and is the rx clock. ``rgmii_rx_ctl`` and
``rgmii_rxd[3:0]`` each pass a DELAYG in its ``SCLK_CENTERED`` mode, which
makes up for the delay of the clock network, and are taken by an IDDRX1F on
the rx clock. The rising edge carries RXD bits 3:0 and RX_DV, and the
falling edge carries bits 7:4 and RX_DV xor RX_ER, so ``rgmii_rx_pins``
hands ``mac_rx`` one byte per rx cycle. The PHY must add its receive clock delay,
which you set through MDIO (see the external interface timing budgets).
RX_ER with RX_DV low (false carrier or carrier extension) is ignored.

The image supports gigabit only. At 100 Mb/s and 10 Mb/s the PHY sends each
nibble on both edges of a 25 MHz or 2.5 MHz clock, so the byte after the
preamble reads 0xDD instead of the SFD. Such frames are counted as frame
errors and never forwarded. ``RX_STATUS`` shows the speed that the PHY
reports, so firmware can tell a slow link from a broken one. The transmitter
reaches the host only at gigabit, so ``STATUS`` bit 5 is set at any other
speed (PHY bring-up).

Frame rules
~~~~~~~~~~~

``mac_rx`` applies the following rules to every frame, that is, to every
run of rx cycles with RX_DV high.

=================  ==========================================================
Rule               What the MAC does
=================  ==========================================================
preamble and SFD   Bytes of 0x55 are skipped from the rise of RX_DV. The
                   first other byte must be the SFD (0xD5), and the frame
                   starts with the next byte. Any other byte makes the whole
                   frame a frame error.
length             counted from the first byte of the destination address to
                   the last byte of the FCS. A frame of fewer than 64 bytes
                   is a runt. One of more than 1,522 bytes is oversize, which
                   leaves room for a VLAN tag on a frame of the largest
                   untagged size. Both are length errors.
FCS                the CRC-32 of IEEE 802.3 over the frame, checked at the
                   fall of RX_DV. A mismatch, or RX_ER during the frame, is
                   an FCS error.
address filter     a frame passes when its destination is the own MAC
                   address (``ETH_SRC_MAC``), the broadcast address or the
                   PAUSE address 01-80-C2-00-00-01
in-band status     while RX_DV and RX_ER are both low, RXD carries the PHY's
                   link status in bit 0, its speed in bits 2:1 (0 10 Mb/s,
                   1 100 Mb/s, 2 1000 Mb/s) and full duplex in bit 3. The
                   last value seen is shown in ``RX_STATUS``.
=================  ==========================================================

Every frame falls into exactly one class, and each class has its counter.
The checks are applied in the order of the table, so that a runt with a bad
FCS is counted as a runt only. PAUSE frames that load the timer are counted
once more on their own.

==============  ============================================================
Class           Condition
==============  ============================================================
frame error     no SFD after the preamble, or RX_DV falls before the first
                address byte
runt            fewer than 64 bytes
oversize        more than 1,522 bytes
FCS error       FCS mismatch or RX_ER
good            good FCS and length, accepted address. PAUSE frames (type
                0x8808, opcode 0x0001) are good frames that the PAUSE
                decoder takes and does not forward.
filtered        good FCS and length, address not accepted, or a PAUSE frame
                to the broadcast address. Not forwarded.
==============  ============================================================

Runts, oversize frames and FCS errors with an accepted address are
forwarded with their error bits, so that a consumer that started to parse
them can drop them. A frame needs at least 6 bytes to pass the filter, so a
shorter one is counted but not forwarded. A frame with no SFD is never
forwarded. A VLAN-tagged frame is a good frame like any other, and the
responders ignore it because its type field is 0x8100.

``mac_rx`` decides the filter and PAUSE on the sixteenth byte, so the bytes
pass a 16-byte delay line before the crossing. Every frame, forwarded or
not, and every run of RX_DV with no SFD, ends with an end word through the
crossing that carries its class. The counters of window 10 count these end
words in the eth domain, so no counter event crosses from the rx domain in
any other way.

Receive stream
~~~~~~~~~~~~~~

Bytes cross from the rx domain into eth through an ``async_fifo`` of 32
words of 11 bits in distributed RAM, which the eth side reads in every
cycle. A word holds a byte of a forwarded frame or the end word of a frame.

========  ===============================================================
Bits      Meaning
========  ===============================================================
10        on a first byte, a PAUSE frame (type 0x8808, opcode 0x0001) to an
          accepted address, which is decoded and not forwarded
9         end word
8         first byte of a frame
7:0       the byte, or in an end word: bit 0 FCS error, bit 1 runt, bit 2
          oversize, bit 3 frame error, bit 4 accepted address, bit 5
          words refused since the last end word, bit 6 PAUSE frame
========  ===============================================================

The eth side of ``net_rx`` drives the receive stream of ``net_svc``, which
has no ready, because every consumer takes a byte in every cycle.

=================  =====  ===================================================
Port               Width  Meaning
=================  =====  ===================================================
``rxf_valid``      1      a byte. At most one per eth cycle, and the bytes of
                          one frame may have gaps.
``rxf_data``       8      from the first destination byte to the last byte
                          before the FCS, which is removed
``rxf_first``      1      first byte of a frame
``rxf_last``       1      last byte of a frame
``rxf_error``      2      valid with ``rxf_last``. Bit 0 FCS error, bit 1
                          length error.
=================  =====  ===================================================

Every frame on the stream starts with ``rxf_first`` and ends with
``rxf_last``. An oversize frame is ended with ``rxf_last`` and bit 1 no later
than its 1,522nd byte, and its remaining bytes are dropped. When the
crossing has no room for a byte, the frame is cut, ended with bit 0 and
counted as dropped. When an rx reset or a flush round of the crossing cuts a
frame that the eth side has started, or its end word is refused so that the
next frame starts first, ``net_rx`` ends it with ``rxf_last`` and bit 0 and
counts it as dropped too. A frame that a stopped
receive clock cuts stays open on the stream until the clock returns.
Nothing in the eth domain waits for the end of a frame, so this holds up
nothing but that frame.

The two clocks run at the same nominal rate, each within ±100 ppm, so over
a frame of 1,522 bytes the rx side can get ahead of the eth side by less
than one byte. A frame writes at most one word per rx cycle, its bytes and
its end word together taking fewer cycles than the frame with its FCS,
preamble and gap. The crossing therefore never fills in normal operation,
and refuses words only while its eth side is closed in a reset or a flush
round.

``RX_DROPS`` counts losses in the crossing, not lost frames. It counts one
for every end word that arrives with bit 5 set, and one for every frame that
the eth side ends because its end word cannot arrive. One loss therefore
counts once or twice, and all the frames lost while the crossing stays full
can count as one. A frame whose end word is refused is counted in no class,
and when the refused word was an end word, the next end word that arrives
carries bit 5, so its frame is ended with error bit 0 even if it is whole.

PAUSE
-----

A PAUSE frame loads the pause timer in the eth domain with its pause time
(bytes 16 and 17 of the frame, most significant byte first), counted in
quanta of 512 bit times, which is 64 eth cycles at 1 Gb/s. A PAUSE frame
that arrives during a pause loads the timer again, and a pause time of 0
clears it. ``pause_active`` is high while the timer is not zero. Only a frame
of the PAUSE class loads the timer, so a PAUSE frame with a bad FCS, a length
error or another destination address is ignored.

``pause_active`` rises no later than one quantum (64 eth cycles) after the
last FCS byte of the PAUSE frame is at the pins. From then on the transmit
arbiter starts no frame of any kind, and the frame in flight completes. A
frame that was offered to the MAC or granted in the cycle in which
``pause_active`` rises counts as in flight and is sent. The
arbiter starts the next frame in the first cycle in which ``pause_active`` is
low again, so the link resumes on a pause time of 0 or on expiry. The
longest pause, 65,535 quanta, is 33.55 ms.

The timer runs on the eth clock and expires by itself, so a receive clock
that stops during a pause ends nothing early and holds nothing late. An eth
reset clears the timer.

While the link is paused, the packetizer keeps its datagrams, its rings
fill, ``rec_ready`` falls and the record FIFOs fill, and then the lanes
stall. No record is discarded on this path. The trace FIFO fills in the same
way, and trace capture then cuts or skips frames with flag bit 0, as for any
full FIFO. The specification derives how long a pause the buffers ride out
and what is lost beyond that (Pause reach).

ARP and echo
------------

``net_svc`` answers ARP requests for the own IPv4 address (``ETH_SRC_IP``)
and ICMP echo requests to it. It parses only frames without an error bit and
of at least 42 bytes, and it holds one ARP reply and one echo reply at a
time. When both are held, the ARP reply goes first. The echo data wait in
one DP16KD. Replies carry the own addresses as their source. While
``ETH_SRC_IP`` is 0 nothing is answered. Replies are sent whether or not
``ETH_CTRL`` enables datagrams.

=================  ==========================================================
Request            Reply
=================  ==========================================================
ARP request        Ethernet type 0x0806, hardware type 1, protocol 0x0800,
                   lengths 6 and 4, operation 1, target address the own IP.
                   The reply has operation 2, the own MAC and IP as sender
                   and the requester's as target, and goes to the sender
                   hardware address of the request. It is 42 bytes, padded
                   with zeros to the 60-byte minimum.
ICMP echo request  Ethernet type 0x0800, IPv4 with a header of 20 bytes
                   (no options), not fragmented, protocol 1, destination the
                   own IP, correct header checksum, ICMP type 8 code 0 with
                   a correct checksum, and at most 1,472 bytes of ICMP data
                   (an IPv4 packet of 1,500 bytes). The reply goes to the
                   Ethernet and IPv4 source of the request. It carries the
                   request's total length, identification, identifier,
                   sequence number and data, flags and fragment offset 0,
                   TOS 0, TTL 64, ICMP type 0, the IPv4 header checksum
                   computed again and the ICMP checksum updated for the type
                   change (RFC 1624, equation 3). A reply shorter than 60 bytes
                   is padded with zeros.
=================  ==========================================================

A request that meets these rules but arrives while a reply of its kind is
still held is dropped and counted as a service drop. For an echo request the
slot is judged when its ICMP data begin (byte 38 of the frame), so a request
is dropped if a reply is held then, even if that reply leaves before the
request ends. So is an ICMP packet to
the own address with IP options, and an echo request that is fragmented, has
a total length below 28 or above 1,500 bytes, is shorter on the wire than
its total length, or has a wrong checksum. Frames of other types and ARP
requests for other addresses are ignored without a count.

Transmit order
--------------

The transmit arbiter in ``net_svc`` puts one frame at a time on ``mac_tx``.
It chooses the next frame two eth cycles before the 12-byte gap after the
previous frame ends, so that the chosen frame starts exactly 12 bytes after
it, in this order:

#. Nothing starts while ``pause_active`` is high.
#. While the loopback test runs, only its frames are sent.
#. A waiting reply is sent if at least 15,625 eth cycles (125 µs) have
   passed since the start of the previous reply.
#. Otherwise the packetizer's next datagram is sent.

When nothing else is due, the datagram source owns the MAC, so on an idle
link a datagram starts in the cycle in which the framer offers it. The
spacing is counted from the cycle in which a reply is granted, and its first
byte follows a cycle later. A reply is therefore sent only between
datagrams, never inside one, and replies take at most one frame of
1,538 bytes on the wire every 125 µs, 98.4 Mb/s. The specification derives
this limit from the link budget (Service frames). A reply waits at most for
the datagram in flight (12.2 µs) and the rest of the 125 µs, unless the link
is paused.

Loopback test
-------------

The loopback test checks the RGMII path, the PHY and the board at line rate.
You put the PHY into loopback through the MDIO master (window 7), and then
start the test in window 10. The image does not change the PHY by itself.
A loopback plug in the RJ45 socket works only with a PHY that has an
external loopback mode. A plug returns the PHY's own 1000BASE-T signals, so
autonegotiation meets its own MASTER-SLAVE seed and ends in a configuration
fault (IEEE 802.3, clause 40), and a PHY forced to master receives a master.
The board test chapter gives both ways.

The generator sends ``LOOP_FRAMES`` frames of ``LOOP_LENGTH`` bytes (64 to
1,518 with the FCS), back to back with the 12-byte gap. Each frame goes to
the own MAC address from the own MAC address with EtherType 0x88B5 (local
experimental). Bytes 14 to 17 hold the frame number, counted from 0 at the
start of the test, most significant byte first. The bytes from 18 to the FCS
come from PRBS-31 (x^31 + x^28 + 1) in Fibonacci form: the new bit is
``s[30] ^ s[27]``, the state shifts to ``{s[29:0], new}``, and the new bit is
the output. Each byte takes eight steps, the first bit in bit 7. For frame
``n`` the state at the first payload byte is ``LOOP_SEED[30:0] ^ n[30:0]``,
and a state of zero is replaced by 1, so every frame can be checked alone.

The checker takes every frame of type 0x88B5 that arrives while the test
runs, reads its number and compares its length and every payload byte with
the generator's. The test counts frames sent, frames received, FCS and
length errors, payload errors and missing frames (``LOOP_*`` registers
below). A frame counts as good only with no error bit, the right length and
payload, and a number below ``LOOP_FRAMES`` and above the last good one. A
number with no good frame is missing, so a frame with an error counts as
missing too.

The test ends 16,384 eth cycles (131 µs) after the last frame has been sent,
or earlier when as many type 0x88B5 and error frames have arrived as were
sent. A stopped receive clock or a pulled plug therefore ends it with
missing frames and never holds it. The test passes when every frame was
sent, received and good.

The test is refused while ``run_enable`` is set. Its status then shows
refused, earlier results stay and nothing starts. An accepted start clears every
result. While the test runs, the arbiter sends no datagram and no reply, and
the packetizer keeps its streams. Setting ``run_enable`` during the test
aborts it at once. A frame already started completes, and records flow again
from the next frame.

Registers of window 10
----------------------

Offsets are word offsets in window 10 (bus address 0xC000 plus the offset).
``net_rx`` answers 0x000 to 0x03F and ``net_svc`` 0x040 to 0x07F, and
offsets not listed read 0 and ignore writes. Every counter is 32 bits wide
and wraps, so you take differences modulo 2^32. An eth reset clears every
counter and result of window 10, and an rx reset clears none of them,
because they are kept in the eth domain.

=======  ========================  ======  ======  ==========================================
Offset   Name                      Access  Reset   Contents
=======  ========================  ======  ======  ==========================================
0x000    ``RX_STATUS``             R       0       bit 0 pause active, bit 1 rx clock running
                                                   (seen to toggle in the last 1,024 eth
                                                   cycles), bits 5:2 the last in-band status:
                                                   bit 2 link up, bits 4:3 speed (0 10 Mb/s,
                                                   1 100 Mb/s, 2 1000 Mb/s), bit 5 full duplex
0x001    ``RX_CLEAR``              W1      \       bit 0 clears 0x008 to 0x010
0x002    ``RX_PAUSE``              R       0       bits 31:16 the pause timer in whole quanta,
                                                   bits 15:0 the pause time of the last PAUSE
                                                   frame that loaded it
0x008    ``RX_GOOD``               R       0       good frames, PAUSE frames included
0x009    ``RX_FILTERED``           R       0       good frames to other addresses
0x00A    ``RX_FCS_ERRORS``         R       0       FCS errors, any address
0x00B    ``RX_RUNTS``              R       0       runts, any address
0x00C    ``RX_OVERSIZE``           R       0       oversize frames, any address
0x00D    ``RX_FRAME_ERRORS``       R       0       frame errors (no SFD, or RX_DV falls
                                                   before the first address byte)
0x00E    ``RX_DROPS``              R       0       losses of the crossing (Receive stream)
0x00F    ``RX_PAUSE_FRAMES``       R       0       PAUSE frames that loaded the timer, pause
                                                   time 0 included
0x010    ``RX_PAUSED_CYCLES``      R       0       eth cycles with ``pause_active`` high
0x040    ``SVC_STATUS``            R       0       bit 0 ARP reply held, bit 1 echo reply
                                                   held
0x041    ``ARP_REPLIES``           R       0       ARP replies sent
0x042    ``ECHO_REPLIES``          R       0       echo replies sent
0x043    ``SVC_DROPPED``           R       0       service drops
0x048    ``LOOP_CONTROL``          W1      \       bit 0 start the loopback test, ignored
                                                   while it runs
0x049    ``LOOP_FRAMES``           RW      1,000   frames to send. 0 ends at once and passes.
0x04A    ``LOOP_LENGTH``           RW      1,518   frame length with FCS in bits 10:0. A
                                                   write whose bits 15:0 are below 64
                                                   stores 64, above 1,518 stores 1,518.
0x04B    ``LOOP_SEED``             RW      1       PRBS seed in bits 30:0
0x04C    ``LOOP_STATUS``           R       0       bit 0 busy, bit 1 done, bit 2 pass, bit 3
                                                   refused, bit 4 aborted
0x04D    ``LOOP_SENT``             R       0       test frames sent
0x04E    ``LOOP_RECEIVED``         R       0       type 0x88B5 frames received without an
                                                   error bit, payload errors included
0x04F    ``LOOP_FCS_ERRORS``       R       0       frames of any type with an FCS or length
                                                   error during the test
0x050    ``LOOP_PAYLOAD_ERRORS``   R       0       type 0x88B5 frames without an error bit
                                                   but with a wrong byte, length or number
0x051    ``LOOP_MISSING``          R       0       frame numbers with no good frame
=======  ========================  ======  ======  ==========================================

Writes of ``LOOP_FRAMES``, ``LOOP_LENGTH`` and ``LOOP_SEED`` are ignored
while the test runs. Every frame whose end word crosses is counted in
exactly one of 0x008 to 0x00D, and ``RX_DROPS`` counts the losses of the
crossing as the receive stream section gives them. ``RX_STATUS`` bits 5:2 are sampled as data from the rx domain, so a
read during a change can mix two values.

Trace capture
-------------

``trace_capture`` runs on the sensor clock (150 MHz). It watches the raw tap
of the sensor receiver and keeps the samples of up to 1,024 selected wells in
every frame.

=====================  =====  ==============================================
Port                   Dir    Function
=====================  =====  ==============================================
``clk``, ``rst``       in     sensor clock and reset, active high
``tap_valid``          in     a well is on the tap
``tap_well[17:0]``     in     well index, rising through the frame
``tap_frame_start``    in     one-cycle pulse with the first well of a frame
                              (``raw_first``) or before it
``tap_raw[23:0]``      in     raw sample, channel 1 in 23:12
``lb_*``               \      local register bus
``out_valid``          out    trace word to the crossing FIFO
``out_ready``          in     FIFO not full
``out_data[31:0]``     out
``out_first``          out    frame number word
``out_last``           out    trailer word
``out_open``           in     the FIFO's write side is open (``wr_open``)
=====================  =====  ==============================================

The selection is a list of well indices in strictly increasing order. At each
frame start the matcher goes back to entry 0 and compares every incoming well
with the next entry. A match is captured and the entry is used up, and the
matcher keeps up with one selected well per cycle. An entry below the incoming
well is passed over with no sample. Only one entry is passed over per incoming
well, so a well missing from the tap can also cost the samples of the selected
wells right behind it. A frame with a passed-over entry has trailer bit 2 set,
because its samples no longer line up with the list. The sensor delivers every
well of a frame in order, so this happens only with a list that is not
strictly increasing or a frame that is cut short.

The list sits in one DP16KD with both output registers on, and a read takes
three cycles with the retiming flop behind the RAM. The next entries wait in
an eight-place shift queue that is refilled from the RAM, with the head in
place 0. Copies of entries 0 to 3 are kept in flops so that a frame start can
match its first wells at once, and the fetch of entry 4 starts in the cycle
in which the copies are loaded. Entry 4 then reaches the queue exactly when a
run of selected wells from well 0 needs it.

The tap passes through three register stages before a well is decided.

=======  ===================================================================
Stage    Work
=======  ===================================================================
tap      the tap is registered, and the well is compared with the copy of
         entry 0 in case this is a frame start
compare  the well is compared with queue places 0 and 1, because the head
         in the next cycle is place 0 if no entry is used now and place 1
         if one is. A frame start reloads the queue here.
decide   the entry is used if the compare chosen by the previous cycle's
         decision says the well is at or above it
=======  ===================================================================

The decision therefore depends only on flops and on itself one cycle
earlier, which closes the one-entry-per-cycle loop in a single LUT. The
compares use the borrow of a subtraction, which yosys places on a carry
chain. Each queue entry carries a mark for the last entry of the list, and
the frame is closed one cycle after that entry is used. The list length is
taken at the frame start.

=======  ====================================================================
Word     Contents
=======  ====================================================================
first    frame number: frames counted by trace capture since its reset,
         starting at 0
sample   bits 23:0 raw sample, bits 31:24 zero
trailer  bits 26:16 samples written for the frame, bit 0 samples were
         dropped, bit 1 the selection was written during the frame, bit 2
         the samples are incomplete: an entry was passed over, the frame
         ended before every entry was matched, or samples were dropped
=======  ====================================================================

The trailer follows the sample of the last entry, or the next frame start
if some entries were not matched. When the FIFO is full, the rest of the
frame's samples are dropped and counted, and the trailer still follows once
there is room, with bits 0 and 2 set. A datagram with fewer samples than the
list therefore always carries bit 2. The FIFO also refuses words while its
eth side is closed for an eth reset. A frame whose first word finds no room
is skipped whole and counted. Every frame starts without a drop, whatever
the frame before it lost.

An eth reset flushes the words that sit in the FIFO, and the packetizer
drops every sample of a frame whose first word it has not taken. When
``out_open`` falls while the first word of the current frame has left the
output queue, trace capture therefore writes the frame number word again
ahead of the frame's next sample, and sets bits 0 and 2 in the frame's
trailer. The frame leaves as a datagram with the samples captured after the
FIFO reopened. A frame whose first word is still in the output queue when
the FIFO closes is not touched, because the queue is not flushed. Flag bit 0 of the trailer is flag bit 0 of the frame's last trace
datagram, and likewise for bits 1 and 2.

If you write the list or its length during a frame, the frame is captured
with whatever mix of old and new entries the matcher reaches, and its trailer
has bit 1 set. The next frame uses the new list. To change the selection
without a flagged frame, write it between frames, or accept one flagged
frame.

Trace capture takes wells only while ``CONTROL`` bit 2 (trace enable) is
set. The bit reaches the sensor clock through ``sync_bit``. While it is
clear, frames are still counted and numbered, but no sample is taken, so no
datagram is sent. A frame in which the bit is cleared keeps the samples
taken before the change and is closed at the next frame start, with bit 2
set unless every entry had been matched. In a frame in which the bit is set,
the entries of selected wells that passed before the change are passed over,
so the frame carries bit 2 unless no selected well had passed yet.

=================  ======  ==================================================
Offset             Access  Register
=================  ======  ==================================================
0x0000 .. 0x03FF   RW      list entry, bits 17:0 well index
0x0400             RW      list length, 0 to 1,024. 0 stops the capture.
0x0401             R       frames seen since reset
0x0402             R       frames skipped because the FIFO had no room
0x0403             R       frames whose samples were cut by a full FIFO
=================  ======  ==================================================

Every request is taken into a register first and answered four cycles after
it is made.

A sensor reset clears the counters, the output queue and the frame in
progress. The samples of that frame that had already crossed to the eth
domain leave in a datagram with the old frame number and flag bit 2 when the
next frame starts. The reset keeps the list, its length and the copies of
entries 0 to 3, because they sit in the RAM and in flops without a reset. This also holds
when the sensor clock stops first and the reset is asserted while it is
stopped. Capture resumes at the first frame start after the release with
frame number 0, and you need not write the selection again. Writing the length
again between frames is harmless and flags no frame.

Verification
------------

You run the three testbenches with ``bash tb/net/run.sh``, which builds them in
Verilator and closes with one ``N passed, N failed`` line. ``tb_net`` drives
``net_top`` and decodes the RGMII pins with the receiver model in
``tb/models/rgmii_rx.sv``, which checks preamble, SFD, FCS, the IPv4 header
and checksum and the UDP length of every frame. The bench then checks the
datagram header and every item.

==============================  ============================================
Check                           Rule
==============================  ============================================
load                            both lanes at about one record per 48 cycles
                                each, trace frames of up to 1,024 samples and
                                status blocks of 1 to 18 words; every item
                                arrives once, in order per source
record wait under load          at most 90 x (timeout + 1 us) + 6 frames
record wait when sparse         at most (timeout + 2 us) + 2 frames, with a
                                20 us timeout
interframe gap                  12 bytes between back-to-back frames
eth reset in mid-frame          no ``ready`` during reset, the cut frame
                                fails its FCS, the next datagram has
                                sequence 0 and everything after it arrives
MDIO                            a write and read of 0xA5C3 to register 4 and
                                of 0x1340 to register 0 read back as
                                written. The PHY model takes each bit 180 ns
                                after the rising edge of MDC, and the
                                station's side of the line must not change
                                from 180 ns before that edge until then.
==============================  ============================================

``tb_trace`` checks trace capture against the selection on frames of 12,288
wells and of the full 196,608 wells, with runs of selected neighbours,
wells missing from the tap, a stalled FIFO, a list rewrite during a frame,
a reset in mid-frame with a new list, and a clock stop with a reset in
mid-frame that keeps the list, after which four frames are checked, two of
them after the length is written again. It also sends frames back to back
with the frame start on well 0 and a run of 40 selected wells from well 0,
which fails if the fetch of entry 4 starts a cycle late.

``tb_trace_path`` joins trace capture, the trace crossing FIFO with the
parameters of the image and ``net_top``, with the top-level bench's frame of
384 wells and selection of eight wells from well 0. After 20 clean frames it
applies 24 eth resets at different points of a frame, each in the order of
the reset sequencer (close the FIFO's write port, wait for ``wr_open`` to
fall, reset, release, reopen). Every datagram must hold the whole selection
with no flag, or a run of entries in list order with bit 2. A run that
starts past entry 0 belongs to a frame cut by a reset and must carry bit 0
as well, and at least one such datagram must arrive. Whole frames must
resume after every reset, and no word may enter the FIFO while its eth side
is closed. With the trace capture of commit a48be86 no frame cut by a reset
leaves a datagram, so the check of the cut frame fails.
With the trace capture of commit a61754c the first two checks fail: the
frame cut by the tenth reset carries only bit 0, and no frame arrives after
it. With the FIFO of that commit the third fails, because its write slice
takes 35 words while closed.

``bash tb/net/run_rx.sh`` runs ``tb_net_rx``, the bench of the receive path
and the services. An RGMII PHY model (``tb/net/rgmii_phy.sv``) drives the
receive pins with the receive clock edge 0.8 ns after the data change and
the clock 100 ppm fast, then 0.8 ns before the next change and 100 ppm
slow. The bench checks the address filter, every frame class and counter,
a receive clock that stops in mid-frame, a link at 100 Mb/s, the pause
timer and the start of the next frame after a pause, PAUSE frames that must
be ignored, ARP and echo replies byte for byte against replies built in the
bench, every drop rule of the responder, the reply spacing, and the
loopback test with a PHY that loops transmit to receive, a planted bit
error, a missing frame, a refusal during a run and an abort. The IDDRX1F and
DELAYG models have no delay, so the two skew corners show the nibble order
but not the input timing, which ``doc/io_timing.rst`` budgets.

``tb/net/ooc.sh`` times both
units alone, and also every eth-clocked cell of the image through the wrapper
``tb/net/eth_domain.sv``. The results are in ``runs/net-ooc.md``. You can time
one unit by naming it (``SEED=2 bash tb/net/ooc.sh eth_domain``), and
``OOC_OUT`` moves the work folder so that runs of one seed do not collide.

Full-rate run
~~~~~~~~~~~~~

``bash tb/net/full_rate.sh`` runs trace capture, the trace crossing FIFO and
``net_top`` together at the full-size rates. ``tb/net/full_rate_top.sv``
connects them as the top level does, and a C++ bench
(``tb/net/full_rate.cpp``) drives the sensor, eth and eth90 clocks, offers
the streams and decodes the RGMII pins on both edges of TXC. It runs 32
blocks (6.144 s of simulated time) in about 11 minutes. You can give
``--blocks=n`` for another length, ``--seed=n`` for other record counts and
``--flush-us=n`` for another flush timeout.
The run is part of the release set, not of CI.

=========  =================================================================
Stream     Stimulus
=========  =================================================================
records    Each lane decodes for the first 144 ms of every 192 ms block, in
           6,144 group slots of 23.4 µs. At the start of a slot the lane
           offers a Poisson number of records with a mean of 61.44 (16 wells
           at 20 pulses per second over 192 ms) back to back, and lane 1
           runs half a slot behind lane 0. This is 503.3 Mb/s of records
           on average.
trace      1,024 selected wells: wells 0 to 39, a run of 480 from well
           76,900 and the rest at random. The tap carries 512 lines of 384
           wells, each followed by the three-cycle LS slot, and blanking
           fills the frame to 300,000 sensor cycles (2 ms).
flags      Frames 7 and 17 modulo 20 get a selection write in mid-frame
           (entry 1000 with its own value, or the length again), so their
           trailer carries bit 1. Frames 13 modulo 50 end after 256 lines, so
           bit 2 is set and only the wells reached are sent.
status     one block of four words at the end of each decode window, word 0
           the block number
=========  =================================================================

The flush timeout stays at its reset value of 100 µs. Each check prints
``ok`` or ``FAIL``, and the run closes with ``N passed, N failed``.

===================  ========================================================
Check                Rule
===================  ========================================================
records              every record arrives once, in its lane's order, bit for
                     bit, with the running index and flags 0, and none is
                     left over at the end
record rate          the records offered carry 503.3 Mb/s within 2%
record latency       from the cycle a record is offered to the last byte of
                     its frame at the pins, below one second
trace                every frame arrives in parts of 480 in list order, each
                     sample equal to the raw tap value, with at least one
                     datagram of more than eight wells
trace flags          bits 1 and 2 on the last part of exactly the frames
                     above, no flag on other parts, bit 0 never
capture              the trace FIFO never refuses a word, and the frame,
                     skipped and cut counters read back 3,072, 0 and 0
status               one datagram per block, four words verbatim, flags 0
frames               FCS, preamble, SFD, addresses, IPv4 header, checksum
                     and identification, UDP ports and length, no error
                     symbol, and sequence numbers without a gap
interframe gap       12 bytes between back-to-back frames
link use             within 3% of the 545.3 Mb/s average and the 722.6 Mb/s
                     while the lanes decode of the link load table
===================  ========================================================

Each check was seen to fail once on a planted fault, in a run of one block on
commit 55d35f7:

=====================================================  =======================
Plant                                                  Failing checks
=====================================================  =======================
a partial record datagram moves the read index one     records, link use
record too far
the packetizer drops trailer bit 2                     trace, trace flags
the packetizer swaps the two channels of each sample   trace, trace flags
a status datagram counts one word less                 status
the MAC gap is 11 bytes                                interframe gap
the sequence number skips after each trace datagram    frames
record datagrams of 45 records                         link use
20 pulses per well per second changed to 19            record rate, link use
trace FIFO depth of 16 in the harness                  trace, trace flags,
                                                       capture
latency limit set to 50 µs in the bench                record latency
=====================================================  =======================

The results are in ``runs/net-full-rate.md``.
