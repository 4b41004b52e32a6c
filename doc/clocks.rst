Clock and reset plan
====================

The image runs six clock domains. Four come from the 50 MHz board
oscillator, the sensor clock is forwarded by the sensor tile, and the rx
clock by the Ethernet PHY.

Clocks
------

=========  ==========  ======================================  ======  ===========
Domain     Frequency   Source                                  VCO     Timed alone
=========  ==========  ======================================  ======  ===========
sensor     150 MHz     ``sensor_clk`` (300 MHz), ECLKSYNCB,    \       200 MHz
                       CLKDIVF divide by 2
sdram      133.33 MHz  ``sdram_pll`` CLKOP, 50 / 3 x 8 / 6     800     178 MHz
eth        125 MHz     ``eth_pll`` CLKOP, 50 / 2 x 5 / 4       500     167 MHz
det        87.5 MHz    ``det_pll`` CLKOP, 50 / 4 x 7 / 8       700     117 MHz
ctrl       50 MHz      ``clk50`` on the PLL input pin          \       67 MHz
rx         125 MHz     ``rgmii_rxc`` on ``PCLKT2_1`` (J19),    \       167 MHz
                       the PHY's receive clock
=========  ==========  ======================================  ======  ===========

Each PLL feeds back from CLKOP, so the VCO runs at the output frequency times
the CLKOP divider. ``eth_pll`` also drives CLKOS at 90 degrees for RGMII
TXC. Each SDRAM controller forwards its own clock, inverted, through an
ODDRX1F.
``scripts/check_clocks.py`` recomputes every output, VCO and phase from
``rtl/top/clock_gen.sv`` and runs in CI.

The "timed alone" column is the out-of-context target of the units in each
domain, a third above the clock, because a full device takes that margin
back.

The constraints in ``flow/timing.lpf`` set the three input clocks
(``clk50``, ``sensor_clk`` and ``rgmii_rxc`` at 125 MHz). nextpnr derives the
PLL outputs and the CLKDIVF output from them, so every domain is timed at its
real frequency in the full build.

Clock tolerances
----------------

The specification states no frequency tolerance for either input clock, so
the image is designed and tested for the following figures. Each covers a
fixed offset and any slow drift around it.

==================  ==========  ==============================================
Clock               Tolerance   Follows
==================  ==========  ==============================================
``clk50``           ±100 ppm    board oscillator. The three PLLs multiply it,
                                so the ctrl, sdram, eth and det clocks all
                                carry the same offset.
``sensor_clk``      ±400 ppm    sensor tile, an offset of up to ±300 ppm and a
                                drift of up to ±100 ppm around it. The sensor
                                domain and the frame rate follow it.
``rgmii_rxc``       ±100 ppm    the link partner's transmitter, which IEEE
                                802.3 holds to ±100 ppm. With the PHY in
                                loopback it follows ``clk50``.
==================  ==========  ==============================================

The sensor clock can therefore run up to 500 ppm fast or slow against every
other clock. The design takes far more than that:

* The clock monitor counts ``sclk_div`` in windows of 4,096 ctrl cycles and
  accepts 365 to 403 against a nominal 384, which is ±4.9 %. A 500 ppm offset
  moves the count by 0.2, so the margin is about 100 times the tolerance.
* The frame watchdog of the corner turn fires 1.5 learned periods after a
  frame start. The period is the mean of a window of 32 learned intervals,
  and only a change of more than an eighth is learned again from two start
  intervals (corner-turn chapter, Frame watchdog and Period changes). At
  500 ppm a 2 ms frame changes by 1 µs against a margin of 1 ms.
* No crossing FIFO runs near a rate ratio of one. Every reader drains faster
  than its writer fills, and the smallest margin is the SDRAM's, which
  carries 3.93 of the 5.97 Gb/s that the two devices give at 70% efficiency
  (specification, SDRAM traffic). A 500 ppm shift of the frame rate
  against the oscillator takes 0.05 % of the load, so the FIFO depths only
  have to cover the bursts within a frame.
