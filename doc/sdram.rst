SDRAM controller
================

Each of the two x32 SDR SDRAMs has its own ``sdram_ctrl`` in the sdram clock
domain (133.33 MHz). The controller takes bursts of eight words from the
corner turn, keeps one row open in each bank, opens the next bank while the
current burst runs and refreshes on schedule. Every pin is driven from or
captured by a register in its I/O cell, and ``RELAY`` registered stages
between the controller and the pins let the far pins of SDRAM B be reached
within a 7.5 ns period.

The sources are ``rtl/sdram/sdram_ctrl.sv`` (scheduler, refresh, data paths),
``rtl/sdram/sdram_relay.sv`` (relay stages) and ``rtl/sdram/sdram_pins.sv``
(I/O registers and clock output). The simulation model of the device is
``tb/models/sdram_model.sv``.

Device
------

The part is a 512 Mbit x32 SDR SDRAM of the IS42S32160F-7 class: 16M words
of 32 bits in 4 banks of 8,192 rows by 512 columns, run at 133.33 MHz with CAS
latency 3 and bursts of 8. Two devices give the image 1,024 Mbit.

The organization, the CAS latencies, the burst lengths, the refresh count
(8,192 per 64 ms) and the -7 grade (143 MHz at CAS latency 3, tAC 5.4 ns)
are from the device family's data sheet. The AC table of the exact F die was
not at hand, so the other figures are assumed. They are the larger of the
values that -7 grade x16 and x32 SDR SDRAMs of this size commonly list, so a
part that meets them meets the controller. They are marked "assumed" below.

================  ============  ======  =====================================
Figure            Value         Cycles  Source
================  ============  ======  =====================================
tCK               7.5 ns        1       133.33 MHz, below the 143 MHz grade
CAS latency       3             3       data sheet
tAC (CL 3)        5.4 ns max            data sheet
tOH               2.5 ns min            assumed
tHZ               5.4 ns max            assumed
tIS, tIH          1.5, 0.8 ns           assumed
tRCD              21 ns         3       assumed
tRP               21 ns         3       assumed
tRAS              42 ns         6       assumed
tRC               63 ns         9       assumed
tRRD              14 ns         2       assumed
tWR               14 ns         2       assumed
tRFC              63 ns         9       assumed
tMRD              2 tCK         2       assumed
tREFI             7.8 µs        1,040   data sheet (8,192 per 64 ms)
Power-up wait     200 µs        26,800  assumed
================  ============  ======  =====================================

Cycle counts are the figures divided by 7.5 ns and rounded up. Each is a
parameter of both the controller and the model (``T_RCD``, ``T_RP``,
``T_RAS``, ``T_RC``, ``T_RRD``, ``T_WR``, ``T_RFC``, ``T_MRD``, ``T_REFI``).

Controller port
---------------

===============  =====  ======  ============================================
Port             Dir    Width   Function
===============  =====  ======  ============================================
``clk``          in     1       sdram clock, 133.33 MHz
``rst``          in     1       sdram domain reset, asserted asynchronously
                                and released synchronously
``init_done``    out    1       power-up sequence complete, requests taken
``cmd_valid``    in     1       request valid
``cmd_ready``    out    1       request taken when both are high
``cmd_write``    in     1       1 for a write, 0 for a read
``cmd_addr``     in     24      word address ``{bank[1:0], row[12:0],
                                col[8:0]}``, ``col[2:0]`` must be 0
``wr_ready``     out    1       write word taken from ``wr_data``
``wr_data``      in     32      write data
``rd_valid``     out    1       read word on ``rd_data``
``rd_data``      out    32      read data
``sdram_clk``    out    1       device clock (inverted ``clk`` through
                                ODDRX1F)
``sdram_cke``    out    1       clock enable
``sdram_cs_n``   out    1       chip select
``sdram_ras_n``  out    1       row strobe
``sdram_cas_n``  out    1       column strobe
``sdram_we_n``   out    1       write enable
``sdram_ba``     out    2       bank address
``sdram_addr``   out    13      row and column address
``sdram_dq``     inout  32      data
``sdram_dqm``    out    4       byte masks
===============  =====  ======  ============================================

The ``sdram_*`` ports connect straight to the top-level ports of one device
(``sdram_a_*`` or ``sdram_b_*``). Nothing may sit between them, because the
I/O registers are packed into the I/O cells only when they drive the pad
directly.

============  =======  ========================================================
Parameter     Default  Meaning
============  =======  ========================================================
``RELAY``     0        relay stages between controller and I/O registers, 0 to 3
``INIT_WAIT`` 26,800   cycles of NOP after reset before the power-up sequence
``T_*``       above    device timing in clock cycles
============  =======  ========================================================

Requests
~~~~~~~~

A request transfers on a rising edge of ``clk`` where ``cmd_valid`` and
``cmd_ready`` are both high. ``cmd_ready`` does not depend on ``cmd_valid``
or ``cmd_write``. It is low while ``rst`` is asserted and until
``init_done`` rises, so no request is taken during reset or the power-up
sequence.

Requests are carried out strictly in the order taken. A read that follows a
write to the same address returns the written data, and a read that precedes
it returns the old data.

