Board test
==========

Every board runs three tests in the image before it ships: the SDRAM
self-test of both devices, the Ethernet loopback test and the sensor link
test. You run them from the board microcontroller through the SPI register
port, with no host on the network and no run in progress. With the counts
suggested here the whole set takes about 9 s.

You reach a register with an SPI write (command 0x02) or read (command 0x03)
of its bus address, which is the window base plus the offset given here.
Every access ends with a status byte, and a set bit 0 (error) or bit 1 (not
mapped) means that the access did not reach the register. The control
chapter gives the transaction format.

Before you start
----------------

#. Read ``VERSION`` (0x0001). The tests exist from 0x00030000 on.
#. Make sure that no run is in progress, that is, ``CONTROL`` (0x0002) bit 0
   is 0. A test started while it is set is refused, and setting it during a
   test aborts the test. After a run, wait until the status of its last
   block has arrived before you start the SDRAM self-test.
#. Write the board's MAC address to ``ETH_SRC_MAC_H`` and ``ETH_SRC_MAC_L``
   (0x0011, 0x0012) and apply it with a write to ``ETH_APPLY`` (0x001F). The
   loopback frames are sent to this address.

A reset of a domain clears its test's results: an sdram reset clears the
SDRAM self-test, an eth reset the loopback test and a sensor reset (a
retrain included) the link test. Read the results before you reset
anything.

SDRAM self-test
---------------

The test writes and reads every word of both SDRAMs and checks their data,
mask, address and bank lines. It overwrites the whole of both devices, so
the next run must begin with a run start (``CONTROL`` bit 1).

#. Write 1 to ``SDT_CONTROL`` (0xD000).
#. Poll ``SDT_STATUS`` (0xD001) until bit 1 (done) is set, about 1.8 s later.
   Bit 4 (refused) means that a run was in progress.
#. Read the nine result registers of each device, 0xD010 to 0xD018 for
   SDRAM A and 0xD020 to 0xD028 for SDRAM B.

The board passes when ``SDT_STATUS`` bit 2 is set and ``SDT_SIZE`` (0xD002)
reads 0x9D, which shows that the image tests the full device. Each
``SDT_CYCLES`` register (0xD018, 0xD028) then reads about 238 million.

When a device fails, its registers locate the fault. The table gives the
addresses of SDRAM A, and those of SDRAM B are 0x10 higher.

=============================  =========================================================
Register                       What it tells you
=============================  =========================================================
``SDT_DQ_FAIL`` (0xD011)       the DQ lines that failed the walking ones and zeros. One
                               bit is an open or stuck line, two bits a short between
                               them.
``SDT_DQM_FAIL`` (0xD013)      the byte masks that failed. When the DQ mask holds the
                               whole byte of a failing DQM, suspect the DQM first.
``SDT_LINE_FAIL`` (0xD012)     address pins A0 to A12 in bits 12:0 and BA0, BA1 in bits
                               14:13 that are stuck or shorted
``SDT_FIRST_ADDR``,            the first word that read back wrong. Bits 23:0 of the
``SDT_FIRST_WRITTEN``,         address are ``{bank, row, column}``. The differing bits
``SDT_FIRST_READ``             of the two words name the DQ of a bad cell.
(0xD014 to 0xD016)
``SDT_ERRORS`` (0xD017)        words that read back wrong in every pass. A single bad
                               cell gives a handful. Thousands point to a line fault.
device status (0xD010) bits    the pass of the first failure: 2 data lines, 3 byte
14:12                          masks, 4 address lines, 5 march, 6 address in data
=============================  =========================================================

An error found only in the march or the address-in-data pass, with clean
line masks, is a fault inside the device.

Ethernet loopback test
----------------------

The test sends frames with a pseudo-random payload at line rate and checks
every frame that comes back. You loop the path inside the PHY, which every
board can do. A loopback plug in the RJ45 socket also tests the traces from
the PHY to the socket and the magnetics, but only with a PHY that has an
external loopback mode, because a plug returns the PHY's own 1000BASE-T
signals and the link cannot come up through it otherwise.

#. Release the PHY reset by writing 1 to 0x9002.
#. Set the PHY's receive clock delay on and its transmit clock delay off.
   The register depends on the PHY on the board, and the timing budget
   relies on this setting. You write a PHY register through the MDIO command
   at 0x9000: bits 15:0 the data, bits 20:16 the register, bits 25:21 the PHY
   address. Poll 0x9001 until bit 31 (busy) is clear before the next
   command.
#. For the PHY's own loopback, write its control register (register 0) with
   0x4140: loopback, 1000 Mb/s, full duplex, no autonegotiation.
