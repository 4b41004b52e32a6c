Control unit and clock crossings
================================

The board microcontroller reaches every register of the image through one
SPI port. ``spi_slave`` turns each SPI transaction into one access on the
register bus, and ``regbus`` passes it either to the register file of the
ctrl domain or through a ``cdc_regport`` into the local bus of a unit in its
own clock. Everything in this chapter runs on the ctrl clock (50 MHz), which
is reset only at power-up, so the register path survives every other reset.
``reset_ctrl`` sequences the resets of the other five domains, and
``settings_xfer`` and ``det_param_xfer`` carry the settings that the register
file holds into the domains that use them.

The modules are in ``rtl/ctrl`` and the crossing library is in
``rtl/common``. ``ctrl_core`` wires the control unit together, and you
instantiate it at the top level.

==================  ============  ===============================================
Module              Clock         Function
==================  ============  ===============================================
``spi_slave``       ctrl          SPI mode 0 port, one register access per
                                  transaction
``regbus``          ctrl          address decode, one ``cdc_regport`` per window
``regfile``         ctrl          control, status, interrupt, settings and
                                  detector parameter shadows
``reset_ctrl``      ctrl          power-up reset and per-domain reset sequences
``det_param_xfer``  ctrl, det,    shadow set into the inactive detector bank,
                    sdram         bank switch
``ctrl_pkg``        \             window table, register offsets, settings types
``ctrl_core``       all           the above wired together
==================  ============  ===============================================

SPI transactions
----------------

The port works in SPI mode 0 (SCK idles low, both sides sample on the rising
edge), most significant bit first. SCK, CS_N and MOSI are synchronized with
two flip-flops on the ctrl clock, so SCK can run up to 10 MHz with each phase
at least 40 ns long. A transaction starts when CS_N falls and ends when it
rises.

=============  ======================  ======================================
Bytes          Write (command 0x02)    Read (command 0x03)
=============  ======================  ======================================
0              0x02                    0x03
1, 2           word address, high      word address, high byte first
               byte first
3              data bits 31:24         dummy
4 to 6         data bits 23:0          data bits 31:8 on MISO
7              turnaround              data bits 7:0 on MISO
8              status on MISO          status on MISO
=============  ======================  ======================================

The access starts after the last address bit of a read and after the last
data bit of a write. A write that is cut short by CS_N never reaches the
bus. A write may end after byte 6, so the status byte is optional for it.
MISO is 0 outside the data and status bytes, and for any other command.

======  ===========================================================
Bit     Status byte
======  ===========================================================
0       error: timeout, refused access or a unit in reset
1       address not mapped
7       access not finished when the status was shifted out
======  ===========================================================

Read timing at 10 MHz
~~~~~~~~~~~~~~~~~~~~~

A bit time is 100 ns, which is 5 ctrl cycles. Each SCK edge is seen by the
slave 2 to 3 cycles after it happens, the same delay for every edge. The
slowest answer is a timeout, and it counts as follows from the cycle in which
the last address bit (bit 23) is detected.

==========================================  =========
Step                                        Cycles
==========================================  =========
``spi_slave`` raises ``req``                1
``regbus`` decodes and starts the port      2
``cdc_regport`` times out                   24
``regbus`` and ``spi_slave`` register it    2
Total                                       29
==========================================  =========

The first data bit is launched when bit 31 is detected, 8 bit times (40
cycles) after bit 23, which leaves 11 cycles (220 ns). The testbench measures
12 cycles as the smallest margin over all reads, timeouts included. The
difference is the cycle in which the slave launches a bit.

A bit goes out one cycle after the rising edge before it is detected, which
is 40 to 60 ns after that edge. The master samples it at the next rising
edge, 100 ns after it, so about 30 ns remain for the output and board delays
and the master's setup time. Because the slave launches MISO on the rising
edge and not on the falling edge, nothing depends on the detection of an
edge that is only 50 ns away.

A write status byte has one more byte of time, because the turnaround byte
separates it from the last data bit.

Register bus
------------

``regbus`` takes one access at a time. Address bits 15:12 select a window.
The register file answers in the next cycle, and a window answers through
its crossing port. An address outside every window completes at once with
the not-mapped bit set.

The window table is the function ``ctrl_pkg::window``. To add a unit, you
add a row, raise ``N_WINDOWS`` and connect its local bus to the next index of
the ``lb_*`` arrays of ``ctrl_core``. The unit sees the word offset in its window on ``lb_addr``,
and every register and table of the unit must lie at an offset that the
window holds. A unit that needs more words than its window reaches them
through a page register, as ``calib`` does for its histograms.

