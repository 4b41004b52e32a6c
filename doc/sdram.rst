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
``wr_mask``      in     4       byte masks of ``wr_data``, 1 masks the byte
                                (DQM high in its data cycle). The corner
                                turn drives 0.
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

=============  =======  ========================================================
Parameter      Default  Meaning
=============  =======  ========================================================
``RELAY``      0        relay stages between controller and I/O registers, 0 to 3
``INIT_WAIT``  26,800   cycles of NOP after reset before the power-up sequence
``T_*``        above    device timing in clock cycles
=============  =======  ========================================================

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
eight words of one read come on consecutive cycles. The first comes
``6 + 2 * RELAY`` cycles after the controller issues the read, and the time
from a request to its data depends on what is queued ahead of it.

The queue holds four requests. A write request needs its eight words in the
controller before the write is issued, so write data that arrive late delay
the write but never corrupt it.

``cmd_ready`` and ``wr_ready`` come straight from flops, which are loaded
with the value that the compare of the queue and buffer counts gives in the
next cycle. The source's accept and pull logic then starts from a register,
wherever the placer puts the controller. The write buffer is a distributed
RAM that is read into two free-running registers, one at the read pointer
and one a word ahead, and the word sent is taken from one of them. The
pointer-to-RAM route and the RAM-to-pin-register route then each have a
cycle. A word is pulled at least eight cycles before it is sent and a slot
is pulled again only two cycles after it was sent, so both registers hold
the word a cycle before it leaves. A simulation check in the controller
compares each ready flop with its compare and each word sent with the word
at the read pointer.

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

Clock and pins
--------------

The device clock is the sdram clock inverted. ``sdram_pins`` drives
``sdram_clk`` from an ODDRX1F with ``D0 = 0`` and ``D1 = 1``, so the pin rises
half a period after the rising edge of ``clk``. This was chosen over a
phase-shifted PLL output for three reasons. The clock leaves through the same
kind of I/O register as every command and data pin, so its delay tracks theirs
over process, voltage and temperature. It needs no second PLL output and no
second global clock. It gives commands and write data a balanced 3.75 ns of
setup and hold at the device.

Every output pin is driven by an OFS1P3DX and every ``sdram_dq`` input is
taken by an IFS1P3DX, which nextpnr packs into the I/O cell. nextpnr 0.11
refuses to pack a tristate register, so the output enable of each ``dq`` pin
is a fabric register of its own (FD1S3AX) that sits next to the pin. All
registers are library flip-flops, because synthesis merges inferred registers
that carry the same value, and a merged register can drive only one pad from
the I/O cell. The check in ``tb/sdram/timing.sh`` places the controller on
pins of banks 6 and 3 and finds all 57 pins registered in their I/O cells
(24 outputs, 32 data pins with an input and an output register, and the
clock ODDRX1F).

``sdram_cs_n`` is low in every cycle after reset, and an idle cycle is a NOP.
The data outputs are driven in every cycle except those in which the device
may drive the bus for a read. The enable turns off at the clock edge at
which a READ reaches the pins, half a period before the device samples it,
and on again 12 edges later, on the edge on which the first word of the
earliest following write leaves its register. The device has let go of
``dq`` by then, as the bus release row of the I/O timing budget shows.

Between writes the bus carries the word of the last write. The data register
is reset with the controller, so the bus carries 0 from ``init_done`` until
the first write. It used to rely on a power-up value instead, and in the
four-state run of the top level it loaded X at its first clock edge, before
the reset had set the controller's state, and drove X on ``dq`` from
``init_done`` on. Before ``init_done`` every ``dq`` pin is released (Z).

I/O timing budget
~~~~~~~~~~~~~~~~~

nextpnr does not time the pins, so the external budget is worked out by hand
below. The ECP5 I/O figures are assumed (clock to pad 2.0 to 3.5 ns for an
I/O register on a PLL clock, input register setup 0.3 ns and hold 0.6 ns,
0.5 ns of skew between output pins of the same bank) and so is a board flight
time of 0.5 ns each way. All times are in ns.

