Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each row gives the failing case they worked
through, its severity, the fix now in the design, and the test or run that
covers it. The status column says whether that test exists and what it gave when it was
last run on this commit's design.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 22 10

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - A block waits for frame 96k+127. With the sensor stopped after frame
       96k+119 for 1 s, a pulse ending at 96k+3 leaves 1.4 s later, and the
       last frames of a run are never decoded.
     - Serious
     - Frame numbers advance in real time. A watchdog on the sdram clock
       declares a frame missing after 1.5 learned periods, and blocks are
       released on cadence.
     - Corner-turn bench, sensor stop and end-of-run cases. Top-level
       bench, record latency check.
     - Passed (corner-turn bench; top-level sensor_stop case, every
       record within 500 frame periods).
   * - A fault at frame 96k+10 abandoned blocks k-1 and k, so calling
       resumed 84 frames after a good clock against a limit of ten.
     - Serious
     - A fault drops only the partial frame. Invalid frames carry no
       information in the lanes, blocks are flagged, and abandonment is
       kept for overrun alone.
     - Ring protocol model. Top-level bench, fault at frame 96k+10.
     - Passed (ring model; top-level sensor_fault case, calling
       again from frame 113 after a fault in frame 106).
   * - The clock monitor's divider and the CLKDIVF restart ran on the
       divided sensor clock, which the reset stops, so the monitor never
       saw the clock return.
     - Serious
     - The divider runs free in no reset. A ctrl-domain sequencer restarts
       the edge clock, restores taps and offsets and releases the sensor
       reset.
     - Sensor bench, clock stop and return with recovery counted in
       frames.
     - Passed (sensor bench).
   * - A register access into a stopped sensor domain hung the bus, and a
       held request was replayed after reset.
     - Serious
     - Accesses time out with an error bit, status is mirrored into ctrl,
       and requests are held at reset value while the far side is in reset.
     - Control bench, access during a clock stop and in the first cycle
       after the sensor reset ends.
     - Passed (crossing bench, control bench).
   * - Resetting one side of the 512-deep sample FIFO with 40 words in
       flight made the reader see 764 words, and settings reverted to reset
       values.
     - Serious
     - Crossings reset as a unit. Frame marks travel in the FIFO words.
       Settings live in ctrl and are copied again before the first frame.
     - CDC bench, reset of either side in mid-traffic. Top-level bench,
       sensor reset with the FIFO part full.
     - Passed (crossing bench with skewed synchronizers, FIFO
       proof, top-level sensor_reset case).
   * - After an overrun, 1,144 skipped groups started the next block from a
       context one block old, and a pulse was emitted unflagged.
     - Serious
     - Skipped groups are marked. Their next block starts from equal
       metrics, and an open pulse is closed with the overrun and truncated
       flags.
     - Ring protocol model. Model test of the restart flag. Lane bench
       restart case. Corner-turn bench forced lane stall.
     - Passed (model, lane bench, corner-turn bench, top-level
       overrun case).
   * - SDRAM B's pins sit on both side edges, and a full-width hop of about
       10 ns exceeds the 7.5 ns period.
     - Serious
     - Every SDRAM pin is in an I/O register, with registered relay stages
       of equal latency on every bit and each byte kept with its mask.
     - SDRAM bench with relay stages. Full-size place and route.
     - Passed (SDRAM bench at every relay depth). In run 07 the
       sdram clock misses 133.33 MHz on corner-turn paths, not on the
       pin paths; see the known issues.
   * - About 30 parameter registers arrive one at a time over 120 us, so
       groups decoded with a mix of old and new values.
     - Minor
     - Shadow registers and an apply register. Both lanes switch at a block
       boundary and conditioning switches at a frame start.
     - Control bench shadow and apply. Lane bench bank switch.
     - Passed (control bench, lane bench).
   * - The SDRAM load was quoted as a block average only.
     - Minor
     - The budget gives each load window, and the write FIFO is sized for
       one line's excess.
     - SDRAM efficiency measurement. Full-length run with FIFO high-water
       marks.
     - Passed. 83.9% in the SDRAM bench, and the full-size run shows
       no word dropped and a write queue high-water mark of 17.
   * - The EBR total was 138, not about 130, and the upper half of the die
       holds about 104.
     - Minor
     - The budget says 138, and calibration is placed in the lower half.
     - Full-size place and route.
     - The full-size run uses 126 of 208 EBRs. Calibration is held
       in the lower-left quadrant by the floorplan.
   * - A 512-well line was not a whole number of three-well slots.
     - Minor
     - The sensor is 384 columns by 512 rows, 128 slots per line.
     - Sensor bench.
     - Passed (sensor bench).
   * - The Ethernet load while the lanes are busy left out traces.
     - Minor
     - The figure is 723 Mb/s.
     - Network load derivation.
     - Derived in the network chapter and the specification.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 22 10

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - A quiet well with frame 50 missing restarts from equal metrics at
       frame 51. The best later path starts in B0, whose predecessors are
       dye states, so traceback through the gap commits frame 49 as a dye
       state and invents a one-frame pulse.
     - Serious
     - An invalid frame's survivor word holds the best state of the last
       valid frame, traceback reloads its state from it, and invalid frames
       commit no state.
     - Model test of a quiet well with one missing frame. Lane bench
       invalid-frame cases.
     - Passed (model test, lane bench).
   * - Well contexts are read from SDRAM before any block has written them,
       so the lane takes random baselines, gains and open pulses.
     - Serious
     - A context-valid bit per group on chip, cleared at power-up, sdram
       reset and run start. While it is clear the header says so, and the
       lane uses its initial values and equal metrics.
     - Model test of an invalid context. Lane bench context-invalid case.
       Corner-turn bench.
     - Passed (model test, lane bench, corner-turn bench).
   * - A pulse open at frame 96k+95 is stranded when the sensor stops on a
       block boundary, because the next block has no valid frame and is
       skipped.
     - Serious
     - A block with no valid frame is skipped only if the block before it
       was also empty. Otherwise it is run as a context-only pass that
       closes every open pulse as truncated.
     - Model test of an open pulse before an empty block. Corner-turn bench
       empty-block case.
     - Passed (model test, corner-turn bench stranded case).
   * - A late acknowledge of a timed-out register access is taken as the
       answer to the next access, and a failed write can take effect later.
     - Serious
     - After a time-out, accesses to that domain answer with an error
       until the old handshake has drained or both ends were reset
       together. Requests are tagged.
     - Control bench late reply.
     - Passed (crossing bench late reply).
   * - A single-domain reset clears a FIFO's Gray pointer asynchronously,
       and the live reader can see the cleared pointer before it learns of
       the reset and pop a stale word.
     - Serious
     - The crossing pointer registers are cleared only after the far side
       has blocked its port and acknowledged the reset.
     - CDC bench with one synchronizer path delayed.
     - Passed (crossing bench, FIFO proof).