======  ===============  =======  =======  ===========================================
Window  Addresses        Words    Domain   Unit
======  ===============  =======  =======  ===========================================
\       0x0000..0x0FFF   4,096    ctrl     register file
0       0x1000..0x1FFF   4,096    ctrl     ``sensor_ctrl``, clock monitor and recovery
1       0x2000..0x2FFF   4,096    sensor   sensor link test
2       0x3000..0x3FFF   4,096    sensor   ``frame_cond`` counters and column offsets
3       0x4000..0x5FFF   8,192    sensor   calibration histograms and moments
4       0x6000..0x6FFF   4,096    sensor   trace list
5       0x7000..0x7FFF   4,096    ctrl     corner-turn planner
6       0x8000..0x8FFF   4,096    ctrl     sensor control pins, configuration SPI and
                                           PHY receive activity (``sensor_port``)
7       0x9000..0x9FFF   4,096    ctrl     MDIO master
8       0xA000..0xAFFF   4,096    det      lane 0 status (``det_lane``), read only
9       0xB000..0xBFFF   4,096    det      lane 1 status (``det_lane``), read only
10      0xC000..0xCFFF   4,096    eth      network receive, PAUSE, ARP and echo, and
                                           the Ethernet loopback test (``net_top``)
11      0xD000..0xDFFF   4,096    sdram    SDRAM self-test, both devices
\       0xE000..0xFFFF   \        \        not mapped
======  ===============  =======  =======  ===========================================

A window whose unit has no registers must still answer. You tie its
``lb_ack`` to its ``lb_req`` and its ``lb_rdata`` to 0, which makes every
access complete without error and read 0.

Crossing ports
~~~~~~~~~~~~~~

Each window has its own ``cdc_regport``. The request (write flag, offset,
data and a 2-bit tag) is held in ctrl registers and announced by a toggle.
The unit side issues ``lb_req`` for one cycle, waits for ``lb_ack`` and
answers with a toggle, the held read data and the tag of the request. The
answer is staged for one unit cycle in flops beside the unit and then loaded
into the held words, because the ctrl side reads those words and the placer
may put them far from the unit: their enable and data then come from flops.
Both toggles and both held words are never reset, so a reset on the unit side
cannot make an old request look new.

An access completes with the error bit if no answer arrives within 24 ctrl
cycles (parameter ``TIMEOUT``, well inside the 4,096-cycle window of the
clock monitor). The port is then stuck. While it is stuck, every access to
its window is refused with the error bit in the cycle after it arrives, and
a late answer is thrown away when it comes. The port leaves the stuck state
when the old request has been answered. Because a new request is only issued
after the old one is answered, and an answer is taken only if its tag
matches, a late answer can never be taken for a new access.

When the unit's domain is in reset and its clock runs, a pending request is
answered at once with the error bit and is not issued to the unit. If the
clock is stopped as well, the access times out, and the request is dropped
when the clock returns while the reset is still held.

A write that timed out takes effect at most once. It takes effect late if
the unit's clock only paused. It never takes effect if the unit's domain was
reset before the clock returned, and if it took effect before the reset, the
reset has cleared it. A read that timed out has no effect.

``WINDOW_STUCK`` shows which ports are stuck, so you can tell a slow unit
from a dead one. A unit that is never answered (a stopped clock with no
reset) keeps its port stuck, and only its own window is refused.

Register file
-------------

Every register is 32 bits wide on the bus and in the ctrl domain. Unused
bits read 0, and writes to read-only registers are acknowledged and ignored.
An offset that the table does not list is not mapped. An access to it
completes without error with the not-mapped status bit, a read returns 0 and
a write is ignored. In the access column, W1 marks a bit that acts when 1 is
written and reads 0, and W1C a bit that is cleared when 1 is written to it.

=======  =================  =======  ============  ================================================
Offset   Name               Access   Reset         Contents
=======  =================  =======  ============  ================================================
0x000    ``ID``             R        0x50434331    image identifier
0x001    ``VERSION``        R        0x00030000    register map version, major in 31:16
0x002    ``CONTROL``        RW, W1   0             bit 0 run enable, bit 1 run start (W1), bit 2
                                                   trace enable, bits 12:8 reset the sensor,
                                                   sdram, eth, det or rx domain (W1)
0x003    ``STATUS``         R, W1C   \             bits 4:0 domain in reset (sensor, sdram, eth,
                                                   det, rx), bit 5 Ethernet link not up at
                                                   1000 Mb/s full duplex (below), bits 15:8
                                                   ``status_async`` (below, 15:14 W1C), bit 16
                                                   parameter apply pending, bit 17 active
                                                   parameter bank
0x004    ``IRQ_MASK``       RW       0             ``mcu_irq`` is high while any ``STATUS`` bit
                                                   under a mask bit is high
0x005    ``SCRATCH``        RW       0             no function
0x006    ``WINDOW_STUCK``   R        0             bit w: window w is stuck
0x007    ``CHAIN_LEN``      R        \             duration states per dye chain of this
                                                   build (7 or 8), in 3:0
0x010    ``ETH_CTRL``       RW       0             bit 0 enable, bit 1 copy in progress (R);
                                                   a write applies the Ethernet group
