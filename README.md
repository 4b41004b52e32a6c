# Pulse-caller image

This repository holds the production image of the pulse-calling board of a
zero-mode-waveguide sequencer. The image runs on an LFE5U-85F-8BG381. It takes
196,608 wells at 500 frames/s from the sensor tile over LVDS, conditions each
frame to two 8-bit channels, corner-turns the frames through two x32 SDR
SDRAMs, decodes every well with a 36-state Viterbi detector in two lanes, and
sends 16-byte pulse records over gigabit RGMII. A board microcontroller
configures it over SPI.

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
| `make pnr SEED=n` | places and routes the whole design at full size with one seed within 90 minutes, checks that each placement region holds exactly its units' cells, writes `placement.png` |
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

`build/` is a work folder. A stage reruns when the content of its inputs
changes, not their dates, so you can point `build/` at a cache.
`make BUILD=dir` moves synthesis and place and route to another folder,
while the tests keep `build/`. `make release` stops after the seeds when the
committed seed and one other do not meet every clock.

## Status

Release 1.1 is commit dbc8624. `make release` ran from a clean clone of it
with an empty build folder (`runs/12-eight-states.md`, run B): four seeds of
the full image, the bitstream and the release tests, which ended
`6019 passed, 0 failed`. Each figure below names the run or commit that made it. Later
commits of main change only documents and run records. Release 1.0
(commit 9ddb44b, seven duration states per dye) is recorded in
`runs/09-release.md`. Firmware written for release 1.0 must not be used
unchanged with release 1.1, because the `t_start` registers of dyes 1 to 3
moved. It tells the two apart by `VERSION` and `CHAIN_LEN`
(`doc/control.rst`, Firmware and register map versions). The CI set
(`.ci/run` in a fresh clone with an empty HOME) passed at commit dbc8624
with `5206 passed, 0 failed` in 11 minutes.

### Met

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

### Open

| Target | Best figure | What limits it |
|---|---|---|
| Each corner-turn slice at 178 MHz out of context on seeds 1 to 3 | release 1.1: slice A 174.52, 175.90 and 172.62 MHz, slice B 174.46, 175.01 and 150.11 MHz (0 of 6). Release 1.0 met on 2 of 6, and unreleased commits 2463e7c, c369929 and 0b01972 on 5 of 6 | the SDRAM controller's request insertion, the number queue's read port and block RAM clock-to-out (see the first known issue) |

## Known issues

1. Each slice with its SDRAM controller reaches 178 MHz out of context on
   two of six runs in release 1.0 (`runs/cornerturn-ooc.md`, Slices of
   release 1.0). Three further attempts were timed and benched but are not in
   a release: a staged request intake in the controller (11b5af2), a frame
   number register in the slice with the pixel queue read through the block
   RAM's output register (2463e7c), and flags beside the write-back intake's
   counters (c369929). After each of them five of six runs meet, and the miss
   moves to another run and path each time. They were left out of release 1.0
   because the full image with them missed the eth clock on the committed
   seed, and they have not been tried with the unit floorplan. The slices of
   release 1.1 meet on none of six runs (`runs/cornerturn-ooc.md`, Slices of
   release 1.1), on paths of the same families.
2. nextpnr reports no hold slack. The figure is rebuilt from its arrival
   times, its clock-pin delays (0.0 ns on every global clock) and the
   Trellis hold times, so clock-tree skew and fast corners are not modelled
   (`doc/clocks.rst`, Hold).
3. The sdram clock has 2.4% to spare on seed 1 of release 1.1. Its worst
   path is slice A's release reset, whose flop the placer puts in the middle
   of the die, on its way to SDRAM A and lane 0's context FIFO. The corner
   turn has no region, so nothing holds that reset root near what it serves
   (`runs/12-eight-states.md`).
4. With coverage enabled in the bench models as well, sensor training fails
   in the top-level bench. Coverage is therefore measured on the design
   files only. The pixel split's own bench is not part of the coverage run.