* ``T_REFI`` is 1,040 sdram cycles, 7.800 µs at the nominal clock. With the
  oscillator 100 ppm slow it is 7.801 µs, still inside the 7.8125 µs that
  8,192 refreshes in 64 ms allow.
* The eth clock meets the ±100 ppm that IEEE 802.3 allows a transmitter.
* The rx clock can run 200 ppm fast against the eth clock, so over a frame of
  1,522 bytes the receive crossing gains less than one byte.
* The latency limit of 500 frame periods is counted in sensor frames, which
  400 ppm moves by 0.2 frames.
* The sensor link is source-synchronous, so an offset of the forwarded clock
  moves data and clock together. The delay taps are fixed in picoseconds, and
  400 ppm of a 1.667 ns bit is 0.7 ps.

The top-level testbench runs every case with its own oscillator and sensor
clock offsets and a sine wander around each, and the PLL model derives its
outputs from its measured input period (see the top-level test chapter).

The rx clock
------------

The rx clock is the receive clock of the PHY. It runs at 125 MHz only while
the link is up at gigabit. The image supports gigabit alone, and nothing
outside the rx domain depends on the rx clock running or on its rate.

==========================  =================================================
Link                        What the image does
==========================  =================================================
up at 1000 Mb/s             frames are received and checked (network chapter,
                            Receive path)
up at 100 or 10 Mb/s        the clock runs at 25 or 2.5 MHz and the PHY
                            sends each nibble twice. No SFD is found, so
                            every frame is counted as a frame error and none
                            is forwarded. ``RX_STATUS`` shows the speed, and
                            ``STATUS`` bit 5 is set. Datagrams sent in this
                            state are lost (network chapter, PHY bring-up).
down, cable pulled          the clock may stop. The eth side of the crossing
                            sees no byte, a frame that was being received
                            stays open on the receive stream until the clock
                            returns, and a pause in progress expires by its
                            own timer on the eth clock. ``STATUS`` bit 5 is
                            set once ``RX_STATUS`` bit 1 falls, within
                            2,048 eth cycles.
==========================  =================================================

The transmit path runs on the eth clock and the transmitter never waits for
the receiver, so datagrams go out whatever the rx clock does. They reach the
host only on a link at 1000 Mb/s, because ``rgmii_tx`` always sends one byte
per 8 ns on a 125 MHz TXC. ``STATUS`` bit 5 shows a link that is not up at
1000 Mb/s full duplex, and ``mcu_irq`` can report it (control chapter,
Register file).

Clock crossings
---------------