0x011    ``ETH_SRC_MAC_H``  RW       0             source MAC bits 47:32, in 15:0
0x012    ``ETH_SRC_MAC_L``  RW       0             source MAC bits 31:0
0x013    ``ETH_DST_MAC_H``  RW       0             destination MAC bits 47:32, in 15:0
0x014    ``ETH_DST_MAC_L``  RW       0             destination MAC bits 31:0
0x015    ``ETH_SRC_IP``     RW       0             source IPv4 address
0x016    ``ETH_DST_IP``     RW       0             destination IPv4 address
0x017    ``ETH_PORTS``      RW       0             source UDP port in 31:16, destination in 15:0
0x018    ``ETH_FLUSH_US``   RW       100           flush timeout in µs, in 15:0
0x01F    ``ETH_APPLY``      W, R     \             a write applies the Ethernet group; bit 0
                                                   reads the copy in progress
0x020    ``SENSOR_K0``      RW       0x00004000    ``k01`` in 31:16, ``k00`` in 15:0, signed 2.14
0x021    ``SENSOR_K1``      RW       0x40000000    ``k11`` in 31:16, ``k10`` in 15:0
0x022    ``SENSOR_SHIFT``   RW       18            ``scale_shift`` in 4:0
0x02F    ``SENSOR_APPLY``   W, R     \             a write applies the sensor group; bit 0 reads
                                                   the copy in progress
0x100+i  ``DP_*``           W        0             detector parameter shadows, below
0x1FF    ``DP_APPLY``       W, R     \             a write applies the shadow set; bit 0 reads
                                                   pending, bit 1 the active bank
=======  =================  =======  ============  ================================================

Offsets are within window 0, so the bus address is the offset itself.
The domain index of ``ctrl_pkg`` orders the reset bits: ``DOM_SENSOR`` 0,
``DOM_SDRAM`` 1, ``DOM_ETH`` 2, ``DOM_DET`` 3 and ``DOM_RX`` 4
(``N_DOMAINS`` 5). Each of ``STATUS`` bits 4:0 is set from the domain's
reset request until its crossings reopen, 17 ctrl cycles after its reset is
released. The domain's register window answers from the release on, while
the bit is still set. An eth reset resets the rx domain too, so ``STATUS``
bit 4 rises with bit 2.
``CONTROL`` bits 1 and 12:8 give one-cycle pulses in the ctrl domain
(``run_start`` and the reset requests). ``run_enable``, ``trace_enable`` and
``run_start`` are ctrl-domain outputs of ``ctrl_core``, and each unit that
uses one brings it into its own clock with ``sync_bit`` or ``pulse_sync``.
Trace capture takes wells only while ``trace_enable`` is set (network
chapter, Trace capture).

``STATUS`` bit 5 is a level made by ``net_rx`` in the eth domain and brought
into ctrl with ``sync_bit``. It is 0 only while ``RX_STATUS`` bit 1 shows the
rx clock running and the in-band status reads link up, 1000 Mb/s and full
duplex (``RX_STATUS`` bits 5:2 equal to 0b1101). ``net_rx`` takes a status
for the bit only after it has read the same in two eth cycles in a row. The
bit is 1 after power-up, while the eth domain is in reset and until the
first good status has arrived, so you set its ``IRQ_MASK`` bit only after
the link is up (network chapter, PHY bring-up). Datagrams sent while the
bit is 1 do not reach the host and are counted nowhere in the image. Run
control sees them as a gap in the datagram sequence numbers.

``STATUS`` bits 15:8 come from ``status_async`` of the top level.

===  ===================  ======  ====================================================
Bit  Name                 Access  Set while
===  ===================  ======  ====================================================
8    eth PLL locked       R       ``eth_pll`` is locked
9    det PLL locked       R       ``det_pll`` is locked
10   SDRAM A initialized  R       device A has finished its power-up sequence
                                  (``init_done`` of its controller)
11   SDRAM B initialized  R       as bit 10, for device B
12   trained              R       the sensor receiver is trained
13   aligned              R       the sensor receiver is aligned
14   sync fault           W1C     latched: the sensor receiver has seen a frame
                                  sequence fault since the bit was last cleared
15   pixel overflow       W1C     latched: ``frame_cond`` has lost a pixel word
                                  since the bit was last cleared
===  ===================  ======  ====================================================

Bits 8 to 13 are levels, each taken into ctrl through a two-flop
synchronizer, so a read shows the state of about two ctrl cycles earlier.