For every write request taken, ``wr_ready`` is high for exactly eight
cycles, the first of them no earlier than the cycle after the request was
taken. The eight words of successive writes follow in request order. In a
cycle where ``wr_ready`` is high the controller stores ``wr_data``, so the
source must present each word before it is pulled, as a first-word
fall-through FIFO does, and must advance to the next word after the cycle.
``wr_ready`` never waits for anything outside the controller. The controller
holds up to 32 words, so it takes a write only when it has room for all
eight.

Every read request returns eight words with ``rd_valid`` high, in request
order and in column order. There is no back-pressure on read data. The
eight words of one read come on consecutive cycles, and ``rd_valid`` rises
``6 + 2 * RELAY`` cycles after the controller issues the read to its pins.

The queue holds four requests. A write request needs its eight words in the
controller before the write is issued, so write data that arrive late delay
the write but never corrupt it.

Reset
~~~~~

Asserting ``rst`` drops ``cmd_ready``, ``wr_ready``, ``rd_valid`` and
``init_done`` at once, discards every queued request, every write word and
every read in flight, and turns the data outputs off. The command pins show
NOP ``RELAY + 1`` cycles later. A write burst that was on the pins when
``rst`` was asserted may leave its later words unwritten or corrupted, so
you must treat every write that had not completed as lost. After ``rst`` is
released the controller runs the whole power-up sequence again, starting
with the ``INIT_WAIT`` wait. No refresh is issued from the assertion of
``rst`` until the sequence ends, so a reset together with the 200 µs wait is
longer than the device can go without refresh, and you must treat the
contents of the device as lost after every reset of the sdram domain.

SDRAM model
-----------

``sdram_model`` is a behavioural model of one device for Verilator. It holds the full 16M-word address space in a sparse array, so a
bench pays only for the words that it writes. A word that was never written
reads as an arbitrary value, a hash of its address and ``SEED``, never as
zero.

==================  =====  ======  ==========================================
Port                Dir    Width   Function
==================  =====  ======  ==========================================
``clk``             in     1       device clock, connect ``sdram_clk``
``cke``             in     1       clock enable
``cs_n``            in     1       chip select
``ras_n``           in     1       row strobe
``cas_n``           in     1       column strobe
``we_n``            in     1       write enable
``ba``              in     2       bank address
``addr``            in     13      row and column address
``dqm``             in     4       byte masks
``dq``              inout  32      data
``violations``      out    32      number of violations so far
``contents_lost``   out    1       set once the refresh interval was broken
==================  =====  ======  ==========================================

===================  =======  ==================================================
Parameter            Default  Meaning
===================  =======  ==================================================
``NAME``             sdram    prefix of every message
``T_*``              above    timing in clock cycles
``REFRESH_SLACK``    8        refreshes that may be owed before a violation
``T_POWER_UP``       26,667   cycles of clock enable before the first command
``INIT_REFRESHES``   2        refreshes required before the first mode set
``SEED``             1        selects the arbitrary initial contents
``VERBOSE``          0        print every command
===================  =======  ==================================================

The model decodes a command on every rising edge of ``clk`` while ``cke`` is
high. It does nothing on edges where ``cke`` is low, which stands for both
power-down and clock suspend. The mode register accepts CAS latency 2 or 3,
sequential bursts of 1, 2, 4 or 8, and single-word writes. Writes take data
and masks on the command edge and the following edges. For a read, word k
is driven from edge ``CL + k`` after the command to the next edge. The real
word is valid from tAC after edge ``CL - 1 + k`` until tOH after edge
``CL + k``, and the board round trip of about 3 ns moves that window onto
the model's, so a controller that samples on the edge of its own clock half
a period after the device edge sees what it would see on the board. ``dqm``
high on an edge turns the read word two edges later off.

Every violation prints one line with the cycle number, adds one to
``violations`` and to a count per kind, and ``report()`` prints the counts.
Distances are counted in device clock edges from the earlier command.

=============================  ==============================================
Kind                           Rule
=============================  ==============================================
tRCD                           activate to read or write in the bank
tRP                            precharge to activate, refresh or mode set
tRAS                           activate to precharge in the bank
tRC                            activate to activate in the bank
tRRD                           activate to activate in any bank
tWR                            write to precharge in the bank at least
                               ``BL - 1 + T_WR``
tRFC                           refresh to activate, refresh or mode set
tMRD                           mode set to any command
refresh interval               more than ``REFRESH_SLACK`` refreshes owed,
                               one falling due every ``T_REFI`` edges from
                               the first mode set
access to idle bank            read or write to a bank with no open row
activate to active bank        activate to a bank with an open row
read to write turnaround       write less than ``CL + BL + 1`` edges after a
                               read, which leaves no idle cycle on ``dq``
burst interrupted              read or write less than ``BL`` edges after
                               the previous one
precharge cuts read burst      precharge less than ``BL`` edges after a read
                               in the bank
refresh with open bank         refresh while any bank has an open row
mode set with open bank        mode set while any bank has an open row
access before initialization   activate, read or write before the first mode
                               set, or a first mode set after fewer than
                               ``INIT_REFRESHES`` refreshes
power-up wait                  first command less than ``T_POWER_UP`` edges
                               after ``cke`` rose
unsupported mode or command    burst stop, auto precharge, interleaved
                               bursts or another mode the model lacks
=============================  ==============================================

A refresh-interval violation also scrambles the contents, because the
device no longer keeps them, and sets ``contents_lost``.

The counters ``refresh_count`` and ``mode_count`` can be read
hierarchically by a bench, as the unit testbench does to see the power-up
sequence run again after a reset.