Review of the split corner turn
-------------------------------

The corner turn was split into a ctrl-domain planner and two sdram-domain
slices (see the corner-turn chapter). One reviewer with only the requirements
and the changed chapter worked cases through it. Its five findings and their
fixes are below. The tests named here are written against the chapter. Their
status is that of the corner-turn bench on commit cb752a0, which ended
``70 passed, 0 failed``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 22 10

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - Lane 0 stalls into an overrun on block k. The slice drops groups 99
       to 101, which were already queued, by its overwrite check. Group 99
       of block k+1 is then sent with its old context valid and no restart
       flag, so open pulses run across 96 frames that were never decoded.
     - Serious
     - ``GROUP_DROPPED`` sets the group's lost bit, so its next command
       carries the restart flag. A group counts as visited only when the
       lane decoded it.
     - Corner-turn bench ``overrun-queued`` and the restart check at the end
       of every case.
     - Passed
   * - A run start while the sensor runs. Slice A gets number 5,000 for a
       frame, the run start clears the lists, slice B gets 0 for the same
       frame, and A's later ``COMMIT 5000`` makes frames 0 to 4,999 count as
       cut by A.
     - Serious
     - Number words carry a run epoch bit that flips at every run start.
       Events of the other epoch are ignored, and each slice's last reported
       frame is cleared at run start.
     - Corner-turn bench ``run-start-in-flight`` and ``run-start-lag``.
     - Passed
   * - An sdram reset clears the bank counts while lane 0 still decodes a
       group of bank 0, so ``bank_busy[0]`` falls and the bank can be
       overwritten in mid-group.
     - Minor
     - Each lane's busy flag and bank reach the planner as
       ``lane_bank_busy`` and hold ``bank_busy`` high.
     - Corner-turn bench ``numbers`` (bank check after the sdram reset).
       The top-level bench has no bank switch around a domain reset.
     - Passed (corner-turn bench only)
   * - At 64 x 2 a held port A lets slice B take 15 more starts than slice
       A. A start list of four entries drops the numbers that A still needs,
       and eleven frames are numbered twice.
     - Minor
     - The start list holds 16 numbers, which covers the lag that a full
       pixel queue allows at the smallest test frame.
     - Corner-turn bench ``overrun`` (port A held over 20 frame starts) and
       ``start-lost``.
     - Passed
   * - A group lost in a det reset either frees its block (events section)
       or keeps it from ever being freed (det reset section), which changes
       the overrun bit and how long the bank stays busy.
     - Minor
     - A lost group stays outstanding for its block, so the block is
       abandoned when the writer reaches it, as before the split.
     - Corner-turn bench ``lost-hold``, ``lane-reset`` and ``event-burst``,
       which check that such a block keeps its descriptor until the writer
       reaches it and that its status shows the overrun bit. All three fail
       with the lost-group flag taken out of the free condition.
     - Passed