Bits 14 and 15 are latched because their sources are short. A sync fault
holds ``rx_sync_fault`` only until the recovery resets the sensor domain,
a few ctrl cycles later, and each lost word gives a one-cycle ``overflow``
pulse at 150 MHz. Every overflow is stretched in the sensor domain to a level
of 8 sensor cycles (53 ns), longer than two ctrl periods, so the synchronizer
samples each one. A latched bit is set in every ctrl cycle in which its
synchronized input is 1, and it stays 1 until you write ``STATUS`` with that
bit set. Writing 0 leaves it unchanged, so you clear what you have seen by
writing back the value that you read. The clear acts in the ctrl cycle
after the write, and if the input sets the bit in that cycle, the bit stays
1, so an event after the write is never lost. Bit 15 reads 1 at most 6 ctrl cycles (120 ns) after the sensor
cycle in which the word was lost, and bit 14 at most 4 ctrl cycles after
``rx_sync_fault`` rises. ``mcu_irq`` follows one ctrl cycle later and stays
high until the bit is cleared. The number of events is kept in the frame
conditioning overflow count and the ``sensor_ctrl`` sync fault count. Only a
ctrl reset clears the latches, so they keep their value through every
domain reset. Note that the stretch holds its level while the sensor clock is
stopped, so bit 15 cannot be cleared until the sensor clock has run for 8
cycles after the last overflow.

Settings groups
~~~~~~~~~~~~~~~

The Ethernet and sensor registers are written one at a time but reach their
domain as one set. A write to the group's apply register (for the Ethernet
group also a write to ``ETH_CTRL``) copies the group into a held word, and
``settings_xfer`` moves that word into the destination register in one
cycle, so no destination ever sees half of a change. The reset values are
applied once at power-up.

======================  ===========  ==============================================
Group                   Domain       When the destination register changes
======================  ===========  ==============================================
Ethernet                eth          a few eth cycles after the apply
Sensor                  sensor       a few sensor cycles after the apply.
                                     ``frame_cond`` samples the settings at
                                     ``raw_open``, so a set applied before frame n
                                     starts is in use from frame n, and a set
                                     applied during a frame from the next one.
======================  ===========  ==============================================

After a reset of the destination domain, ``settings_xfer`` asks for the last
applied set as soon as the reset ends, and ``*_settings_loaded`` stays low
until it has arrived. The destination register itself is never reset, so it
keeps its last value through the reset. The sensor datapath needs the set
before the first frame is committed, which is thousands of cycles later.

Detector parameter shadows
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each field of ``pc_pkg::det_params_t`` has one write-only shadow register.
Bits above the field width are dropped, and a read returns 0. A read-back
multiplexer over the 971 shadow bits would cost more LUTs than the rest of
the unit, so you keep your own copy of what you wrote.

=====================  ==================  ==========================================
Offset                 Field               Contents
=====================  ==================  ==========================================
0x100 + d              ``mu[d]``           channel 1 in 31:16, channel 0 in 15:0,
                                           u8.8
0x104 + d              ``invnorm[d]``      17 bits
0x108 + k              ``coef_a[k]``       16 bits, unsigned
0x10D + k              ``coef_b[k]``       16 bits, signed
0x112 + k              ``coef_e[k]``       16 bits, unsigned
0x117 + k              ``coef_c[k]``       10 bits
0x11C                  ``quad_shift``      5 bits
0x11D                  ``t_stay``          10 bits
0x11E                  ``p_init``          14 bits
0x11F                  ``baseline_shift``  4 bits
0x120                  ``gain_shift``      4 bits
0x121                  ``init_baseline``   channel 1 in 31:16, channel 0 in 15:0
0x122                  ``init_gain``       16 bits, u4.12
0x123 + d              ``t_ext[d]``        10 bits
0x127 + d              ``t_end[d]``        10 bits
0x12B + 8d + p - 1     ``t_start[d][p]``   10 bits, chain position p = 1..8
=====================  ==================  ==========================================

Here d = 0..3 is the dye and k = 0..4 the emission class. The map is the
same in every build. ``t_start`` keeps a stride of eight per dye, so the 75
registers of the eight-state build run from 0x100 to 0x14A. In the
seven-state build (specification, A slower chemistry) the shadows hold 931
bits, and the four offsets of p = 8 (0x132, 0x13A, 0x142 and 0x14A) have no
register. Those four offsets and 0x14B to 0x1FE are not mapped, like every
offset that the register table does not list.

Firmware and register map versions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 moved ``t_start`` of dyes 1 to 3. Release 1.0 put
``t_start[d][p]`` at 0x12B + 7d + p - 1, so release 1.0 firmware must not be
used unchanged with a release 1.1 image, because it would write the start
costs of dyes 1 to 3 into the wrong positions. Release 1.2 adds the rx
domain with its reset bit, the network receive registers, the loopback test
and the SDRAM self-test and sensor link test windows. It keeps every
register of release 1.1 in place. You tell the releases apart by
``VERSION``:

===========  =======  ======================  ===============  ============================
``VERSION``  Release  ``t_start[d][p]``       Chain length     Windows 1, 10, 11
===========  =======  ======================  ===============  ============================
0x00010000   1.0      0x12B + 7d + p - 1      7 (0x007 is      not mapped
                                              not mapped)