===========================  ===========================================  ======
Path                         Arithmetic                                   Margin
===========================  ===========================================  ======
Command and write setup      3.75 - 0.5 skew - 1.5 tIS                    1.75
Command and write hold       3.75 - 0.5 skew - 0.8 tIH                    2.45
Read setup                   11.25 - 3.5 tCO - 5.4 tAC - 1.0 - 0.3        1.05
Read hold                    -3.75 + 2.0 tCO + 2.5 tOH + 1.0 - 0.6        1.15
Bus release after a read     11.25 + 2.0 tCO - 3.5 tCO - 5.4 tHZ - 0.5    3.85
===========================  ===========================================  ======

For the bus release, the device lets go of ``dq`` at most tHZ after the device
edge that comes 1.5 periods before the output enable turns on. That device
edge is edge 10 after the read (CL + BL - 1), the last one past which the
device holds a read word. The enable turns on together with the first word of
the earliest write, 12 cycles after the read reaches the pins. Its register
is in the fabric, and its clock-to-pad time is taken as no shorter than the
2.0 ns of an I/O register.

Read word k is taken by the input register on the fourth rising edge of
``clk`` after its read left the I/O register. It leaves the device tAC after
the device clock edge that comes 1.5 periods before that edge, and it stays
until tOH after the next device edge. If the measured clock-to-pad time is
longer than assumed, the read setup margin is the first to go. The fix is then
to feed the ODDRX1F from a PLL output shifted earlier, at the cost of command
setup.

The output enable register is in the fabric, so its routed delay to the pad
adds to the first word of a write that follows a read by exactly 12 cycles.
It is not in the budget above. The integrator must place these 32 registers
next to their pins.

Relay stages and read latency
-----------------------------

``RELAY`` stages of registers lie between the controller and the I/O
registers on every output bit, including each byte's output enable and mask,
and between the input registers and ``rd_data``. Every command, address, data,
mask and enable bit therefore reaches the pins ``RELAY + 1`` cycles after the
controller issues it, and the read data return ``RELAY`` cycles later than
they would without relays. Each stage is one register per bit, so a stage can
be placed on the way to the far pins of SDRAM B without fanout between the two
sides of the die.

=========  =======================  ====================================
``RELAY``  Command to pins, cycles  Read command to first ``rd_valid``
=========  =======================  ====================================
0          1                        6
1          2                        8
2          3                        10
3          4                        12
=========  =======================  ====================================

A read leaves the I/O register one cycle after it is issued, the device
presents its first word three device clocks later, and the input register
takes it half a period after that, on the fourth edge after the command left.
The relays add ``RELAY`` cycles on the way out and ``RELAY`` on the way back.
None of this affects throughput, because reads are pipelined.

Scheduling
----------

The controller carries out requests in order, with a four-entry queue behind a
one-entry intake register. It decides on a command in one cycle and issues it
in the next, so it issues at most one command every two cycles. A burst takes
eight cycles on the bus, and the most any request needs is a precharge, an
activate and a read or write, so the rate costs no bandwidth.

In each decision cycle the controller picks, in this order:

#. The refresh steps, when a refresh is due (see below).
#. The read or write of the oldest request, when its row is open and its
   bank, the bus and the read-to-write turnaround allow it. A write also
   needs all eight of its words in the write buffer.
#. A precharge or an activate for the oldest of the first three requests
   whose bank is not used by an older request and whose timing allows it.

A row stays open after its bursts and is closed only when a request needs
another row in the same bank, or for a refresh. Because the first three
requests can have their banks prepared while the oldest one bursts, a write
chunk in a fresh bank or a read in a new row costs no bus cycles when the bank
is free.

The controller keeps, for each queue entry, whether its bank is open, whether
its row is the open one and whether its bank timers allow a precharge or an
activate in the next cycle. These flags are updated as commands execute, so
no row address is compared while a command is chosen.