Review of the eight-state chains
--------------------------------

The specification of the slower chemistry (chains of eight duration states,
36 states in all) was reviewed by one reviewer who had only the requirements
and the changed chapters. The reviewer recomputed the state numbering, the
survivor word, the block RAM, multiplier and register counts, the metric
bound and the detector rate and found them consistent. The five findings
below were fixed before the image was closed at eight states. The status is
that of the lane bench (``32 passed, 0 failed`` at eight, ``25 passed,
0 failed`` at seven), the ctrl bench and the short set of the top-level bench
on the merged design.

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 22 10

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - Firmware of release 1.0 writes ``t_start[1][1]`` to 0x132, which the
       eight-state map gives to ``t_start[0][8]``. Every ``t_start`` of dyes
       1 to 3 lands off, 0x147 to 0x14A stay 0, and ``ID`` and ``VERSION``
       read the same in both builds.
     - Serious
     - ``t_start`` has a stride of eight in every build, and the holes of a
       seven-state build are unmapped. ``VERSION`` reads 0x00020000 and
       ``CHAIN_LEN`` (0x007) gives the chain length, so firmware can tell
       the maps apart.
     - ctrl bench at both lengths (map, holes, 0x14B and 0x1FE). Top-level
       bench reads ``VERSION`` and ``CHAIN_LEN``.
     - Passed
   * - A context with ``state_valid`` set and a state field of 40 names no
       state. The initial metrics, the best state and the pulse former's
       previous state are undefined.
     - Minor
     - A state field of ``N_STATES`` or more is taken as ``state_valid`` = 0.
     - Lane bench ``context_state`` (states 36 and 63 at eight, 28 and 31 at
       seven).
     - Passed
   * - ``CHAIN_LEN`` was set in the RTL package and separately in the
       models, so a seven-state bench could compare an eight-state model.
       A chain of one or of sixteen states gives contradictory tables.
     - Minor
     - ``PC_CHAIN_LEN`` (default 8) is handed to every tool and to the
       models. Elaboration stops unless it is 7 or 8, and the lane and
       top-level benches stop when the design's chain length differs from
       the model's.
     - Lane bench ``chain_mismatch``, model tests of the setting, lint at
       both lengths.
     - Passed
   * - An overrun closure of a pulse opened 4,096 frames earlier gives a
       width whose low 12 bits are 0, so the record has width 0 and the mean
       amplitudes a zero divisor.
     - Minor
     - Width and divisor saturate at 4,095. The zero-width rule uses the
       full frame numbers.
     - Lane bench ``wide_width``.
     - Passed
   * - The growth per lane left out the 14 more DPR16X4 of the metric RAM,
       about 56 to 84 LUT4.
     - Minor
     - The growth table has the row, and its totals were restated.
     - Specification, A slower chemistry. Measured growth in
       ``runs/resources.md``.
     - Fixed in the text