0x00020000   1.1      0x12B + 8d + p - 1      ``CHAIN_LEN``    read 0
0x00030000   1.2      0x12B + 8d + p - 1      ``CHAIN_LEN``    link test, network receive
                                                               and loopback, SDRAM
                                                               self-test
===========  =======  ======================  ===============  ============================

Firmware written for release 1.1 reads ``VERSION`` and then ``CHAIN_LEN``, and
writes ``t_start`` for p = 1 to ``CHAIN_LEN`` only. It runs unchanged on a
release 1.2 image. Firmware that uses the board tests, PAUSE counters or
``CONTROL`` bit 12 must check for a ``VERSION`` of 0x00030000 or above
first, because on release 1.1 those windows read 0 and the bit does nothing.

Parameter banks
---------------

The detector keeps two parameter banks (``params0`` and ``params1`` in the
det domain). The engine tags each block at release with ``param_bank``, and
both lanes decode the block with the bank it names.

A write to ``DP_APPLY`` starts a transfer and sets pending. The det side
waits until no lane holds the inactive bank (``bank_in_use``), copies the
whole shadow set into it in one det cycle, and makes it the active bank.
``param_bank`` follows in the sdram domain through a two-flop synchronizer.
Pending clears when the det side acknowledges.

The new set takes effect at the first block that the engine releases after
``param_bank`` has changed, for both lanes together. Blocks released before
that keep the old set to the end, because their bank is not overwritten until
no lane holds it.

While pending is set, shadow writes are refused with the error bit, so the
set that takes effect is exactly the shadow contents at the apply. An apply
while pending is remembered and runs when the first one has finished. It
then copies the same set into the other bank.

You must drive ``bank_in_use[lane][bank]`` high from the release of a block
tagged with that bank until the lane has finished the block, including the
time the block waits before the lane starts it. A lane that only flags the
group it is decoding does not meet this rule, because the gap between two
groups would let the bank be overwritten in the middle of a block.

The banks, the active bank index and the handshake are never reset. A det
reset therefore keeps the set in force, and ``params0`` and ``params1`` are
0 from power-up until the first apply.

Resets
------

``reset_ctrl`` makes the power-up reset from a counter in the configuration
values of its flops, because the board has no reset input. It releases the
ctrl domain after 256 cycles and holds the other four domains until the
PLLs lock. It outputs one asynchronous reset request per domain
(``domain_arst_n``, active low). You add a ``reset_sync`` in each domain's
clock, so each reset is asserted at once and released on its own clock.

The chain of ``reset_sync`` has a power-up value of 0, so its output is
asserted from configuration and not only from its first clock edge. A
register that is never reset (a toggle or a Gray pointer) and is enabled by
logic of its own domain therefore sees that logic in reset at every edge.
Without the power-up value the four-state run shows the ``run_start`` toggle
of the sdram domain taking X at the first ctrl edge and keeping it.

A domain is reset on a ``CONTROL`` bit, on a loss of PLL lock, or for the
sensor domain while ``sensor_fault_rst`` is high. The sequence for one
domain is as follows.

=========  ===================================================================
Step       Action
=========  ===================================================================
BLOCK      ``far_hold`` of the domain goes high, which closes the far side of
           each FIFO of the domain. The sequence waits until ``far_open`` is
           low, or 64 cycles if a far clock is stopped too.
ASSERT     ``domain_arst_n`` goes low for at least 32 cycles, and for as long
           as ``sensor_fault_rst`` is high or the PLLs are unlocked.
RELEASE    ``domain_arst_n`` goes high, and after 16 cycles ``far_hold`` is
           released.
=========  ===================================================================

You connect ``far_hold[d]`` to the ``wr_hold`` or ``rd_hold`` input of the
far side of every FIFO of domain d, and OR their ``wr_open`` or ``rd_open``
outputs into ``far_open[d]``. A request that arrives during a sequence runs
another sequence afterwards. The FIFOs do not depend on this sequence for
their correctness, since each resets itself as a unit, but the hold keeps the
far side from moving data while the domain goes into reset.

Clock-crossing library
----------------------

=================  ==========================================================
Module             Use
=================  ==========================================================
``sync_bit``       two or more flip-flops (``STAGES``), for a level or a Gray
                   bus; no reset, power-up value ``INIT``
``reset_sync``     asynchronous assertion, release after ``STAGES`` clocks,
                   asserted from power-up, never merged with an equal chain
``reset_copies``   one flop per destination behind a release, each asserted
                   at once and released in the same cycle, active high or
                   low by copy
``pulse_sync``     toggle crossing of single-cycle pulses
``cdc_handshake``  multi-bit held word with request and acknowledge toggles
``settings_xfer``  settings word copied on request and after each reset
``cdc_regport``    one register access with timeout and tagged answer
``async_fifo``     dual-clock FIFO, reset as a unit
=================  ==========================================================