Paths between domains are not timed by nextpnr as one clock relation, so
every crossing is built from the synchronizers of ``rtl/common`` and listed
here with the routed delay bound it needs.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Synchronizer
     - Bound on routed delay
   * - sensor
     - sdram
     - pixel streams of the corner turn, one per device (34 bits)
     - ``async_fifo``, Gray pointers
     - pointer skew under one sdram period (7.5 ns)
   * - ctrl
     - sdram
     - frame numbers and group commands of the corner turn, one of each per
       device
     - ``async_fifo``
     - pointer skew under one sdram period
   * - sdram
     - ctrl
     - corner-turn events, one queue per device
     - ``async_fifo``
     - pointer skew under one ctrl period (20 ns)
   * - sdram
     - det
     - lane input streams, two
     - ``async_fifo``
     - pointer skew under one det period (11.4 ns)
   * - det
     - sdram
     - context write-back, two
     - ``async_fifo``
     - pointer skew under one sdram period
   * - det
     - eth
     - pulse records, two
     - ``async_fifo``
     - pointer skew under one eth period (8 ns)
   * - ctrl
     - eth
     - block status
     - ``async_fifo``
     - pointer skew under one eth period
   * - sensor
     - eth
     - trace samples
     - ``async_fifo``
     - pointer skew under one eth period
   * - rx
     - eth
     - received bytes, and one end word per frame, forwarded or not, with
       its class and a mark of refused words (``net_rx``). Every receive
       counter, ``RX_DROPS`` included, counts these words in eth.
     - ``async_fifo``
     - pointer skew under one eth or rx period (8 ns)
   * - rx
     - eth
     - in-band link status of the PHY (4 bits, ``RX_STATUS`` and
       ``STATUS`` bit 5)
     - two-flop synchronizers, sampled as data
     - none. A read of ``RX_STATUS`` during a change can mix two values.
       ``STATUS`` bit 5 takes a status only after it has read the same in
       two eth cycles in a row, so a change never shows a mixed value there.
   * - rx
     - eth
     - rx clock toggle for ``RX_STATUS`` bit 1, inverted every 16 rx cycles
     - two-flop synchronizer, changes counted in windows of 1,024 eth
       cycles
     - routed delay under one eth period (8 ns). A level lasts 16 rx
       cycles (128 ns at 125 MHz, 640 ns and 6.4 µs at 25 and 2.5 MHz),
       longer than an eth period, so every change is seen and every
       window of 8.19 µs sees one while the clock runs.
   * - eth
     - ctrl
     - Ethernet link not up at 1000 Mb/s (``STATUS`` bit 5)
     - ``sync_bit``, a level
     - none, a level
   * - eth and det PLLs
     - ctrl
     - PLL locked (``status_async`` bits 0 and 1, ``STATUS`` bits 8 and 9)
     - ``sync_bit`` in ``regfile``, levels
     - none, levels
   * - sdram
     - ctrl
     - SDRAM A and B initialized (``status_async`` bits 2 and 3, ``STATUS``
       bits 10 and 11)
     - ``sync_bit`` in ``regfile``, levels
     - none, levels
   * - sensor
     - ctrl
     - receiver trained and aligned (``status_async`` bits 4 and 5,
       ``STATUS`` bits 12 and 13)
     - ``sync_bit`` in ``regfile``, levels
     - none, levels
   * - sensor
     - ctrl
     - sync fault (``status_async`` bit 6, ``STATUS`` bit 14)
     - ``sync_bit`` in ``regfile`` and a latch in ctrl, because the receiver
       holds the fault only until the recovery resets the sensor domain
     - none. The fault is held until the sensor reset, which the ctrl
       domain asserts only after it has seen the fault through a
       synchronizer of its own.
   * - sensor
     - ctrl
     - pixel overflow (``status_async`` bit 7, ``STATUS`` bit 15)
     - every one-cycle ``overflow`` pulse is stretched to a level of 8
       sensor cycles (53 ns) by a flop in the sensor domain, then
       ``sync_bit`` in ``regfile`` and a latch in ctrl
     - none. The level lasts longer than two ctrl periods (40 ns), so at
       least one ctrl edge samples it away from its edges, whatever the
       routed delay.
   * - eth
     - rx
     - own MAC address for the address filter (48 bits)
     - ``settings_xfer``, handshake on held data, sent again whenever the
       address changes. A frame received during the change is filtered
       against the old or the new address, never a mix.
     - held data settles within the two-flop synchronizer delay
   * - rx
     - ctrl
     - activity of the receive pins for ``PHY_RX`` (3 toggles)
     - ``sync_bit``, sampled as data
     - none, counted as data
   * - ctrl
     - sensor, eth, det
     - register accesses
     - ``cdc_regport``, tagged request and acknowledge on held data
     - held data settles within the two-flop synchronizer delay
   * - ctrl
     - sensor, det
     - settings and parameter banks
     - ``settings_xfer`` and ``det_param_xfer``, handshake on held data
     - as above
   * - ctrl
     - det
     - parameter banks in use by the corner turn (2 bits)
     - ``sync_bit``, each bit a level that only rises while the control unit
       cannot be writing that bank
     - none, a level
   * - ctrl
     - sdram
     - det domain in reset, for the corner turn (``lanes_reset``)
     - ``sync_bit``, a level
     - none, a level
   * - ctrl
     - sdram
     - ``run_enable``, one synchronizer per corner-turn slice
     - ``sync_bit``, a level
     - none, a level
   * - ctrl
     - eth, sensor, sdram
     - ``run_enable`` for the board tests, one synchronizer each in
       ``net_top`` for the loopback test, in the sensor link test and in
       the register block of the SDRAM self-test
     - ``sync_bit``, a level
     - none, a level
   * - det
     - ctrl
     - parameter banks that the lanes decode with, for the corner turn's
       planner (``lane_bank_busy``, 2 bits)
     - ``sync_bit`` behind a det-domain flop, each bit a level
     - none, a level
   * - det
     - ctrl
     - parameter bank in force, for the corner turn's planner (``param_bank``)
     - ``sync_bit``, a level that changes only after the bank it names was
       filled while idle
     - none, a level
   * - ctrl
     - all
     - reset requests
     - ``reset_sync``, asynchronous assertion
     - none, asynchronous
   * - sensor
     - ctrl
     - divided sensor clock for the monitor
     - ``sync_bit``, sampled as data
     - none, counted as data
   * - sensor
     - ctrl
     - learned slips, words, taps and eye widths of the receiver
     - held data, taken by ``sensor_ctrl`` two ctrl cycles after the
       synchronized ``trained`` rises, while the receiver holds them
     - the values settle before ``trained`` rises in the sensor domain
   * - sensor
     - ctrl
     - receiver state (4 bits, register 0x0001)
     - two-flop synchronizer, sampled as data
     - none. A read during a change can mix two codes, so the field is
       for display only