The counts that the controller keeps in cycles are in the following table.
The figures the device needs are the minimum distances between commands.

=====================  ===========================  ===============
Between                Distance in cycles           Rule
=====================  ===========================  ===============
Activate, read/write   ``T_RCD``                    tRCD
Activate, precharge    ``T_RAS``                    tRAS
Activate, activate     ``T_RC`` same bank,          tRC, tRRD
                       ``T_RRD`` any bank
Precharge, activate    ``T_RP``                     tRP
Read, precharge        8                            whole burst
Write, precharge       ``7 + T_WR``                 tWR
Read or write, next    8                            no interruption
Read, write            12                           idle bus cycle
Refresh, next          ``T_RFC``                    tRFC
Mode set, next         ``T_MRD``                    tMRD
=====================  ===========================  ===============

Refresh
~~~~~~~

A refresh falls due every ``T_REFI`` cycles (7.8 µs). Due refreshes are
counted, and the controller refreshes when the queue is empty or when four
are owed. Once four are owed it stops issuing bursts, precharges all banks
when their timers allow, and issues refreshes ``T_RFC`` apart until none is
owed. The count cannot exceed four plus the few cycles that the batch takes,
so the device never goes longer than about five refresh intervals between
refreshes, within the limit of eight that the model checks. Refresh can never
be starved, because nothing else is issued while a batch runs.

Power-up
~~~~~~~~

After reset the controller holds ``sdram_cke`` high with NOP for
``INIT_WAIT`` cycles (200 µs at full size), precharges all banks, issues
``INIT_REFRESHES`` (8) refreshes and sets the mode register to 0x033 (burst
of 8, sequential, CAS latency 3, burst writes). Then ``init_done`` rises.
``sdram_dqm`` is high and the data outputs are off until then.


Bandwidth
---------

This section derives the cycles that the corner-turn traffic costs on one
device and checks them against the 70% efficiency of the plan. The raw rate is
32 bits at 133.33 MHz, 4,267 Mb/s, and 70% of it is 2,987 Mb/s. Rates are
given in words (32 bits) or cycles per microsecond, and 133.33 cycles make one
microsecond.

Cost of each access
~~~~~~~~~~~~~~~~~~~

A write chunk is 16 words of one tile row in one SDRAM row, written as two
bursts. Consecutive tile columns lie in different banks, so a chunk always
opens a row in a bank that the previous chunk did not use. Its precharge and
activate need ``T_RP + T_RCD`` = 6 cycles before the first write, which the
controller spends while the bursts ahead of it run. A chunk therefore costs
its 16 data cycles and nothing more, as long as it follows other writes.

A group read is 8 words (one burst) per frame, 32 frames from one tile row and
four tile rows in all, 128 bursts. Within a tile row the bursts are row hits.
The move to the next tile row costs nothing when that row lies in another
bank, because it is opened while the last bursts of the previous row run. If
it lies in the same bank it costs a read-to-precharge wait, ``T_RP`` and
``T_RCD``, 6 cycles over the 8 of a seamless burst. The derivation takes the
worse case, 6 cycles per 32 bursts.

Switching between reads and writes costs ``CAS latency + 1`` = 4 cycles of an
idle data bus for each read run that a write run follows: 3 cycles when a read
follows a write (the CAS latency) and 1 when a write follows a read (the idle
cycle before the write drives the bus).

A write chunk whose bank holds the open row of the lane's reads closes that
row. The chunk waits for the last read to that bank (2 cycles more than the
turnaround alone), and the next read reopens the row after the write recovery,
``T_RP`` and ``T_RCD`` (7 cycles). With four banks in rotation one chunk in
four collides, which costs 9 / 4 = 2.25 cycles per chunk on average.

The context of a group is 64 words read before its samples and 64 words
written after traceback, each in one row of the context region. Each costs at
most a row change and a turnaround, 9 cycles, so 18 cycles per group.