In every crossing, the registers that cross (toggles, Gray pointers, held
words) are never reset. Their power-up values come from the configuration.
A reset only closes its own side and starts a handshake, so no reset can
change several crossing bits at once.

``pulse_sync`` and ``cdc_handshake`` drop what arrives while the destination
is in reset. Two source pulses must be at least three destination cycles
apart, or ``pulse_sync`` merges them. ``cdc_handshake`` accepts a new word
only when the previous one has been acknowledged (``src_ready``).

Dual-clock FIFO
~~~~~~~~~~~~~~~

``async_fifo`` has parameters ``WIDTH`` and ``DEPTH`` (a power of two, at
least 2). Both ports are valid and ready streams. ``rd_data`` shows the head
word while ``rd_valid`` is high. The memory is read every cycle through a
registered read port, which yosys maps to DP16KD block RAM at 512 words and
to distributed RAM at 16.

================  ====  ============================================================
Port              Dir   Function
================  ====  ============================================================
``wr_clk``        in    write clock
``wr_rst_n``      in    write-side reset, asynchronous assertion, released on
                        ``wr_clk``
``wr_hold``       in    asynchronous, close the write port
``wr_valid``,     \     write stream
``wr_ready``,
``wr_data``
``wr_open``       out   the write port is open, on ``wr_clk``
``rd_clk``        in    read clock
``rd_rst_n``      in    read-side reset
``rd_hold``       in    asynchronous, close the read port
``rd_valid``,     \     read stream
``rd_ready``,
``rd_data``
``rd_open``       out   the read port is open, on ``rd_clk``
================  ====  ============================================================

The Gray pointers are never cleared. A reset of either side closes that side
and starts a flush round, and the FIFO is reset as a unit by the round:

1. A write-side reset raises ``w_hold`` at once, which closes the read port
   within two read cycles. A read-side reset raises ``r_req``, which closes
   the write port within two write cycles.
2. Once out of reset, the write side raises ``w_flush``. The read side joins
   by raising ``r_flush`` and discards words one at a time, so its pointer
   only ever moves by one Gray step.
3. The write side lowers ``w_flush`` when it sees ``r_flush`` high,
   ``r_req`` low and the read pointer equal to its own write pointer. The
   read pointer only counts up, so equality means that every word written
   before the round is gone.
4. The read side sees ``w_flush`` low, lowers ``r_flush`` and opens. The
   write side opens only after it sees ``r_flush`` low, that is, after the
   read side has acknowledged.

A round keeps its order under any delay of any synchronizer, with one bound.
The ``r_req`` synchronizer must not lag the ``r_flush`` synchronizer by more
than about two synchronizer delays, or a stale ``r_req`` starts a second round
that discards words written after the first. Equal two-flop synchronizers
differ by at most one cycle. Words in the FIFO when a round starts may be
delivered until the reader learns of the reset, and are discarded after
that. No word written before a round is delivered after it, none is
duplicated, and every word written after the write port reopens is
delivered in order.

A port opens only after a round, so the first word after a reset is
accepted about ten cycles after the reset ends. The flags reach the ports
through one more register, and the full and fill flags compare against the
far pointer seen one cycle earlier, which can only understate the room and
the contents. This keeps the pop decision to three LUT levels in front of the
block RAM address.

With a read stage, the core's read port is gated by a flop that the read
reset clears at once, not by the reset net, because that net spans the whole
domain and would otherwise set the pop and block RAM address path of a FIFO
placed far away. The direct port keeps the reset net as its gate, because pdr
did not finish the FIFO proof in 36 minutes with the flop there, while the
unchanged model took 6 and 14 minutes in two runs on the same loaded machine.

Three parameters add a registered stage at a port. ``WRITE_SLICE`` gives the
writer a ready from a flop. ``READ_SLICE`` ends the block RAM read path in a
``stream_slice``, a two-word skid stage whose ``clear`` input empties it in
one cycle (tied low in the FIFO). ``READ_QUEUE`` ends it in two entries that load straight
from the block RAM, with the reader's ready reaching only the queue flags,
and the reader sees valid and data through a 2:1 mux. It suits a reader
placed far from the RAM. A read stage holds its words while the read port is
closed and drops them in a flush round, like the words in the memory, so up
to two words are never let out after a write reset.

For testbenches, parameters ``W2R_PTR_DELAY``, ``W2R_FLUSH_DELAY``,
``W2R_HOLD_DELAY``, ``R2W_PTR_DELAY``, ``R2W_FLUSH_DELAY`` and
``R2W_REQ_DELAY`` add synchronizer stages to one path each. They are 0 in
the design.

Ports of ctrl_core
------------------