Each ``async_fifo`` can add registered stages at its ports:

===============  ==============================================================
Parameter        Stage
===============  ==============================================================
``WRITE_SLICE``  a skid slice before the write port. Its ready is a flop loaded
                 with the next state of the core's port, so it opens and closes
                 on the same cycles, and it is drained during a flush round.
``READ_SLICE``   a skid slice after the read port
``READ_QUEUE``   a two-entry queue loaded straight from the inferred RAM
``READ_REG``     the DP16KD output register and a four-entry queue, with the
                 head's valid in a flop. Reads are issued only while the queue
                 has room for every read in flight.
===============  ==============================================================

Every read stage holds its words while the read port is closed and drops
them in a flush round, as the core does. A reset on either side starts a
round, so nothing written before a reset is read after it.
``bash tb/common/run.sh`` runs each stage through resets at random points,
some with the far port closed first as the reset sequencer does, and then
checks that no word passes once ``wr_open`` or ``rd_open`` has fallen. The
proof ``bash formal/cdc/run.sh`` covers the direct ports (task ``prove``),
the read gate of the stages (``gate``) and the write slice (``slice``: its
ready implies an open core port out of reset, and it is empty when a round
ends). ``READ_REG`` is covered by simulation only.

Hold
----

nextpnr-ecp5 0.11.1 checks hold on every register input whose launching
clock is its capturing clock, or is derived from it through logic. It prints
a path only when its hold slack is zero or less (the ten worst, with their
count), and neither the ``--report`` file nor the Python interface gives the
slack itself. The Python ``TimingResult`` holds ``clock_fmax`` alone. The
worst hold slack of each clock is therefore rebuilt by
``scripts/hold_report.py`` from nextpnr's own figures:

==========================================  =====================================================
Term                                        Source
==========================================  =====================================================
Earliest arrival at the register input,     ``--detailed-timing-report``, first value of
with the launching clock's routed delay     ``delay`` of each endpoint
and the clock-to-output time
Routed delay of the capturing clock into    the script itself, run by nextpnr with
the register's clock pin                    ``--post-route``, through ``ctx.getNetinfoRouteDelay``
Hold time of the pin                        Trellis timing database, speed grade 8, the largest
                                            value of that pin in any corner and mode
