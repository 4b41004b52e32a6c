# Pulse-caller image

This repository holds the production image of the pulse-calling board of a
zero-mode-waveguide sequencer. The image runs on an LFE5U-85F-8BG381. It takes
196,608 wells at 500 frames/s from the sensor tile over LVDS, conditions each
frame to two 8-bit channels, corner-turns the frames through two x32 SDR
SDRAMs, decodes every well with a 36-state Viterbi detector in two lanes, and
sends 16-byte pulse records over gigabit RGMII. It receives on the same RGMII
port, honours 802.3x PAUSE, answers ARP and ICMP echo, and holds the factory's
board tests of the two SDRAMs, the Ethernet path and the sensor link. A board
microcontroller configures it over SPI.

The design is written in SystemVerilog and built with Yosys (`read_slang`,
`synth_ecp5`), nextpnr-ecp5 and ecppack. The documents in `doc/` describe it:

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design, rates, capacity, latency and load derivations |
| `doc/interface.rst` | top-level ports, sensor link, streams between units, pulse record |
| `doc/detector.rst` | the detector arithmetic, bit for bit |
| `doc/clocks.rst` | clocks, crossings and resets |
| `doc/pins.rst` | pin and bank plan |
| `doc/io_timing.rst` | timing budget of every external interface |
| `doc/floorplan.rst` | placement regions and the placement of the committed seed |
| `doc/sensor.rst`, `doc/sdram.rst`, `doc/cornerturn.rst`, `doc/lane.rst`, `doc/network.rst`, `doc/control.rst` | the units, with their register maps |
| `doc/models.rst`, `doc/model_agreement.rst` | the floating-point and bit-exact models and their agreement |
| `doc/lane_tests.rst`, `doc/top_tests.rst` | what the lane and top-level testbenches check |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/board_test.rst` | the factory's board tests of the SDRAMs, the Ethernet path and the sensor link, run through SPI registers |

`runs/` keeps a short record of each run that decided something, with the
tools' figures.

## Building and testing

You need the tools of the machine image (Yosys with `read_slang`,
nextpnr-ecp5, ecppack, Verilator 5, Icarus Verilog) and Python 3 with numpy,
pytest and docutils. `.ci/run` installs the Debian packages it needs and then
runs the test command. The scripts find the Yosys cell library through
`yosys-config --datdir` and the Trellis database in the install prefix of
`ecppack`. If your database is elsewhere, set `TRELLIS_DB` to its folder.

| Command | What it does |
|---|---|
| `make test` | the CI set: lint, every unit testbench, the short top-level cases on drifting clocks, the models and their agreement, pin and clock checks, the hold check's own case, the docutils check of `doc/`, planted faults, synthesis of the whole design, nextpnr's packer and the floorplan's region check on the packed netlist |
| `make synth` | synthesizes the whole design with each unit kept apart, flattens it into `build/synth/top.json` and checks that the per-device reset copies were not merged |
| `make resources` | counts LUT4, flip-flops, block RAMs and multipliers per unit of that netlist into `runs/resources.md` |
| `make pnr SEED=n` | places and routes the whole design at full size with one seed, stopped after `PNR_TIMEOUT` seconds (12,600 by default, because routing the release 1.2 image took more than 5,400 s in runs 15 to 18), checks that each placement region holds exactly its units' cells, writes `placement.png` |
| `make seeds` | seeds 1 to 4 side by side, with the timing, hold and crossing reports |
| `make release` | the seeds, the bitstream and the release tests (long top-level cases, full-size and full-rate runs, netlist smoke test, four-state run, FIFO proof, control timing) |
| `make model` | the Murphi models of the corner-turn protocol (needs the `rumur` package, outside CI) |

The detector is built with chains of eight duration states per dye, the
slower chemistry of release 1.1. `PC_CHAIN_LEN=7` (a make variable and an
environment setting that every script hands to every tool and to the models)
builds the seven-state detector of release 1.0 from the same sources. CI runs
the lane bench, the models and the control bench at both lengths. The
seven-state image is not placed and routed again, so only the eight-state
image is closed.

`make seeds PLACER=heap` places with nextpnr's heap placer instead of the
static placer, which is the default.

`build/` is a work folder. A stage reruns when the content of its inputs
changes, not their dates, so you can point `build/` at a cache.
`make BUILD=dir` moves synthesis and place and route to another folder,
while the tests keep `build/`. `make release` stops after the seeds when the
committed seed and one other do not meet every clock.

## Status

Release 1.1 is commit dbc8624, and the last closed image. `make release` ran
from a clean clone of it with an empty build folder (`runs/12-eight-states.md`,
run B) and ended `6019 passed, 0 failed`. Its figures are in the table "Met at
release 1.1" below. Release 1.0 (commit 9ddb44b, seven duration states per
dye) is recorded in `runs/09-release.md`.

Main now holds the work of release 1.2 and its repairs: the RGMII receive
path on a sixth clock, PAUSE, ARP and echo, the three board tests, register
map `VERSION` 0x00030000 with `STATUS` bits 4 and 5, the fixes of release
1.1's open faults, and the repairs listed below (calibration histograms,
table reads during lines, the first watchdog deadline, a group cut by an
sdram reset, MDIO, the sensor SPI port, the trace frame at an eth reset,
`STATUS` bits 14 and 15, the SDRAM bus release, the known-failure rule),
the closure work of run 16 (reset release copies, register stages
before far loads, the calibration region, multipliers on shared DSP clock
lines in the crossing report) and of run 17 (early compares in the
calibration tables, the slice and the SDRAM request, and synchronous resets
synthesized into logic) and of run 18 (the SDRAM controller's ready flags
and write-buffer read from registers, a register stage for the eth port's
request and the calibration's read requests as flops), and of run 19 (the
sensor control's copy of the learned alignment refused after a sensor
domain reset, and a calibration region that holds the calibration's LUTs,
block RAMs and multipliers). Release 1.2 is not closed. `make release` ran
as one command from a clean clone of commit dba11de and stopped after the
seeds: one of four routed and it missed the sdram and sensor clocks, and
the committed seed did not finish routing (table Open below and
`runs/19-release-1.2-copy-mend.md`).
Firmware tells the register map versions apart by `VERSION` and
`CHAIN_LEN` (`doc/control.rst`, Firmware and register map versions).

The CI set (`.ci/run` in a fresh clone with an empty HOME) ended
`5950 passed, 2 failed` at commit 40c617c in 17 minutes. The two failed checks are the two
that `tests/known_failures.txt` names in the `sensor_fallback` suite (see
Known issues), so the run exits 0. The place-and-route figures of run 19
come from commit dba11de, those of run 18 from e0b344f (run J) and 7af6f00
(run K). Figures in
the table below come from the commit or run that the row names; the rows
without one come from commit 123ce44.

`runs/placement.png` shows the placement of seed 1 of run 19 (commit
dba11de), which routed and missed the sdram and sensor clocks.

The calibration region of run 18 with its logic and flip-flops held (run J)
is that of `flow/floorplan.py` at commit e0b344f, and the one with only its
block RAMs and multipliers held (run K) that of commit 7af6f00; `make seeds`
runs either at its commit. The release 1.1 floorplan (lane and calibration regions) is kept in
`flow/floorplan.py` at commit a48be86, where `make seeds` runs it. The
floorplan of runs A to C (sensor and network regions, and the calibration
region of runs B and C) is that of commits 5bfb979 and e9afd58.

### Release 1.2 work on main

| Item | Result | Source |
|---|---|---|
| Receive path, PAUSE timer, ARP and echo, loopback test | `net_rx` suite 228 passed, 0 failed, at both ends of the receive skew budget: filter, every frame class and counter, receive clock stopped in mid-frame and at 100 Mb/s, pause holds of exactly n x 64 cycles after the frame in flight, ignored PAUSE frames, replies byte for byte, every drop rule, loopback with a planted bit error and a missing frame, refusal and abort. 110 of its 114 checks were seen to fail on planted faults | `tb/net/run_rx.sh`, `doc/network.rst` |
| Top-level network cases | pause_ignored (CI), pause_short, link_overload and arp_echo passed at commit 2e944ec: pause_short 5,011 records bit-exact with no frame started in 89 pause windows, link_overload raises trace flag bit 0 by itself (9 frames cut and 6 skipped, as the trace registers count) with 4,968 records bit-exact, arp_echo 48 replies byte for byte at full record load. pause_max (one pause of 65,535 quanta) passed every record check at e8a9424 (8,453 records bit-exact, worst latency 398.2 frame periods) and failed the crossing check there, which the receive path's fix of the MAC copy removed; it has not been run since | `doc/top_tests.rst` |
| SDRAM self-test | CI suite on a reduced array 183 passed, 0 failed: a good device, 14 planted faults each located exactly, refusal, abort, a start near a run start, an sdram reset in mid-march with a read in the first cycle after it. Full size 30 passed, 0 failed in 851 s: both devices pass in 237,204,701 cycles (1.779 s, the specification derives 237.97 M), a stuck DQ and a bad cell found with the predicted counts and address | `tb/sdramtest/`, `runs/sdram-selftest-bench.md` |
| Sensor link test | `sensor` suite 124 passed, 0 failed: word errors at a known rate counted exactly, every eye centre within 50 ps of its skew, the narrow-eye bit against its threshold, refusal and abort | `doc/sensor.rst` (Testbenches) |
| A lost start never changes the learned period | corner-turn bench 84 passed, 0 failed, with starts lost twice in a row, lost in pairs and every other start lost, and the ends of the accepted range (0.755 and 1.40 times). The upper limit of a relearned period passes 24 cycles inside and fails as specified 51 cycles past (release suites, 447 and 434 s) | `doc/cornerturn.rst` (Period changes) |
| Words after a lost frame start are dropped and counted at the split | pixel split bench 15 passed, 0 failed, with start-word bits 31:10 and end and abort payloads checked; its 11 planted faults are each caught | `tb/cornerturn/split/` |
| Negative pulse width | no record, in the RTL and both models (`doc/detector.rst`, Records). Lane bench 33 passed, 0 failed at eight states and 26 at seven, with the after_close case and width-4,095 records in the block-order check | `doc/lane_tests.rst` |
| Release reset placed by what it resets | each slice releases its slice, controller and lane queue ends from flops of their own. Without the release 1.2 units every clock met on all four seeds, least sdram margin 10.5% against release 1.1's 2.4% | `runs/13-reset-copies.md` |
| Receiver recovery at the top level | restore_bit_off (a restored tap one bit period off) calls again with frame 178 against a limit of 180, 4,304 records bit-exact | `doc/top_tests.rst` |
| Domain resets | reset_sensor and sensor_reset derive their lost frames from the specification's rule, the frame maps use its guard figures, and reset_eth_fifo loses exactly the 363 records held in the record queues at an eth reset, 4,121 others bit-exact. Release set at d8410d3: 699 passed, 3 failed, the three failures a runner fault in restore_bit_off, which passed 37 of 37 after its fix | `doc/top_tests.rst`, `doc/specification.rst` |
| Line coverage with the bench models instrumented | 98.0% (6,270 of 6,397 lines) at commit c706f21, release set (`TOP_SET=release scripts/coverage.sh --commit`), 59 passed, 0 failed, with the receive path bench at both corners, the sensor pin bench and the reduced self-test added, and the sensor bench built with its link test (it had not built in the coverage run before) | `scripts/coverage.sh`, runs/17 |
| Design review of the release 1.2 specification | five findings, each fixed in the specification, with the test that covers it or a plain "not yet covered" | `doc/design_review.rst` |
| Planted faults caught by CI | 7 of 7 at commit 2de8815, one in the pin table, one in the receive MAC and one in the SDRAM self-test; fault 1, whose line the controller change removed, is retired and fault 8 drawn in the controller | `tests/mutants.csv` |
| Early compares on run G's worst paths | the calibration's forwarding compares, the slice's pointer compare, the self-test's request valid and the controller's burst counts are each formed a cycle early or beside the accept; each early flag has a simulation check against the expression it stands for, and a planted wrong value stops each of the three benches. calib, slice, sdram, sdramtest, cornerturn and top suites pass. Run 17 seed 2: the histogram match and lost-count paths are gone | runs/17 (run H) |
| Synchronous resets in logic | `flow/synth_map.ys` (the mapping that `flow/synth.tcl` and the netlist smoke test share) legalizes synchronous resets into logic, so that only the 60 asynchronous reset nets use a tile's LSR net (195 synchronous nets on 1,908 flops before, one on a single flop), because nextpnr holds each logic tile to one LSR net. The heap placer stopped on two such flops; with the change three of five static-placer seeds legalised at once (three of nine before). LUT4 44,833 to 46,122. Netlist smoke test with the same mapping 29 passed, 0 failed | runs/17 (run I), `tb/top/netlist.sh` |
| Calibration histograms reachable | `HIST_PAGE` (offset 0x0003) selects one of twelve pages of 2,048 histogram words, read through a page window at 0x0800 of window 3; the window table is unchanged. Top-level case calib_tables reads 248 histogram words and the moments of six columns after a counted frame, and all of them as 0 after a clear (53 passed, 0 failed; on the old map 102 histogram words read 0). `scripts/check_windows.py` compares every unit's decode with its window size and fails the old calib decode | `doc/sensor.rst` (calib), `tests/cases/windows/` |
| Table reads answered while lines run | the receiver leaves one cycle of a line empty on request, so an offset table read takes at most 6 and a calibration table read at most 24 sensor cycles, 38 and 56 for a second read in a late line, against about 58 that the crossing port allows. calib_tables times 48 reads into lines, each answered with status 0 and the right data (20 timed out before) | `doc/sensor.rst` (Registers), `doc/design_review.rst` |
| First watchdog deadline | counted from the latest new start like every later one. Corner-turn cases first-gap, first-gap-two and first-gap-reset: frames 2 (and 3) declared missing and the next frame numbered by its cadence (88 passed, 0 failed; 3 failed before) | `doc/cornerturn.rst` |
| A group cut by an sdram reset | the lane drops a group whose input queue closes mid-group, and a slice drops its sent list when a write-back matches nothing after a match. reset_sdram_group resets the sdram domain while both lanes take in a group: every record bit-exact against the model (39 passed, 0 failed), unmatched write-backs equal to the groups owed, run start done in 15 us (before: lanes stopped, 6 blocks abandoned, run start never done). Lane case lane_cut and corner-turn case lost-write-back | `doc/interface.rst` (Lane input), `doc/specification.rst` |
| Four small faults | MDIO holds D0 until the next falling MDC edge (network bench, 180 ns setup and hold on every bit). The sensor SPI port takes the right byte at every SPI_DIV (sensor port bench at 0, 1, 2, 3, 25 and 65,535). The trace frame cut by an eth reset leaves with its later samples and flags 0 and 2 (reset_eth_trace). `STATUS` bits 14 and 15 latch until written with 1, and overflow_status sees 155 of 155 pixel overflows in bit 15 and on `mcu_irq` (0 of 155 before) | `doc/control.rst`, `doc/network.rst`, `doc/clocks.rst` |
| SDRAM bus release after a read | the data enable turns on with the first word of the following write, 12 edges after the read, as the I/O budget assumes (3.85 ns). The SDRAM model flags a host that drives `dq` before the device lets go: sdram bench 64 passed, 0 failed (28 failed before) | `doc/sdram.rst`, `runs/sdram-bus-release.md` |
| Known failures excuse only the checks they name | `tests/known_failures.txt` names each excused check by its text and count. A time-out, a crash, a missing closing line, another failed check, or a named check that passes fails the run. The runner suite plants each case (13 passed, 0 failed; 12 of the 13 failed on the old runner) | `scripts/run_tests.py`, `tests/cases/runner/` |
| Reset releases placed by what they reset | the sensor and eth domains release each unit and crossing end from a flop of its own behind one synchronizer (`reset_copies`), the calibration one per table and the network one per path, and the SDRAM self-test's start and stop reach each device's engine from a flop of its own. After it no worst path of run 16 is a reset or enable net. `scripts/check_copies.py` fails synthesis when copies are merged, by name or by the count of flip-flops that take a common release (12 passed, 0 failed at 5899c61; its case suite plants merged, LUT-driven and missing copies, 7 passed, 0 failed) | `doc/clocks.rst` (Resets), `tests/cases/copies/` |
| Register stages before far loads | a crossing port stages each answer beside its unit before it loads the held words that the ctrl side reads; the network takes its settings through one register stage; the calibration decodes a bus request in its register stage. The eth clock met on the first seed with these stages (run 16, run C). The control unit out of context meets its margin targets on every unit clock (19 passed, 0 failed at 5899c61) | `doc/control.rst` (Crossing ports), runs/16 |
| Multipliers that share a DSP block with another clock | nextpnr moves such a multiplier's clock to another line of its block and selects it in the multiplier's parameters, but times the multiplier by `CLK0`. `scripts/crossing_report.py --netlist` times it by the clock that its registers select, which turns the two unexplained det-sensor pairs of run 15 into det paths (9.62 and 6.79 ns against 11.43); its case suite plants each case (9 passed, 0 failed) | runs/16 (run B), `tests/cases/crossings/` |
| Calibration region | the calibration's 54 block RAMs, two multipliers and its LUTs held in columns 1 to 90, rows 56 to 93, apart from the sensor region, its flip-flops free. Without a region its block RAMs spread over the die and the sensor clock fell to 70.74 and 75.20 MHz (run 16). With its flip-flops held as well one of ten static seeds of e0b344f placed, with only the block RAMs and multipliers held six of six (run 18), and with the LUTs held and the flip-flops free four of four (run 19), which did not keep the sensor clock: 80.43 MHz on the one routed seed | `doc/floorplan.rst`, runs/16, runs/18, runs/19 |
| Registered handshakes on run 17's worst paths | the SDRAM controller's `cmd_ready` and `wr_ready` come from flops loaded with the next cycle's compare, and its write buffer is read through two free-running registers; the eth port's request passes a register stage inside the network; each calibration table's read request is a flop. Simulation checks compare the ready flops and the word sent with what they stand for, and a planted wrong value stops the sdram bench (three plants). Run 18 seed 6: none of run 17's three worst paths is the worst path of its clock, eth 137.70 MHz | runs/18 (run J) |
| No saved alignment from values that a sensor reset cleared | `sensor_ctrl` takes the sensor domain's reset from the reset sequencer and refuses its copy of the learned alignment when that reset was low at any of the last eight ctrl edges, so a reset between the rise of `rx_trained` (or `rx_realigned`) and the copy leaves the saved alignment and `restore_en` as they were. The sensor bench's domain reset cases put the reset on each edge from the rise to three edges after the copy, after a training, a restore and a realignment: 78 passed, 0 failed at commit cd8e749 on three seeds, and 50 passed, 29 failed on the RTL before it (the alignment cleared with `restore_en` set and no frame after the reset, for every reset before the copy) | `doc/sensor.rst` (Settings and crossings, Testbenches) |
| Top-level reset_sensor | passes (runner and bench checks, 0 failed) at commit 579f0e6, where it failed 6 checks: the copy above, and a bench whose read and lost-frame rule did not follow the release copies. The bench's read now meets the first cycle through a request synchronizer that resolves one edge late, and the lost frames are counted from the last release of a repeated reset | `doc/top_tests.rst` (Held domain resets) |
| Specification corrections | fifteen passages corrected or completed (frames lost after an sdram reset, lane skew of at most 36 bits, SDRAM load, TX_ER at an eth reset, valid history order, reset values, unmapped offsets, `STATUS` bits, trace enable, training, enable edges, echo TOS, `LOOP_LENGTH` clamp, trace after a sensor reset) | `doc/` |

### Open

| Target | Best figure | What limits it |
|---|---|---|
| Release 1.2 image: every clock, setup and hold, on the committed seed and one of three others, no allow-fail option | not met. Run 19, `make release` from a clean clone of commit dba11de (calibration region with its LUTs held and its flip-flops free), static placer with two threads, router1, 12,600 s limit: seed 1 routed with sdram 110.31 MHz (fail), eth 143.18, det 104.23, sensor 80.43 MHz (fail), ctrl 66.89, rx 173.49 MHz, hold met (0.408 ns worst), crossings 22 of 22 bounded with `--netlist`; the committed seed 2 and seeds 3 and 4 did not finish routing within the limit (42,811, 78,402 and 48,988 arcs left); no bitstream was packed. The last finished layout of release 1.2 with the best figures is run 18, run J, commit e0b344f, seed 6 (the only one of ten seeds that left the strict legalisation): sdram 126.82 MHz (fail), eth 137.70, det 103.76, sensor 138.12 MHz (fail), ctrl 57.29, rx 175.04 MHz, hold met, crossings 22 of 22. Earlier best on the committed seed: run 17 seed 2 (06b83fa) sdram 121.32, eth 123.98 and sensor 148.02 MHz missed | sensor: with its flip-flops free the legaliser places some of the calibration's flops across the die (worst path from (20,80) to a flop at (74,9)), and with them held the strict legalisation does not end; sdram: far placement of the `sdram_b` write buffer (run 19) and of the self-test's start request (run 18); routing is slow, three of four seeds unfinished in 3.5 hours; see Known issues 1 and 3 |
| `make release` of release 1.2 from a clean checkout | ran as one command from a clean clone of commit dba11de with an empty build folder (run 19) and stopped after the seeds, as it must when the committed seed and one other do not meet every clock; its release suites did not run. The release suites ran on their own in a clean clone of commit 579f0e6 (the same design files, with the top-level bench's reset fixes): `7287 passed, 3 failed`. All 28 release cases ran in the three parts; `sensor_fallback` failed its two listed checks and `top_release2` reset_eth's missing record (known issue 24); coverage 98.0%, netlist smoke test 30 of 30, xcheck, FIFO proof, full-size and full-rate runs passed | the place and route above; reset_eth |
| Each corner-turn slice at 178 MHz out of context on seeds 1 to 3 | release 1.1: slice A 174.52, 175.90 and 172.62 MHz, slice B 174.46, 175.01 and 150.11 MHz (0 of 6). Commit 497f534, with the self-test: A 174.49, 165.59 and 175.78, B 161.63, 172.44 and 165.10 MHz (0 of 6) | the SDRAM controller's `entry_act_ready` and `queue_hit`, the self-test's `next_op` (see the first known issue) |

### Met at release 1.1 (commit dbc8624)

| Target | Result | Source |
|---|---|---|
| Bit-exact pulse calls against the floating model, at least 99.5% per SNR level | chains of eight on the slower chemistry's traces: 99.712% (low), 99.957% (mid), 100.000% (high). Chains of seven: 99.811%, 99.960% and 100.000%. Every miss listed | `doc/model_agreement.rst` |
| Whole image end to end against the model, on drifting clocks | CI cases baseline (sensor +371 ppm against the oscillator) and sensor_fault (sensor -373 ppm) at eight states: every record bit-exact (4,537 and 4,599 records) | `tb/top/run.py`, release run |
| Top-level release cases | all 17 cases pass in one run at eight states, 628 checks passed, 0 failed in 52 minutes. Every case that compares records is bit-exact, among them overrun (8,843 records), sensor_stop (5,703), bank_switch (7,306) and bank_eighth (7,249, banks that differ in the eighth state's transitions). Worst latency 406.1 frame periods (overrun) against 500 | `doc/top_tests.rst`, release run |
| Each domain reset alone in mid-traffic, no crossing port taking a transfer in reset, link and register bus up | reset_sensor, reset_sdram, reset_eth and reset_det compare their records against the model, and domain_resets compares every record against a frame map derived from the observed reset and release times (one map, frame 111 lost to the sensor reset, 1,238 records before it bit-exact). An assertion is bound to every crossing port | `doc/top_tests.rst`, `doc/specification.rst` (Frames lost to a domain reset), release run |
| Frame period changed in mid-run | relearn_raise (1.6 times) and relearn_drop (0.7 times) after a sensor reset: the new period is learned at frames 153 and 154 and every record is bit-exact at eight states (6,378 and 6,037 records). The corner-turn bench covers 1.6 and 0.7 with and without a reset and the ends of the stated range | `doc/cornerturn.rst` (Period changes), `doc/top_tests.rst` |
| Full link load | top-level link_load offers 20.59 pulses per well and second (stimulus rate setting 20), 5,058 records bit-exact. trace_parts sends 236 frames in two parts each and shows flag bits 0 and 1, 1,856 records bit-exact. Full-rate network run: 503.2 Mb/s of records and 3,072 trace frames in 6.144 s, link 545.1 Mb/s average and 722.3 Mb/s while decoding (budget 545.3 and 722.6), worst record latency 0.135 ms, every record offered received | `runs/net-full-rate.md`, release run |
| Detector rate, 131.1 M well-steps/s over two lanes | 2,063 cycles per group of 2,048 well-steps at eight states, 86.9 M per lane at 87.5 MHz | lane bench, `doc/lane.rst` |
| Each lane a third above 87.5 MHz out of context | eight states at 116.7 MHz: seed 1 120.92, seed 3 125.64 and seed 4 127.00 MHz with the static placer, seed 2 128.85 MHz with the heap placer (the static placer did not converge on seed 2) | `runs/lane-ooc.md`, run 15 |
| SDRAM efficiency, 70% in the busiest window; lanes fed at full pace | full-size corner turn at eight states: 88.6% and 89.0%, both lanes at 100% of their pace, no word dropped, no SDRAM violation. Full-size lane run: 2,063 cycles per group, every record and context word as the model | `runs/fullsize.md`, release run |
| Every port on its pin with its I/O standard | 151 ports, 159 balls, checked against the Trellis database | `scripts/check_pins.py` |
| sdram 133.33, eth 125, det 87.5, sensor 150, ctrl 50 MHz on the committed seed and one of three others, all four reported, no allow-fail option | every clock met on all four seeds. Seed 2 (committed): 143.00, 160.75, 107.33, 171.17 and 88.15 MHz. Least margin sdram 136.50 MHz on seed 1 | `runs/12-eight-states.md` |
| Hold on every clock | worst slack 0.339 to 0.408 ns on every clock of seeds 1 to 4, rebuilt from nextpnr's arrival times without clock skew (see known issues) | same, `doc/clocks.rst` |
| Every clock crossing synchronized and bounded in the routed delays | worst path of each of the 16 pairs below the faster period | `scripts/crossing_report.py` on seed 2 |
| Bitstream packs | `ecppack --compress` packed seed 2 into 1,612,633 bytes (not committed) | `runs/12-eight-states.md` |
| Placement follows the units | every cell is placed by its unit's instance path, and each region holds exactly its units' cells on every seed. A change inside the corner turn leaves every other unit's cells and counts unchanged. The strict-legalisation stop of earlier runs was a flip-flop paired with a LUT of another region | `runs/10-unit-floorplan.md`, `make regions` |
| Corner-turn protocol model-checked before its RTL | four message-model runs of 7 to 18 million states and a cycle model of one slice port, each under 140 s; 13 counterexamples reproduced | `make model`, `doc/cornerturn.rst` |
| Corner turn split, each slice's work per burst | corner-turn bench 79 passed, 0 failed, with the period cases; pixel split bench 12 passed, 0 failed, and its six planted faults each caught | `tb/cornerturn/run.sh`, `tb/cornerturn/split/`, release run |
| Planner a third above 50 MHz out of context | with period relearning (commit 8c5e098): 92.83, 87.60 and 90.22 MHz on seeds 1 to 3 | `runs/cornerturn-ooc.md` |
| eth domain a third above 125 MHz out of context | 177.8 to 181.9 MHz on seeds 1 to 3 | `runs/net-ooc.md`, commit bc2066f |
| Receiver learns its own deskew | eye scan per lane on TRAIN, every tap within 50 ps of its eye centre with one lane 40 ps from a bit boundary, training 178 us | `doc/sensor.rst`, `runs/sensor-deskew.md` |
| Recovery within ten frames of a good clock | sensor bench: 5.16 test frames after a good restore, 5.16 to 6.16 when a restored tap one bit period off is realigned on the first FS | `doc/sensor.rst` |
| Four-state run shows no unknown output after reset | 30 passed, 0 failed, SDRAM data buses Z until their controllers run | `runs/xcheck.md`, release run |
| RTL line coverage of at least 90% | 97.0% (4,709 of 4,855 lines) over every unit bench, the lane bench at eight states and the release set of the top-level bench | `runs/coverage.md`, release run |
| Smoke test on the synthesized netlist | 29 passed, 0 failed on the synthesized eight-state netlist, 627 records bit-exact: synthesis 296 s, bench build 682 s, run 618 s, each within its own limit | `tb/top/netlist.sh`, `runs/netlist-build.md`, release run |
| FIFO reset proof | four sby tasks (prove, gate, slice, cover) passed in 2,483 s | `formal/cdc/run.sh`, release run |
| Planted faults caught by CI | 5 of 5, one in the pin table | `tests/mutants.csv` |
| Every document parses without a docutils warning | 18 of 18 | `scripts/check_docs.py` |

## Known issues

1. Each slice with its SDRAM controller reaches 178 MHz out of context on
   two of six runs in release 1.0 and on none of six in release 1.1
   (`runs/cornerturn-ooc.md`). Three further attempts were timed and benched
   but are not in a release: a staged request intake in the controller
   (11b5af2), a frame number register in the slice with the pixel queue read
   through the block RAM's output register (2463e7c), and flags beside the
   write-back intake's counters (c369929). After each of them five of six
   runs met, and the miss moved to another run and path each time. They have
   not been tried with the unit floorplan. With the SDRAM self-test and its
   port multiplexer, slice A reaches 174.06 and 171.73 MHz and slice B
   171.79 and 175.56 MHz on seeds 1 and 2 (`runs/sdram-selftest-ooc.md`),
   with no worst path through the multiplexer or the test. At commit
   497f534 (early request valid and burst counts) slice A reaches 174.49,
   165.59 and 175.78 and slice B 161.63, 172.44 and 165.10 MHz on seeds 1
   to 3; the late groups are the controller's `entry_act_ready` and
   `queue_hit` and the self-test's `next_op` (runs/17).
2. nextpnr reports no hold slack. The figure is rebuilt from its arrival
   times, its clock-pin delays (0.0 ns on every global clock) and the
   Trellis hold times, so clock-tree skew and fast corners are not modelled
   (`doc/clocks.rst`, Hold).
3. Release 1.2 is not closed. The image fills 87% of the logic cells
   (72,689 of 83,640 TRELLIS_COMB after packing at commit 06b83fa; 47 more
   LUT4 and 36 more distributed RAMs at e0b344f), against 73% at release
   1.1. Runs 16 to 18 took the reset, register-port, settings,
   calibration-bus, histogram-match, lost-count and handshake paths off
   the worst path of their clocks. The calibration region decides the
   rest. With the calibration's logic and flip-flops held (run 18, run J),
   the static placer's strict legalisation ended on one of nine seeds,
   because the region also takes free cells of other clocks, which are
   legalised first, and nextpnr holds every flip-flop of a logic tile to
   one clock and one LSR net (66 groups of flip-flops by clock and LSR net,
   27 of them with 1 to 9 flops). Its one routed seed (seed 6) missed sdram
   by 5% on the SDRAM self-test's start request, routed from its flop at
   (24,39) through a LUT at (23,86) back to an engine at (22,47), and sensor by 8% inside a raw
   histogram spread from (61,65) to (9,86). With only the block RAMs and
   multipliers held (run K) every seed placed but none routed within
   9,000 s. With the LUTs held and the flip-flops free (run 19, the
   floorplan of `flow/floorplan.py` now) every seed placed, but 261 of the calibration's
   3,954 flip-flops were placed outside the region, 170 of them across the
   die, one routed seed reached sensor 80.43 and sdram 110.31 MHz, and the
   committed seed and two others did not finish routing in 12,600 s. A
   calibration floorplan that keeps its flip-flops beside its LUTs and
   block RAMs and still legalises, or fewer control sets in the
   calibration, is open.
4. The coverage record counts the bench models as well as the design files
   since the cause of the training failure under instrumentation was found:
   a model block written `always @(D)` that Verilator ran once at time 0,
   so its jitter window was dead until instrumentation woke it
   (`runs/coverage.md`). The pixel split's own bench is not part of the
   coverage run. The release 1.1 figure of 97.0% counted lane runs that had
   stopped at load, because the report took any closing line. It now counts a
   run only when its closing line has no failed check.
5. External interface budgets rest on assumed figures, marked in
   `doc/io_timing.rst`. nextpnr does not time paths to pins. The DELAYF tap
   step of 25 ps is assumed, and the RGMII receive budget leaves 0.3 ns on
   assumed FPGA setup and hold figures. The register that sets the PHY's
   receive clock delay depends on the PHY, which no document names. The check
   of the first FS after a restart relies on the sensor link sending FS on the
   sample lanes as well (`doc/interface.rst`). The top-level case
   restore_bit_off runs a restored tap that is one bit period off.
6. A lost start no longer changes the learned period, and a relearned period
   at its upper limit is run in the corner-turn bench (release suites
   `cornerturn_limit` and `cornerturn_limit_over`). The one-second record
   latency is promised for frame periods from 1.51 to 2.80 ms only
   (`doc/specification.rst`, Frame period). A period outside that range is
   still learned and called, and register 0x0003 shows it, but nothing in the
   record stream marks it. A true change to twice the period without a
   sensor reset is taken for lost starts.
7. reset_sdram, sensor_fault and sensor_stop still search their lost frames
   instead of deriving them. The rules that derive them read internal
   hierarchy (pixel queues, planner, the receiver's FS decode), so they cannot
   run on the netlist. reset_eth_fifo holds records in the record queues by
   forcing the packetizer's ready low, not by a real overload.
8. Resource use against the requirements' estimates (`runs/resources.md`,
   commit bc53a8a):
   the corner turn 8,391 LUT4 and 16 block RAMs (estimate 2,500 and 24), the
   two lanes 15,232 LUT4, 4,302 CCU2C and 34 block RAMs (estimate 23,000 LUTs
   and 20 RAMs), the network unit with the receive path and the services
   4,999 LUT4 and 996 CCU2C (estimate 4,000 LUTs; 1,787 and 276 at release
   1.1), the receiver with the link test 2,968 LUT4 (estimate 2,200). The
   SDRAM self-test, its port multiplexers and its registers (about 2,200
   LUT4) are counted with the top level, because they are not kept as a unit
   in synthesis. Most of the network's growth is its 32-bit counters and the
   reply header's load and shift. The estimates are not targets and the design
   is not cut to meet them. `make resources` counts each unit before the
   netlist is flattened, so a unit can show a few more flip-flops than the
   image.
9. Yosys 0.69 merges flip-flops with equal inputs when a `keep` attribute
   sits on the variable, or when several equal flops share one always block,
   but not when each sits alone in an always block that carries it.
   `reset_sync` and the release copies of each slice are written that way,
   and `scripts/check_copies.py` fails the synthesis stage when one of the
   per-device copies is merged. Equal copies in other units are not checked.
10. The lost-group case of the corner-turn bench bounds the abandon of the
    block by one frame period after its limit frame, which is the bench's
    own bound, and reads the descriptor register once per frame period.
11. The netlist smoke test synthesizes a netlist of its own at the bench's
    frame size, because the full-size netlist of `make synth` cannot be
    simulated for 40 frames. Its synthesis, build and run each stop at their
    own limit (1,500, 1,800 and 1,800 s). It has not been run on the slower
    machine on which release 1.0's test ran out of time
    (`runs/netlist-build.md`).
12. At seven states a context state field cannot exceed the state count, so
    `context_state` there only checks that states 28 and 31 are taken. The
    top-level runner always builds with the model's chain length, so its stop
    on a different length was shown only by running the bench by hand. A
    closure with a negative width gives no record and is counted nowhere, so
    a corrupted context shows only as a missing record.
13. The `sensor_fallback` suite fails. In the sensor bench's two fall-back
    cases the first frame is committed about 16 and 17 test frames of 16 µs
    after the first good clock, against ten, because the eye scan takes a
    fixed time of about 155 µs from TRAIN while the test frames are short.
    The full-size arithmetic (about 3.5 and 4.5 frames of 2 ms) is in the
    sensor chapter (Recovery) and is not run. `tests/known_failures.txt`
    excuses exactly these two checks of the suite, once each. Every other
    sensor case runs in the `sensor` suite, which passes. The link test has no time-out while it
    waits for the receiver to lock on TRAIN, and a sensor reset clears its
    word count and eye threshold.
14. Two top-level cases that the specification names are not built:
    repeated pauses at every block release that stand the lanes still for
    more than `96P - D`, and one maximal pause at the longest accepted frame
    period checked against `352P + 0.35 ms`. pause_max runs at the bench's
    short frames, where a maximal pause spans about 300 frame periods and
    behaves like the overrun case. No PHY model negotiates a link or loops
    through a plug, so the plug variant of the loopback test is not run.
15. The receive path's `RX_DROPS` is inexact while the eth side of its
    crossing is closed (one loss can count twice, many can count once), and
    no case makes the crossing refuse a word. The IDDRX1F and DELAYG models
    have no delay, so the bench's two skew corners show the nibble order and
    not the input timing.
16. The SDRAM self-test enforces neither of the two conditions for a clean
    run after it: the run must begin with a run start, and the test must
    start after the last block status of the previous run has arrived
    (`doc/sdram.rst`). A DQM stuck high looks like eight failing DQ of its
    byte, a line that follows another marks only the follower, and a bank
    line fault gives an error count that depends on the controller's
    schedule. At full size the bench ran the good devices, a stuck DQ and a
    bad cell; the other faults ran on the reduced array.
17. Read back with `duplicates --change --base fb7085d` after this landing,
    nothing mended: the unit bench and the top-level bench of the receive
    path each have an RGMII PHY model of their own (`tb/net/rgmii_phy.sv`,
    `tb/models/rgmii_phy.sv`), the self-test bench repeats its check blocks
    (`tb/sdramtest/sdram_test_tb.sv`, lines 953 to 1002) and its device slot
    repeats the self-test's port list, and `rtl/sdram/sdram_test.sv` writes
    two nearly equal blocks at lines 53 to 72.
18. Two findings of the review of the table reads are not fixed
    (`doc/design_review.rst`, Review of the table reads during lines): a
    calibration clear in the middle of a frame lets the tables count again
    at different times while the frame counter restarts at the next frame
    start, and a sensor reset clears the calibration registers and
    `HIST_PAGE` but not the tables. No bench runs a second table read in a
    late line of 384 columns.
19. The block status cut by an eth reset is dropped whole, and the
    specification does not say so. A trace frame resent after an eth reset
    goes out as part 0 although its samples start in the middle of the list,
    and samples that reach the packetizer before the resent frame number are
    dropped without a count. At `SPI_DIV` 1 the sensor must drive MISO within
    about 20 ns of the falling SCK edge, which the I/O budget does not
    derive. After a slice drops its sent list on a write-back that matches
    nothing (a recovery path that a working lane does not reach), the lane
    still sends the records of the groups marked lost, and `METRIC_CLAMPS`
    can count clamps of a cut group's frames before the cut.
20. reset_sdram_group bounds the
    final run start by 200 us and the first-gap cases bound each deadline
    by 8 cycles; both are the benches' own figures. In an earlier trial of
    reset_eth_trace an eth reset on a frame on the wire gave one RGMII error
    symbol. The top-level bench does not connect the SDRAM model's bus
    release check, because it also runs on the netlist. A known-failure
    entry does not fix the pass count of its suite.
21. Where nextpnr puts a multiplier in a DSP block with a multiplier of
    another clock, it times the multiplier by the clock on `CLK0` although
    the multiplier's registers select another line. Its own figure for the
    det clock then leaves out the paths into and out of such a lane
    multiplier, and its sensor figure could include paths between two of
    them. The report lists only the worst path of each clock pair, so
    `scripts/crossing_report.py --netlist` bounds the worst of each such
    pair by the det period, which covers the others of the pair because
    no real det-sensor crossing exists; a sensor figure limited by such a
    path is not told apart. Keeping the conditioning's multipliers out of
    the lanes' DSP blocks has not been tried.
22. The pixel split's own bench is not in the coverage run. The release
    suites at 579f0e6 reached 98.0% (6,313 of 6,439 lines, 59 passed, 0
    failed).
23. The early flags of run 17 (`ptr_apart`, `issue_ok`, the calibration's
    early compare halves) and of run 18 (the SDRAM controller's
    `cmd_ready` and `wr_ready` flops and its write-buffer read registers)
    are checked against the expressions they stand
    for in simulation only, in the benches that reach them; no formal
    proof covers them. The synchronous reset change was run through the
    netlist smoke test at the bench's frame size; the four-state run
    (`tb/top/xcheck.sh`) simulates the design before technology mapping,
    so it does not see the change.
24. The top-level case reset_eth fails one check since commit 5bfb979
    (reset release copies per destination): one record written after the
    eth close does not arrive (the one failed check of `top_release2`,
    338 passed, in the release suites at commit 579f0e6). It passes at
    25685f9. The cause is not found.
25. The top-level case reset_sensor resets the sensor domain once since its
    read reaches the first cycle, so it no longer meets the window between
    the rise of `rx_trained` and the copy of the learned alignment; the
    sensor bench's domain reset cases cover that window. Every bench holds
    the domain reset past the copy's edge, as the reset sequencer does, so
    the count of eight edges in `sensor_ctrl` is not exercised: a copy
    refused only while the reset is low at its own edge passes every check.