================================  ====  =======  ===========================================
Port                              Dir   Domain   Function
================================  ====  =======  ===========================================
``clk``                           in    ctrl     50 MHz
``pll_locked``                    in    async    all PLLs locked
``ctrl_rst_n``                    out   ctrl     power-up reset of the ctrl domain
``mcu_sck``, ``mcu_cs_n``,        in    async    SPI from the microcontroller
``mcu_mosi``
``mcu_miso``                      out   ctrl     SPI data out
``mcu_irq``                       out   ctrl     interrupt, active high
``sensor_fault_rst``              in    ctrl     ``sensor_rst_req`` of ``sensor_ctrl``
``domain_arst_n[4:0]``            out   ctrl     reset requests: sensor, sdram, eth, det, rx
``far_hold[4:0]``                 out   ctrl     close the far FIFO sides of a domain
``far_open[4:0]``                 in    async    OR of the far sides' open flags
``run_enable``, ``run_start``,    out   ctrl     ``CONTROL`` bits
``trace_enable``
``status_async[7:0]``             in    async    status bits for ``STATUS`` 15:8, each
                                                   a level (bit 7 the stretched overflow)
``lb_clk[11:0]``, ``lb_rst_n``    in    window   clock and synchronized reset per window
``lb_req``, ``lb_we``,            out   window   local bus per window
``lb_addr``, ``lb_wdata``
``lb_ack``, ``lb_rdata``          in    window
``eth_clk``, ``eth_rst_n``        in    eth
``eth_settings``                  out   eth      ``ctrl_pkg::eth_settings_t``, to the
                                                 ``cfg_*`` inputs of ``net_top``
``eth_settings_loaded``           out   eth      a set has arrived since the reset
``sensor_clk``, ``sensor_rst_n``  in    sensor
``sensor_frame_start``            in    sensor   one-cycle pulse at each frame start
``sensor_settings``               out   sensor   ``k00`` .. ``k11``, ``scale_shift``
``sensor_settings_loaded``        out   sensor
``det_clk``                       in    det
``bank_in_use[1:0][1:0]``         in    det      [lane][bank]
``params0``, ``params1``          out   det      ``pc_pkg::det_params_t``
``det_bank``                      out   det      active bank
``sdram_clk``                     in    sdram
``param_bank``                    out   sdram    bank for the next released block
================================  ====  =======  ===========================================

The delay taps and lane offsets of the receiver are registers of
``sensor_ctrl`` (window 0), which restores them after each sensor restart,
so the register file does not repeat them.

Verification
------------

``tb/common/run.sh`` and ``tb/ctrl/run.sh`` lint the modules with Verilator
and slang, run the testbenches with Verilator, run one configuration of each
again with Icarus, and end with a line of the form ``N passed, N failed``.
The Icarus runs are four-state and order events differently, so an unknown
control value or a sampling race fails a check. The testbenches change their
inputs away from the edge at which they sample, for the same reason.

==========================  ===============================================================
Testbench                   What it checks
==========================  ===============================================================
``tb_async_fifo``           120 resets of either side or both, in mid-traffic, some with
                            the write clock stopped, with the writer and reader trying
                            every cycle. Every word read was written, in order, once; no
                            word written before a completed round is read after it;
                            words are only lost around a reset; the ports reopen; no
                            transfer happens in reset. Six configurations of depth,
                            clock ratio and synchronizer skew, and one each with
                            ``READ_SLICE`` and ``READ_QUEUE``.
``tb_cdc_regport``          normal traffic, a stopped unit clock with a timeout and a
                            late answer, a slow unit, a unit reset with its clock
                            stopped, a reset during an access, and 60 accesses around
                            the end of a unit reset. Runs with the unit on 150, 87.5 and
                            50 MHz.
``tb_ctrl``                 ``ctrl_core`` through the SPI master model: every register
                            type, every window, unmapped addresses, the interrupt,
                            timeouts with the sensor clock stopped, a sensor fault reset,
                            settings after resets, a parameter apply with the target bank
                            in use, an apply while pending, eth and det resets, cut
                            transactions and the read timing margin. ``VERSION`` and
                            ``CHAIN_LEN`` are compared with values kept in the bench, and
                            the shadows are written at the stride of eight, with the
                            offsets without a register expected to answer not-mapped.
                            Runs at 10 and 1 MHz SCK with chains of eight, and at 10 MHz
                            with chains of seven, in Verilator and Icarus.
==========================  ===============================================================

Each testbench was seen to fail on a planted fault, which was then removed.

==========================  =======================================  ==========================
Testbench                   Planted fault                            Result
==========================  =======================================  ==========================
``tb_async_fifo``           write pointers cleared by the write      fails with skewed flags
                            reset                                    (words out of order) and
                                                                     at depth 512; passes with
                                                                     equal synchronizers
``tb_async_fifo``           read stage let out while the read port   fails in the ``READ_SLICE``
                            is closed (the design before the hold    and ``READ_QUEUE``
                            and flush of its words)                  configurations: 10 and 9
                                                                     reads while the write side
                                                                     is in reset