Offset of a clock derived through logic     the ``clk-to-clk`` segment of nextpnr's path report
==========================================  =====================================================

The slack is the arrival less the capturing clock delay and the hold time,
plus the offset. The pins are mapped to the database as nextpnr maps them.
Because the largest hold time is taken, the figure can be lower than the one
nextpnr computes but not higher.

``make seeds`` and ``make pnr`` run every seed with both options, and
``scripts/pnr_report.py`` prints the worst slack of each clock. A seed fails
when a clock has a slack of zero or less, when the report or the clock pin
file is missing, when a register input has no hold rule, or when nextpnr
printed violations and the rebuilt slack shows none (or the other way
round).

Results
~~~~~~~

The worst hold slack of each clock on seeds 1 to 4 of release 1.1 (commit
dbc8624, ``runs/12-eight-states.md``) is:

=======  ========  ========  ========  ========
Clock    Seed 1    Seed 2    Seed 3    Seed 4
=======  ========  ========  ========  ========
ctrl     0.408 ns  0.408 ns  0.408 ns  0.408 ns
det      0.408 ns  0.408 ns  0.408 ns  0.408 ns
eth      0.408 ns  0.408 ns  0.408 ns  0.408 ns
sdram    0.408 ns  0.408 ns  0.408 ns  0.408 ns
sensor   0.339 ns  0.408 ns  0.408 ns  0.408 ns
=======  ========  ========  ========  ========

nextpnr printed no hold violation on any seed, which agrees. Every clock
pin of the five global clocks has a routed delay of 0.0 ns in nextpnr's
model, so these figures contain no clock skew. The worst endpoints are
register inputs one routing hop from the register that feeds them (0.639 ns
of arrival against the 0.231 ns hold time of the M input) and block RAM
address and enable inputs (0.413 ns against hold times of 0.005 to
0.086 ns). The figures show that nextpnr's model has no short path. They say
nothing of the skew of the real clock tree.

Test case
~~~~~~~~~

The case in ``tests/cases/hold`` runs in CI and shows both checks firing.
It gates the launching clock in a LUT beside the two registers, so the
capturing register sees ``clk`` after 4.45 ns of fabric routing while the
launching one sees the gate output after 0.31 ns. nextpnr stops with::

    Info: 1 Hold/min time violations (showing 10 worst paths):
    ERROR: Hold/min time violation for path 'posedge clk_gated' -> 'posedge clk$TRELLIS_IO_IN':
    Info: clk-to-clk -0.18 -0.18 Net  (60,40) -> (61,40)
    Info:   clk-skew -4.14 -4.32 Net  (60,40) -> (61,40)
    Info:   clk-to-q  0.33 -3.99 Source launch_TRELLIS_FF_Q.Q
    Info:    routing  0.38 -3.61 Net launch (60,40) -> (61,40)
    Info:       hold -0.23 -3.84 Source capture_TRELLIS_FF_Q.M

and ``scripts/hold_report.py`` gives -3.842 ns for the same endpoint. The
case also checks that the script fails without the clock pin file, without
the arrival times and on a cell type it has no rule for.

Note that nextpnr leaves out the 4.36 ns of routing from ``clk`` into the
gate and subtracts the 0.18 ns of the gate from the slack. With both counted
the launching clock arrives 0.40 ns after the capturing one, and the path
has about 0.88 ns of slack. The case tests the checks, not a real hazard.

Limits
~~~~~~

The image gates no clock in logic, and its clocks come from separate PLL
outputs, the CLKDIVF and a pin, so nextpnr relates none of them and checks
no hold between domains (no path report of the seeds has a ``clk-to-clk``
segment). The crossings above are synchronized instead. nextpnr has one
set of delays per speed grade, so no fast corner is checked, and it does not
time the I/O registers against their pins (see the interface timing
budgets).

Resets
------

Every domain has its own reset. It is asserted asynchronously and released
through a two-flop synchronizer in its own clock. The ctrl domain is reset
only at power-up, so the register bus and the Ethernet link stay up through
anything the sensor does.