5. External interface budgets rest on assumed figures, marked in
   `doc/io_timing.rst`. nextpnr does not time paths to pins. The DELAYF tap
   step of 25 ps is assumed. The check of the first FS after a restart finds
   a restored tap that is off by exactly one bit period only because the
   sensor link is assumed to send FS on the sample lanes as well
   (`doc/interface.rst`). The sensor bench checks it. The top-level bench's
   sensor model sends FS on every lane but has no case with a restored tap
   off by one bit, and the fall-back to a new eye scan after a failed
   realignment has not been run.
6. The corner turn learns a changed frame period from two agreeing start
   intervals. Two intervals in a row of the same whole multiple of the
   period, as when every other start is lost twice, are taken for a new
   period until two normal intervals follow. At full size a period below
   1.50 ms, such as 0.7 times the nominal 2 ms, is learned but outruns the
   lanes, so blocks are abandoned as overruns (`doc/specification.rst`,
   Frame period). The upper limit of a relearned period (2^24 cycles) is
   not run.
7. The frame maps of the domain-reset cases rest on guard bands that are the
   bench's own bounds (`doc/top_tests.rst`), and reset_sensor and
   sensor_reset still search their lost frames instead of deriving them. No
   top-level case loses records held inside a record FIFO at an eth reset,
   and trace flag bit 0 is raised by holding the trace path's ready low, not
   by an overloaded link.
8. Resource use against the requirements' estimates (`runs/resources.md`,
   commit dbc8624): the corner turn 8,143 LUT4 and 16 block RAMs (estimate
   2,500 and 24), the two lanes 15,189 LUT4, 4,316 CCU2C and 34 block RAMs
   (estimate 23,000 LUTs and 20 RAMs). Against release 1.0's kept-unit
   netlist the eight-state lanes grew by 5.3% in LUT4, 10.6% in CCU2C and
   7.6% in flip-flops (`runs/12-eight-states.md`, Resources). The estimates
   are not targets and the design is not cut to meet them. `make resources`
   counts each unit before the netlist is flattened, so a unit can show a few
   more flip-flops than the image.
9. Yosys 0.69 merges flip-flops with equal inputs when a `keep` attribute
   sits on the variable, but not when it sits on the always block.
   `reset_sync` has it on the always block, so the release chains of the
   two slices stay apart. `scripts/check_copies.py` fails the synthesis
   stage when one of the per-device copies is merged. Equal copies in other
   units are not checked.
10. When the pixel split empties its stage at a close, a frame start lost
    there leaves the split's column count of the previous frame. Sample
    words that follow without a start are routed by that count, and the
    slices drop them as words outside a frame. The split's bench does not
    check bits 31:10 of start words or the payload of end and abort words.
11. The lost-group case of the corner-turn bench bounds the abandon of the
    block by one frame period after its limit frame, which is the bench's
    own bound, and reads the descriptor register once per frame period.
12. The netlist smoke test synthesizes a netlist of its own at the bench's
    frame size, because the full-size netlist of `make synth` cannot be
    simulated for 40 frames. It keeps that netlist and its built bench while
    their inputs do not change, and its synthesis, build and run each stop
    at their own limit (1,500, 1,800 and 1,800 s). In the release run it took
    296, 682 and 618 s beside the other suites. It has not been run on the
    slower machine on which release 1.0's test ran out of time
    (`runs/netlist-build.md`).
13. The lane bench finds a record's block from its width, so records of
    width 4,095 are left out of its block-order check. A context whose pulse
    start lies after the closing frame (a negative width) gives no record in
    the model and is neither specified nor tested. At seven states a context
    state field cannot exceed the state count, so `context_state` there only
    checks that states 28 and 31 are taken. The top-level runner always
    builds with the model's chain length, so its stop on a different length
    was shown only by running the bench by hand.
14. The `sensor_fallback` suite fails. In the sensor bench's two fall-back
    cases the first frame is committed about 16 and 17 test frames of 16 µs
    after the first good clock, against ten, because the eye scan takes a
    fixed time of about 155 µs from TRAIN while the test frames are short.
    The full-size arithmetic is in the Sensor receive path chapter (Recovery
    budget). Every other sensor case runs in the `sensor` suite, which must
    pass.