``tb_cdc_regport``          no stuck state and no tag check          fails: a late answer is
                                                                     taken for the next read
``tb_ctrl``                 bank in use of lane 1 ignored            fails: bank 1 written
                                                                     while in use
``tb_ctrl``                 release 1.0 map (RTL of commit fafa5eb)  fails 48 checks: VERSION
                                                                     0x00010000, 0x007 not
                                                                     mapped, and at seven the
                                                                     offsets of p = 8 taken
                                                                     and 0x147 to 0x149
                                                                     refused
==========================  =======================================  ==========================

``scripts/check_windows.py`` (suite ``windows``) compares the decode of every
unit with the size of its window. It flattens the image below ``ctrl_core``,
follows each window's offset bits from ``lb_addr`` through the registers that
copy them, and fails on a compare that needs an offset bit above the window to
be 1, a compare of the offset that no offset of the window satisfies, and an
offset bit above the window that selects data or enables a term. Compares of
those bits with 0 pass, because every offset of the window satisfies them.
``tests/cases/windows`` plants one fault of each kind in small units and
checks that the script fails when the window table, ``ctrl_core`` or the
elaboration is missing. Run on the RTL of commit a48be86, the check fails
window 3 at the three histogram rows of the calib decode.

The out-of-context timing runs are recorded in ``runs/ctrl-ooc.md``.

FIFO proof
~~~~~~~~~~

``formal/cdc/run.sh`` proves the reset properties of ``async_fifo`` with sby
on a FIFO of four 1-bit words, with both clocks and both resets free. Every
synchronizer may deliver a value one edge late at any edge (under ``FORMAL``
in ``sync_bit``), so the proof covers every skew of up to one cycle between
any two crossing paths. One write, chosen freely, carries data 1 and every
other write carries 0. The properties are:

* data 1 is read only after the marked word was written, and at most once;
* once a reset has been asserted after the marked word was written and the
  read port has then closed and opened again, the marked word is never read;
* with ``READ_QUEUE``, the core's read valid equals the reset-gated
  expression of the direct port (``rd_rst_n && r_port && r_filled``) at every
  read clock edge.

``abc pdr`` proves both in about 200 seconds. With the pointer equality
left out of the end of the round, it finds a trace of 72 steps in which the
marked word is read after the round, so the proof can fail. The last property
is proved by a task of its own (``gate``), because pdr took about 19 minutes
on all three together. Alone it passes in about a minute, and with the gating
flop left without its reset it finds a trace of 45 steps. The cover task
shows a trace
in which the marked word is read (42 steps) and one in which a round ends
after it (56 steps), so neither property holds only because its premise
cannot happen. The proof leaves out loss of words and their order, which the
testbench checks.

Sensor control pins
-------------------

Window 6 holds ``sensor_port`` on the ctrl clock. It drives the sensor's
reset, enable and configuration SPI pins and shows activity on the PHY's
receive pins.

======  ==========  ======  ======  ==================================================
Offset  Name        Access  Reset   Function
======  ==========  ======  ======  ==================================================
0x000   PINS        RW      0       bit 0 ``sensor_rst_n``, bit 1 ``sensor_en``
0x001   SPI_DATA    RW      0       write: bits 7:0 byte to send, bit 8 keep
                                    ``sensor_cfg_cs_n`` low after it. Read: bits 7:0
                                    last byte received, bit 16 busy. A write while
                                    busy is ignored.
0x002   SPI_DIV     RW      25      half period of ``sensor_cfg_sck`` in ctrl cycles
                                    (0 reads as 1)
0x003   PHY_RX      R       0       bit 0 RXC toggled, bit 1 RX_CTL high, bit 2 any
                                    RXD high, each in the last window of 2^20 ctrl
                                    cycles (21 ms)
======  ==========  ======  ======  ==================================================

The receive pins now feed IDDRX1F cells, which leave no path from the pads
to other fabric logic, so ``PHY_RX`` takes its three bits from ``net_rx``.
Bit 0 is a toggle of the rx clock and bits 1 and 2 come from the IDDRX1F
outputs, each held in the rx domain and taken into the ctrl domain through a
two-flop synchronizer. The bits keep their meaning while the rx domain runs.
While it is in reset or its clock is stopped the toggles stand still, so all
three bits read 0 after the next window.

The configuration port shifts mode 0, most significant bit first, and takes
the value that ``sensor_cfg_miso`` has at the rising edge of
``sensor_cfg_sck``. The pin passes a two-flop synchronizer, so each bit is
shifted in two ctrl cycles after its rising edge, and ``SPI_DATA`` bit 16
reads 1 until the last bit is in. At every ``SPI_DIV`` the sensor must
therefore drive MISO within ``SPI_DIV`` ctrl cycles of the falling edge, less
the output and board delays.