The sensor and eth domains are released from one synchronizer each,
followed by one flop per destination (``reset_copies``), all released in the
same cycle, so that each flop can be placed beside what it resets. The
sensor copies go to the receive path, the link test, the calibration, the
trace capture, the trace FIFO's writer, the corner turn's pixel side and the
register ports; the eth copies go to the network, the trace, status and two
record FIFOs' readers and the register ports. The calibration takes a
further copy for its own logic and one for each of its seven tables, and
the network one each for its receive path, its transmit path and its pins,
so those units are released one cycle after the others of their domain.
A single released reset from between the units limited the sensor and eth
clocks on its route across the die (run record *Release 1.2 closure*).

==============  ==============================================================
Domain reset    What it does
==============  ==============================================================
ctrl            power-up only. Clears every register and holds every other
                domain in reset until the PLLs lock.
sensor          requested by the clock monitor on a clock or sync fault, or
                by register. ``reset_ctrl`` first closes the far sides of the
                sensor crossings, so the reset is asserted up to 64 ctrl
                cycles (1.3 us) after the request. Drops the partial frame. The sensor side of the
                pixel, trace and register crossings is held until the far
                side acknowledges. Settings are copied again from ctrl
                before the first frame is committed.
sdram           requested by register. Resets both corner-turn slices and
                both controllers, which re-run the SDRAM initialization. The
                planner in the ctrl domain sees the reset as
                ``slices_reset`` (``far_hold`` of the sdram domain): it
                abandons every live block, marks every ring slot invalid and
                clears every context-valid bit, so the next block starts
                from initial values. It keeps the frame number. Each
                slice is released by a reset synchronizer of its own,
                followed by one flop per destination (the slice, its
                controller, and its lane's input and context queue ends),
                so that all four are released in the same cycle and each
                flop is placed beside what it resets. The controller's
                copy is active high, so no inverter lies on its route
                (runs/13-reset-copies.md). The self-test and its port
                multiplexer have a synchronizer of their own per device,
                and the self-test's start and stop reach each device's
                engine from a flop of its own.
                The controller takes no request for the first 26,800
                cycles after its release, so a release one cycle apart
                from theirs changes nothing.
det             requested by register. Drops the groups in the lanes. The
                corner turn sees the reset through ``lanes_reset``, drops
                the write-backs in flight and marks every group the lanes
                lost. The block with lost groups is abandoned when the
                writer reaches its tiles, as on an overrun, and each lost
                group's next block restarts from equal metrics and closes
                its open pulse as truncated.
eth             requested by register or a PLL unlock. A frame in flight is
                cut and fails its FCS at the receiver. The crossing FIFOs
                into the domain discard what they hold in their flush
                round. The rx domain is reset with it.
rx              requested by register (``CONTROL`` bit 12), and asserted with
                every eth reset. Cuts the frame being received. The eth side
                of the receive crossing is closed first and ends a cut frame
                with an error byte. Clears nothing in the eth domain.
==============  ==============================================================

No crossing port accepts a transfer while the logic on either side is in
reset, and a register access into a domain in reset completes with the error
bit.

The rx reset follows the sequence of the sensor reset, because its clock can
stop as the sensor clock can. ``reset_ctrl`` closes the eth side of the
receive crossing (``far_hold`` of the rx domain), waits until it is closed or
for 64 ctrl cycles, asserts the reset asynchronously, holds it for 32 ctrl
cycles and releases it. The release passes a ``reset_sync`` on the rx clock,
so with the clock stopped the rx logic stays in reset until the clock
returns. ``STATUS`` bit 4 shows the sequence in the ctrl domain and is
cleared when the crossings reopen after the release (control chapter,
Register file), so it does not show an rx domain that waits for its
clock. Bit 1 of ``RX_STATUS`` (rx clock running) does. Window 10 is in the
eth domain and answers through every rx reset and every stop of the rx
clock.