Refresh is done in batches of four. A batch waits up to 9 cycles for the
banks to close, then ``T_RP`` (3), four times ``T_RFC`` (36) and a reopening
of the read row (6), about 54 cycles every 4 × 1,040 cycles, which is
1.73 cycles per microsecond.

Load windows
~~~~~~~~~~~~

The three windows of the plan give the following loads on each device. The
context traffic is half reads and half writes.

==============================  =========  =========  =========
Figure                          Block      Lane       Active
                                average    decoding   line
==============================  =========  =========  =========
Write, Mb/s                     786        786        1,199
Read, Mb/s                      1,049      1,400      1,400
Context, Mb/s                   131        175        175
Total, Mb/s                     1,966      2,361      2,774
Data cycles per µs              61.4       73.8       86.7
Write chunks per µs             1.54       1.54       2.34
Groups per µs                   0.032      0.043      0.043
Turnarounds, cycles per µs      6.1        6.1        9.4
Bank collisions, cycles per µs  3.5        3.5        5.3
Read row changes                0.8        1.0        1.0
Context rows                    0.6        0.8        0.8
Refresh                         1.7        1.7        1.7
Busy cycles per µs              74.1       86.9       104.9
Busy share of the bus           55.6%      65.2%      78.6%
Efficiency at saturation        82.9%      84.9%      82.7%
==============================  =========  =========  =========

The turnaround line assumes that every write chunk is its own write run
between two read runs, which is the worst interleaving a corner turn that
writes in chunks can produce. The efficiency is the share of busy cycles that
carry data, and it is what the device delivers if the same mix is offered
faster. In the busiest window, an active line while the lane decodes, it is
82.7%, so the 70% of the plan holds with 12.7 points to spare, and the bus is
busy 78.6% of the time.

The testbench measures the same pattern (write chunks into rotating banks, 7
reads for every 3 chunks, which is the write-to-read ratio of the busiest
window) with the queue kept full and gets 83.9% at every ``RELAY``. The small
difference from 82.7% is the context traffic and the same-bank row changes,
which the derivation counts and the bench leaves out.

Write FIFO
~~~~~~~~~~

During an active line each device receives 192 wells of 16 bits in 2.56 µs,
96 words or six chunks. In the busiest window the reads and their overheads
take 49.2 + 3.5 = 52.7 cycles per microsecond, which leaves 80.6 for writes. A
chunk costs 16 + 4 + 2.25 = 22.25 cycles, so the device can take 3.62 chunks
(58 words) per microsecond against the 37.5 that a line brings. A line
therefore leaves no excess, and the write FIFO of the corner turn only has to
cover the longest time a chunk can wait for the bus. That is a refresh batch
(54 cycles), four queued read bursts (32 cycles), a turnaround (4) and a
collision (9), about 100 cycles or 0.75 µs, during which 28 words arrive. With
the 16 words of the chunk being collected, the FIFO needs 44 words per device.
A FIFO of 64 words covers it, and a 512-word EBR FIFO holds more than five
lines.


Self-test
---------

Each device has an ``sdram_test`` in the sdram domain that tests the device
and its board connections through the controller. A multiplexer
(``sdram_port_mux``) between the corner-turn slice and the controller gives
the controller's request port either to the slice or to the test, and its
select is a register. ``sdram_test_regs`` holds the registers of window 11
for both devices. Refresh stays with the controller, so the device keeps its
contents through the test, and the test runs at the controller's full burst
rate with bursts of eight words, as the corner turn does. Both tests start together from one
register in window 11 and run independently, so a fault in one device does
not stop the other.

Starting and stopping
~~~~~~~~~~~~~~~~~~~~~

=======================  ====================================================
Event                    What happens
=======================  ====================================================
start while              refused. The test shows refused, nothing starts,
``run_enable`` is set    and the slices keep the port.
start while idle         every result of both devices cleared. The
                         multiplexer takes no new request from the slice,
                         waits until every request that the controller took
                         from it has moved its eight words, and then gives
                         the port to the test (phase 1). The slice's waiting
                         request stays presented, so nothing of the slice is
                         lost or reordered.