Review of the release 1.2 specification
---------------------------------------

The specification of release 1.2 (receive path, PAUSE, ARP and echo, and
the board tests) was reviewed by one reviewer who had only the requirements
and the changed chapters. The five findings below are fixed in the
specification, and the severities are the reviewer's. The Status column
says which of the named tests exist and pass.

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 22 10

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - Two maximal PAUSE frames at every block release pause the link for
       67.1 ms of each 192 ms (35%), a share that the pause reach called
       safe. The lane stands still for 66.7 ms per block against 47.1 ms of
       idle time, falls 19.6 ms further behind in each block, and ends
       block 4 270.4 ms after its release, past the 256 ms limit. Groups
       are dropped about 0.83 s after the pauses begin.
     - High
     - The sustained limit comes from lane time. The link may be paused
       for at most ``96P - D`` of stand-still (plus 0.40 ms of buffers) per
       block period, 47.5 ms or 24.7% at 2 ms, whatever the reply load.
       The 35% and 45% of the link's bandwidth are given as the weaker
       bound, with a rule that names the first abandoned block.
     - Top-level case of repeated pauses above and below ``96P - D``
       (specification, One maximal pause).
     - Not yet covered. No such case exists.
   * - The image accepted frame periods up to 3.82 ms, but the reach and
       the 703 ms latency were derived at 2 ms only. At period ``P`` a pause
       within the reach gives ``352P + 0.35 ms``, over 1 s above 2.84 ms.
       At 3.82 ms a block's records need 16,022 datagrams, 195.1 ms of
       link, so the latency is 1,051 ms without any pause (1,074 ms with
       the replies at their limit).
     - High
     - The accepted range is 1.51 ms to 2.80 ms (0.755 to 1.40 times the
       nominal period), where ``352P + 0.35 ms`` is at most 986 ms, so
       every pause within the reach keeps the bound. The decode time is the
       longer of the lane's 144.9 ms and the link time of the block's
       records with replies at their limit, and the reach is given at
       1.51, 2.00 and 2.80 ms. The lower end follows the measured 2,063
       cycles per group. The planner has no constant for the range, so no
       RTL changes. A longer period is still learned and called, without
       the promise, and register 0x0003 shows it.
     - Corner-turn bench ``period-accepted-low`` and
       ``period-accepted-high`` at 0.755 and 1.40 times, with
       ``period-range-low`` and ``period-range-high`` kept at 0.75 and
       1.91 times to show periods outside the range still learned.
       Top-level case at the longest accepted period with one maximal
       pause (specification, One maximal pause).
     - Partly covered. The whole corner-turn bench ends ``84 passed,
       0 failed`` with the accepted-range cases (commit 95f1973,
       ``SEED=1``). The latency case does not exist.
   * - The receive counters were kept in eth, but frame errors, filtered
       frames, and runts, FCS errors and oversize frames to other addresses
       were classified in the rx domain and never crossed, and
       ``RX_DROPS`` and the rx clock's running bit had no listed crossing.
       At 100 Mb/s every frame is a frame error, which
       ``RX_FRAME_ERRORS`` must count.
     - Medium
     - Every frame, forwarded or not, ends with an end word through the
       listed ``async_fifo`` that carries its class and a mark of refused
       words, and every counter counts end words in eth. ``RX_DROPS`` counts
       losses of the crossing, not frames. The clock toggle has its own row
       with its bound, and so has ``STATUS`` bit 5.
     - Receive path bench (``tb/net/tb_net_rx.sv``): the filter, error,
       frame error, clock stop,
       rx reset and 100 Mb/s cases compare every counter. No case makes
       the crossing refuse a word.
     - The receive path bench passes (228 checks at both skew corners).
       No case makes the crossing refuse a word.
   * - A link that comes up at 100 Mb/s, from a host port set so or a
       downshift on a broken pair, loses every datagram, because
       ``rgmii_tx`` drives a 125 MHz TXC. Only ``RX_STATUS`` showed it, no
       ``STATUS`` or ``mcu_irq`` bit was set, no record flag was set, and
       every record missed the one-second bound.
     - Medium
     - The PHY bring-up advertises 1000BASE-T full duplex only (register 4
       0x0C01, register 9 0x0200) and turns off downshift. ``STATUS`` bit 5
       is set while the link is not up at 1000 Mb/s full duplex or the rx
       clock is stopped, and ``mcu_irq`` can report it. Datagrams sent while
       it is set are documented as lost.
     - ``STATUS`` bit 5 at 100 Mb/s, with the clock stopped and after an
       eth reset.
     - The receive path bench (``bash tb/net/run_rx.sh``) checks the
       level behind the bit at 1000 and 100 Mb/s, with the rx clock stopped
       and after an eth reset, and the control bench checks the bit and its
       interrupt. Both pass with the bit in the RTL.
   * - Through a loopback plug the PHY meets its own 1000BASE-T next page
       and MASTER-SLAVE seed, so resolution ends in a configuration fault
       (IEEE 802.3, clause 40). The procedure left autonegotiation on and
       waited for a gigabit link, which never came, so no board could pass
       with a plug.
     - Medium
     - Every board runs the PHY's own loopback. A plug is used only with a
       PHY that has an external loopback mode, forced to 1000 Mb/s full
       duplex as master, with a wait of at most 1 s. Otherwise the plug
       variant is recorded as not run, and the traces from the PHY to the
       socket and the magnetics stay untested by this test.
     - None in simulation, because no PHY model negotiates or loops
       through a plug.
     - Not yet covered.