#. For a plug, fit it and put the PHY into its external loopback mode. Write
   register 9 with 0x1A00 (manual MASTER), register 0 with 0x0140
   (1000 Mb/s, full duplex, no autonegotiation) and set the PHY's own
   external loopback bit, whose register depends on the PHY. Then wait up to
   1 s until ``RX_STATUS`` (0xC000) reads link up at 1000 Mb/s (bits 4:2
   equal 0b101). If it does not, the PHY cannot loop through a plug. Record
   the plug variant as not run, with the traces to the socket and the
   magnetics untested, and go on with the PHY's own loopback.
#. Write ``LOOP_FRAMES`` (0xC049), ``LOOP_LENGTH`` (0xC04A) and, if you
   like, ``LOOP_SEED`` (0xC04B). 100,000 frames of 1,518 bytes take 1.23 s,
   and 100,000 frames of 64 bytes take 0.07 s. Run both lengths.
#. Write 1 to ``LOOP_CONTROL`` (0xC048) and poll ``LOOP_STATUS`` (0xC04C)
   until bit 1 (done) is set.
#. Read ``LOOP_SENT`` to ``LOOP_MISSING`` (0xC04D to 0xC051).
#. Take the PHY out of loopback. After a plug, clear the external loopback
   bit and write 0x0200 to register 9. Then write 0x1340 to register 0,
   which restarts autonegotiation.

The board passes when ``LOOP_STATUS`` bit 2 is set, which requires
``LOOP_SENT`` and ``LOOP_RECEIVED`` both equal to ``LOOP_FRAMES`` and the
three error counts at 0.

====================================  =================================================
Result                                Likely cause
====================================  =================================================
every frame missing, ``RX_STATUS``    no receive clock: PHY not in loopback, plug
bit 1 clear                           missing, or the PHY held in reset
every frame missing, ``RX_STATUS``    frames arrive but not at gigabit: the link came
bit 1 set, ``RX_FRAME_ERRORS``        up at 100 or 10 Mb/s (``RX_STATUS`` bits 4:3)
(0xC00D) counting
``LOOP_FCS_ERRORS`` on most frames    receive timing: the PHY's receive clock delay is
                                      not set, or a receive data line is open or
                                      shorted
``LOOP_PAYLOAD_ERRORS`` with no FCS   a fault that the FCS cannot see, which points to
errors                                the image or to the transmit path before the MAC
a few missing or FCS errors           marginal signal integrity. Run the test again
                                      with more frames to measure the rate.
====================================  =================================================

The transmit side has no check of its own in this test. A fault on a
transmit line shows as FCS errors, like one on a receive line. In the PHY's
own loopback the traces from the PHY to the socket and the magnetics are not
tested. Only the plug variant covers them, and only on a PHY with an
external loopback mode.

Sensor link test
----------------

The test counts word errors on each of the seven LVDS lanes while the
sensor tile sends its training word, and reports the eye that the last eye
scan found on each lane.

#. Set the sensor tile to send TRAIN on every lane, through the sensor's
   configuration port (window 6).
#. Write 0x05 to 0x1000, which retrains the receiver with a new eye scan.
#. Poll 0x1001 until bit 0 is clear, which means the sensor domain has left
   reset.
#. Write ``LINK_WORDS`` (0x2002), for example 0x10000000 (268 million words,
   5.4 s), and ``LINK_EYE_MIN`` (0x2003), 32 taps unless your board has its
   own limit.
#. Write 1 to ``LINK_CONTROL`` (0x2000) and poll ``LINK_STATUS`` (0x2001)
   until bit 2 (done) is set.
#. Read ``LINK_ERRORS`` (0x2008 to 0x200E) and ``LINK_EYE`` (0x2010 to
   0x2016), then set the tile back to sending frames.

The board passes when every ``LINK_ERRORS`` register reads 0,
``LINK_STATUS`` bit 6 (eye scanned) is set and bit 5 (eye narrow) is clear.

==================================  ===================================================
Result                              Likely cause
==================================  ===================================================
``LINK_STATUS`` bit 1 (counting)    the receiver never locked on TRAIN: the tile is not
never set, bits 11:8 stay at 8      sending it, or a lane is open. The state code 8 is
                                    the eye scan, which waits for TRAIN.
errors on one lane, others clean    that lane's pair: an open or swapped leg, a missing
                                    termination, or a narrow eye on that lane
errors on every lane                the clock pair or the tile's supply
a narrow eye, no errors             a lane with little margin, which may fail in the
                                    field. ``LINK_EYE`` bits 7:0 give the width in taps
                                    of 25 ps and bits 14:8 the centre tap.
bit 4 (aborted) set                 a run was started during the test
==================================  ===================================================

A test with ``N`` words and no error shows a word error rate below 3/``N`` at
95% confidence, so 268 million words show a rate below 1.1 x 10^-8 per word.