start while running      ignored
all passes done          done, and pass when no error was found. The port
                         goes back to the slice.
``run_enable`` set       aborted and done, pass clear. No new request is
during the test          issued, the test's requests in the controller
                         finish, and the port goes back to the slice within
                         300 cycles. The results found so far are kept.
sdram reset              the test, its results and the controller are reset.
                         The test does not resume, and the device contents
                         are lost. An access in the first cycle after the
                         reset ends is answered normally and reads the reset
                         values.
=======================  ====================================================

``run_enable`` reaches both tests through one synchronizer in the register
block of window 11, so a start and a rising ``run_enable`` that meet are
decided by the order in which the tests see them. The test is refused, or
it starts and is aborted a few cycles later. Either way the run goes ahead,
and the test shows refused or aborted.

While the test owns the port, the slice sees ``cmd_ready``, ``wr_ready`` and
``rd_valid`` low. With ``run_enable`` low the slice drops its pixel words,
and once the status of the last block of the run has arrived it has no group
left to read, so it only waits. You must therefore start the test only after
that status has arrived, and start the next run with a run start, because
the test overwrites every word of the device. The test itself checks only
``run_enable``. The
specification gives the reasons (Run after a self-test).

Passes
~~~~~~

The passes run in this order, each in bursts of eight words. A burst is
numbered ``{row, bank, col[8:3]}``, so the address advances through the
columns of a row, then to the same row of the next bank, then to the next
row, and the next row always opens in another bank while the current
bursts run. It is sent as ``cmd_addr = {bank, row, col[8:3], 3'b000}``.

=====  ======================  =================================================
Phase  Pass                    Patterns
=====  ======================  =================================================
2      data lines              Bank 0, row 0, column 0, the same burst in eight
                               rounds. Round ``r`` writes words ``8r`` to
                               ``8r + 7`` and reads them back before the next
                               round, where word ``i`` is ``1 << i`` for ``i``
                               below 32 and ``~(1 << (i - 32))`` above. Every
                               bit that differs marks its DQ. One burst address
                               is used so that a faulty address line cannot
                               make the rounds overwrite each other. A stuck DQ
                               fails one walk, and each DQ of a shorted pair
                               fails one of the two walks, so both lines of a
                               pair are marked.
3      byte masks              Bank 0, row 0, column 0. A burst of 0x5A5A5A5A,
                               then a burst of 0xA5A5A5A5 with ``wr_mask`` of
                               word ``k`` set to ``1 << k`` for ``k`` below 4
                               and ``~(1 << (k - 4))`` above, then a read. A
                               masked byte must read 0x5A and an unmasked one
                               0xA5. DQM ``L`` fails when a masked byte of lane
                               ``L`` reads 0xA5 (the mask never acts), or when
                               all eight DQ of lane ``L`` failed the data lines
                               (the mask always acts, which also turns off the
                               lane on reads). One or two faulty DQ never mark
                               a DQM.
4      address and bank lines  Over the line bits of the burst number (the 2
                               bank bits, column bits 3 to 8 and the 13 row
                               bits, 21 at full size), set 1 is burst 0 and
                               every burst with one line set, and set 2 is all
                               ones and every burst with one line clear. Each
                               set is written in that order of lines, 0 or all
                               ones first, and read back in the same order.
                               Bank lines come first, so that a faulty bank
                               line cannot send a later read into another row
                               and mark a row line. Even words hold
                               ``{8'h00, a}`` and odd words their complement,
                               where ``a`` is the burst's ``cmd_addr``. A
                               failing burst marks the bits of ``word0 ^ a``
                               in which the two words came back
                               complementary, so a DQ fault marks no line. A
                               line stuck at 0 or 1 marks itself, two lines
                               shorted to a wired AND or OR mark both, and a
                               line that follows another marks the follower
                               only.
5      March C-                ``up(w0); up(r0,w1); up(r1,w0); down(r0,w1);
                               down(r1,w0); up(r0)`` over every burst, with 0
                               as 0x00000000 and 1 as 0xFFFFFFFF. The read and
                               write of one element address the same burst
                               before the next burst.
6      address in data         Every burst written upwards with
                               ``{~a[7:0], a[23:0]}`` in the word at address
                               ``a``, then every burst read upwards, so that
                               every DQ carries both values and an aliased
                               address shows as a wrong word.
=====  ======================  =================================================

Column bits 0 to 2 are 0 in every burst command, and pins A0 to A2 are
tested through the row bits. Column bit ``c`` maps to pin A\ ``c``, row bit
``r`` to pin A\ ``r`` and bank bit ``b`` to BA\ ``b``. The march works on
whole bursts, so two words of one burst are read together and then written
together (specification, SDRAM self-test time).

Registers of window 11
~~~~~~~~~~~~~~~~~~~~~~

Offsets are word offsets in window 11 (bus address 0xD000 plus the offset).
A register answers two sdram cycles after ``lb_req``, and offsets not listed
read 0 and ignore writes. An sdram reset clears every register and result.
Device ``d`` is 0 for SDRAM A (0x010 to 0x018) and 1 for SDRAM B (0x020 to
0x028).

==============  =======================  ======  ======  =======================================
Offset          Name                     Access  Reset   Contents
==============  =======================  ======  ======  =======================================
0x000           ``SDT_CONTROL``          W1      0       bit 0 start both devices
0x001           ``SDT_STATUS``           R       0       bit 0 busy (either device), bit 1
                                                         done (both), bit 2 pass (both done
                                                         and passed), bit 3 aborted (either),
                                                         bit 4 refused
0x002           ``SDT_SIZE``             R       build   bits 3:0 row bits tested (13 at full
                                                         size), bits 7:4 column bits tested (9)
0x010 + 0x10d   ``SDT_STATUS_d``         R       0       bit 0 busy, bit 1 done, bit 2 pass,
                                                         bit 3 aborted, bit 4 refused, bit 5
                                                         error seen, bits 10:8 phase now, bits
                                                         14:12 phase of the first failure,
                                                         bits 18:16 march element now (0 to 5)
0x011 + 0x10d   ``SDT_DQ_FAIL_d``        R       0       failing DQ, bit ``n`` for DQ\ ``n``,
                                                         from the data lines only
0x012 + 0x10d   ``SDT_LINE_FAIL_d``      R       0       failing lines from the address pass
                                                         only: bits 12:0 A0 to A12, bits 14:13
                                                         BA0 and BA1
0x013 + 0x10d   ``SDT_DQM_FAIL_d``       R       0       failing DQM, bits 3:0 DQM0 to DQM3
0x014 + 0x10d   ``SDT_FIRST_ADDR_d``     R       0       bit 31 valid, bits 23:0 word address
                                                         ``{bank, row, col}`` of the first
                                                         failing word
0x015 + 0x10d   ``SDT_FIRST_WRITTEN_d``  R       0       the word written there (expected)
0x016 + 0x10d   ``SDT_FIRST_READ_d``     R       0       the word read
0x017 + 0x10d   ``SDT_ERRORS_d``         R       0       failing words in every phase,
                                                         saturating at 0xFFFFFFFF
0x018 + 0x10d   ``SDT_CYCLES_d``         R       0       sdram cycles from the start to done,
                                                         counted while busy
==============  =======================  ======  ======  =======================================

The phase codes are 0 idle, 1 waiting for the port, 2 data lines, 3 byte
masks, 4 address and bank lines, 5 March C-, 6 address in data and 7 the
last requests finishing, which shows only briefly before done. The first
failure is the first word that differed in the order in which the words are
checked. A start that is refused sets refused in ``SDT_STATUS`` and in both
``SDT_STATUS_d`` and changes nothing else. A start clears every result of
both devices, refused included. An abort sets aborted and done and leaves
pass clear.

A single bad cell fails the march reads that expect the value it cannot
hold, and the first failure gives its address and bit. A DQM that always
masks shows in ``SDT_DQ_FAIL_d`` as its whole byte and in ``SDT_DQM_FAIL_d``,
and eight faulty DQ of one byte look the same, so such a result names the
DQM as the first suspect.

A full test of both devices takes 1.785 s, and each ``SDT_CYCLES_d`` reads
about 237.97 M (specification, SDRAM self-test time). The top-level
parameters ``SDRAM_TEST_ROWS`` (8,192) and ``SDRAM_TEST_COLUMNS`` (512) set
the array that ``sdram_test`` walks, so that CI benches test a smaller array
while the release bench tests the full device. Only the low row and column
bits are then walked and can be marked, and ``SDT_SIZE`` shows them.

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
``host_oe``         in     32      output enables of the host's ``dq`` pins,
                                   0 when left unconnected
``violations``      out    32      number of violations so far
``contents_lost``   out    1       set once the refresh interval was broken
==================  =====  ======  ==========================================

===================  =======  ==================================================
Parameter            Default  Meaning
===================  =======  ==================================================
``NAME``             sdram    prefix of every message
``T_*``              above    timing in clock cycles
``T_CK_PS``          7,500    clock period in ps
``T_HZ_PS``          5,400    tHZ in ps
``REFRESH_SLACK``    8        refreshes that may be owed before a violation
``T_POWER_UP``       26,667   cycles of clock enable before the first command
``INIT_REFRESHES``   2        refreshes required before the first mode set
``SEED``             1        selects the arbitrary initial contents
``VERBOSE``          0        print every command
===================  =======  ==================================================

The model decodes a command on every rising edge of ``clk`` while ``cke`` is
high. On edges where ``cke`` is low it decodes nothing and holds any burst,
which stands for both power-down and clock suspend. Refresh falls due all the
same. The mode register accepts CAS latency 2 or 3,
sequential bursts of 1, 2, 4 or 8, and single-word writes. Writes take data
and masks on the command edge and the following edges. For a read, word k
is driven from edge ``CL + k`` after the command to the next edge. The real
word is valid from tAC after edge ``CL - 1 + k`` until tOH after edge
``CL + k``, and the board round trip of about 3 ns moves that window onto
the model's, so a controller that samples on the edge of its own clock half
a period after the device edge sees what it would see on the board. ``dqm``
high on an edge turns the read word two edges later off.

The host changes ``host_oe`` on the falling edge of ``clk``, so an enable
that the model sees on an edge was turned on at least half a period before
it. The device releases ``dq`` at most tHZ after edge ``CL + BL - 1`` of a
read. The model flags an enable seen on any edge from the read on if half a
period before that edge still lies before the release. With the figures
above the last edge flagged is edge 11 of the read, so a host that turns its
enable on with the first word of a write taken on edge 12 is clean. Every
bench that holds the controller's RTL connects ``host_oe`` to the enable
registers of the pins (the controller, board self-test, corner-turn and
full-size corner-turn benches), and the model self-test drives it directly.
The top-level bench also runs on the netlist and leaves ``host_oe``
unconnected, so it does not check the release.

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
bus release after read         ``host_oe`` seen on an edge from a read up to
                               half a period plus tHZ past edge
                               ``CL + BL - 1`` of that read
=============================  ==============================================

A refresh-interval violation also scrambles the contents, because the
device no longer keeps them, and sets ``contents_lost``.

The counters ``refresh_count`` and ``mode_count`` can be read
hierarchically by a bench, as the unit testbench does to see the power-up
sequence run again after a reset.

Testbench
---------

``tb/sdram/run.sh`` builds and runs the model self-test and then the
controller testbench once for each ``RELAY`` from 0 to 3, each with its own
Verilator build in ``build/sdram``. It prints each test as it runs and ends
with the total as ``N passed, N failed``. You can limit the relay depths with
``RELAYS="0 2"`` and change the seed with ``SEED``.

The model self-test (``tb/sdram/sdram_model_tb.sv``) drives the model
directly. It breaks each of the 20 rules alone and checks that exactly one
violation of that kind is counted. It checks that a write on edge 12 after a
read, with ``dq`` driven from half a period before it, counts none, and that a
refresh lapse scrambles the contents. It then writes a burst with one byte
masked and reads it back at CAS latency 3.

The controller testbench (``tb/sdram/sdram_tb.sv``) connects the controller to
the model with ``INIT_WAIT`` shortened to 300 cycles and keeps its own
reference of every word written. Each read word is compared with the
reference, and words that were never written are counted apart.

========================  ====================================================
Test                      What it checks
========================  ====================================================
power-up                  the sequence reaches ``init_done`` with one mode set
fill                      768 back-to-back writes over three rows per bank
random back-to-back       4,000 requests, half reads, over 12 rows, so that
                          hits, misses and bank changes all occur
refresh under load        at least one refresh per ``T_REFI`` during that
                          traffic, less four
random with gaps          1,500 requests with ``cmd_valid`` low a quarter of
                          the time
corner-turn efficiency    the pattern of the bandwidth section, at least 70%
reset round 0 to 2        reset asserted between clock edges in mid-traffic
                          for 2 to 21 cycles, ``cmd_ready``, ``wr_ready`` and
                          ``rd_valid`` low throughout, a request waiting in the
                          first cycle after release and not taken, a second
                          mode set, then more traffic checked
final sweep               every word still known is read back
========================  ====================================================

Every test also requires no model violation. After a reset the testbench
forgets the words written in the last 400 cycles before it, because a write in
flight may be lost.

The results at seed 1 are below.

=====================  =======  =======  =================
Run                    Passed   Failed   Efficiency
=====================  =======  =======  =================
model self-test        24       0
``RELAY=0``            10       0        83.9%
``RELAY=1``            10       0        83.9%
``RELAY=2``            10       0        83.9%
``RELAY=3``            10       0        83.9%
=====================  =======  =======  =================

Two planted bugs were run once each to see the bench fail. With the
read-to-write distance cut from 12 to 11 cycles the model counted 1,702
turnaround violations and 7 of the 10 tests failed at ``RELAY=0``. With the
read-valid pipeline one cycle long every read word mismatched and 7 of the 10
tests failed at ``RELAY=2``. Both plants were removed.

The output enable was moved one cycle either way in the same manner. Turned
on one cycle early, 11 edges after the read reached the pins, it drew 2,508 bus release
violations at ``RELAY=0``, all on edge 11 of a read, and 7 of the 10 tests
failed at every relay depth. Turned on one cycle late, it left 335 read words
of the random back-to-back test different from the reference, and 7 of the
10 tests failed at ``RELAY=0``.

Timing
------

``tb/sdram/timing.sh`` synthesizes the controller with ``RELAY=2``, places it
out of context at 178 MHz on seeds 1 to 3, and places it once more on pins of
banks 6 and 3 to check that every pin register sits in its I/O cell. It exits
non-zero if a seed misses 178 MHz or a pin register is left in the fabric. The
results and the history of the critical path are recorded in
``runs/sdram-ooc.md``. All three seeds pass, from 184.0 to 192.0 MHz, with 962
LUTs and 735 flip-flops.

Choices and open points
-----------------------

The following points are not fixed by the interface chapter and were decided
here.

* ``cmd_addr`` is 24 bits wide, the width of ``{bank, row, col}``. One
  device holds 16M words, so no wider address is needed.
* Write data are pulled as from a first-word fall-through FIFO, with no valid
  signal, and read data have no back-pressure.
* ``cmd_ready`` also waits for room for eight write words, whether or not the
  request is a write, so that it does not depend on ``cmd_write``.
* A reset of the sdram domain loses the contents of the device, because
  refresh stops for the reset and the 200 µs wait.

The corner turn should place consecutive tile rows of a tile column in
different banks, so that a group read opens its next row while it finishes
the previous one. The bandwidth derivation holds without it, with 1 cycle per
microsecond less to spare.