Review of the table reads during lines
--------------------------------------

To answer a table read while lines run, the sensor receiver leaves one cycle
of a line empty on request, and the calibration histograms are reached
through a page register. One reviewer who had only the requirements and the
changed chapters worked the change through. The gap itself held in every
case traced (gaps on the first and last well of a line and of a frame, a
late line followed by a line or frame start, a sync fault in a late line).
The first two findings below are not fixed in the image, because they came
after its closing place and route. The third is fixed in the sensor
chapter's Registers section. The severities are the reviewer's.

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 22 10

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - A calibration clear written in the middle of a frame lets each table
       count again as soon as its own sweep ends (moments after 512 cycles,
       raw histograms after 4,096, the joint histogram after 16,384), while
       the frame counter restarts at the next frame start. After one more
       frame the raw histogram holds about 290,800 counts for one counted
       frame, and the three table groups disagree. A clear less than 16,384
       cycles before a frame start loses wells from the joint histogram
       only.
     - Medium
     - Stop counting at the clear and take no frame start while any table
       sweeps, so that counting and the frame counter restart together at
       the first frame that starts after the last sweep.
     - A calibration bench case with a clear in mid-frame and one just
       before a frame start, checking raw total = joint total = frames x
       wells.
     - Not yet covered
   * - A sensor reset clears the calibration registers (enable, frames,
       ``HIST_PAGE``, the clear in progress) but not the tables. A clear
       cut by a sync fault leaves the upper joint entries with old counts
       while the clear bit reads 0, the frame counter restarts while the
       tables keep earlier counts, and a page read retried after a refused
       read returns page 0 words without an error.
     - Medium-low
     - Run the clear sweep at the release of a sensor reset, and state
       that you rewrite ``HIST_PAGE`` after any error status.
     - A calibration bench case with a sensor reset in a clear and in a
       page read.
     - Not yet covered
   * - The bound of a second table read in a line that is already late
       leaves out the SPI slave's two to three ctrl cycles of SCK
       synchronization, one sensor cycle of the request synchronizer and a
       master at its 40 ns minimum SCK phases across CS_N. With them the
       longest calibration read is 56 sensor cycles against about 58 that
       the port allows, not 49.
     - Low
     - Redo the arithmetic in the sensor chapter's Registers section.
     - A calibration bench case at 384 columns with reads 353 to 360
       cycles apart, each answered within 56 cycles. The calibration bench
       runs 192 columns, where two reads never meet in one line.
     - Bound fixed in the specification, case not yet written
