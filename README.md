# Pulse-caller image

This repository holds the production image of the pulse-calling board of a
zero-mode-waveguide sequencer. The image runs on an LFE5U-85F-8BG381. It takes
196,608 wells at 500 frames/s from the sensor tile over LVDS, conditions each
frame to two 8-bit channels, corner-turns the frames through two x32 SDR
SDRAMs, decodes every well with a 32-state Viterbi detector in two lanes, and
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

`runs/` keeps a short record of each run that decided something, with the
tools' figures.

## Building and testing

You need the tools of the machine image (Yosys with `read_slang`,
nextpnr-ecp5, ecppack, Verilator 5, Icarus Verilog) and Python 3 with numpy,
pytest and docutils. `.ci/run` installs the Debian packages it needs and then
runs the test command.

| Command | What it does |
|---|---|
| `make test` | the CI set: lint, every unit testbench, the short top-level cases on drifting clocks, the models and their agreement, pin and clock checks, the hold check's own case, the docutils check of `doc/`, planted faults, synthesis of the whole design and nextpnr's packer |
| `make synth` | synthesizes the whole design into `build/synth/top.json` |
| `make resources` | counts LUT4, flip-flops, block RAMs and multipliers per unit into `runs/resources.md` |
| `make pnr SEED=n` | places and routes the whole design at full size with one seed, writes `placement.png` |
| `make seeds` | seeds 1 to 4 side by side, with the timing, hold and crossing reports |
| `make release` | the seeds, the bitstream and the release tests (long top-level cases, full-size and full-rate runs, netlist smoke test, four-state run, FIFO proof, control timing) |
| `make model` | the Murphi models of the corner-turn protocol (needs the `rumur` package, outside CI) |

`build/` is a work folder. A stage reruns when the content of its inputs
changes, not their dates, so you can point `build/` at a cache.

## Status

Each figure names the run or commit that made it. The CI set (`.ci/run` in a
fresh clone with an empty HOME) passed at commit 31403b6 with
`4425 passed, 0 failed` in 11 minutes. The full-image figures are from
`runs/08-split-corner-turn.md` (commit cb752a0, whose design files differ
from the current ones in one comment only).

### Met

| Target | Result | Source |
|---|---|---|
| Bit-exact pulse calls against the floating model, at least 99.5% per SNR level | 99.811% (low), 99.960% (mid), 100.000% (high), every miss listed | `doc/model_agreement.rst` |
| Whole image end to end against the model, on drifting clocks | CI cases baseline (sensor +371 ppm against the oscillator) and sensor_fault (sensor -373 ppm): every record bit-exact (4,804 and 4,872 records), worst latency 148.6 frame periods against 500 | `tb/top/run.py`, CI at 31403b6 |
| Each domain reset alone in mid-traffic, no crossing port taking a transfer in reset, link and register bus up | reset_sensor 43/0, reset_sdram 43/0 (frame numbers continue, every record bit-exact), reset_det 41/0, reset_eth 39/0, with an assertion bound to every crossing port | `doc/top_tests.rst`, commits e5dc770 and 7ab4f9e |
| Top-level release cases | all 13 pass on one build of commit 1159aaf, among them overrun 35/0, sensor_stop 33/0 and domain_resets 36/0; the held-reset checks of the error bit and of an access in the first cycle after a release were each seen to fail on a planted fault | `doc/top_tests.rst` |
| Parameter bank switches in mid-run, at and away from a block boundary | bank_switch 39/0, 7,778 records bit-exact | same |
| Full link load | top-level link_load 34/0; full-rate network run of 6.144 s: 503.2 Mb/s of records and 1,024 traced wells, link 545.1 Mb/s average and 722.3 Mb/s while decoding (budget 545.3 and 722.6), worst record latency 0.135 ms, no record lost | `runs/net-full-rate.md`, commit 01f2400 |
| Detector rate, 131.1 M well-steps/s over two lanes | 2,063 cycles per group of 2,048 well-steps, 86.9 M per lane at 87.5 MHz | lane bench, `doc/lane.rst` |
| SDRAM efficiency, 70% in the busiest window; lanes fed at full pace | full-size corner turn on the split engine: 88.7% and 89.1%, both lanes at 100% of their pace, no word dropped, no SDRAM violation | `runs/fullsize.md`, commit e5dc770 |
| Every port on its pin with its I/O standard | 151 ports, 159 balls, checked against the Trellis database | `scripts/check_pins.py` |
| sdram 133.33, eth 125, det 87.5, sensor 150, ctrl 50 MHz on the committed seed | seed 2: 135.91, 139.37, 96.67, 152.74 and 86.51 MHz | `runs/08-split-corner-turn.md`, commit cb752a0 |
| Hold on every clock | worst slack 0.327 to 0.408 ns on every clock of seeds 1 to 4, rebuilt from nextpnr's arrival times without clock skew (see known issues) | same, `doc/clocks.rst` |
| Every clock crossing synchronized and bounded in the routed delays | worst path of each of the 16 pairs below the faster period | `scripts/crossing_report.py` on seed 2 |
| Bitstream packs | `ecppack --compress` packed seed 2 into 1,564,549 bytes (not committed) | `runs/08-split-corner-turn.md` |
| Corner-turn protocol model-checked before its RTL | four message-model runs of 7 to 18 million states and a cycle model of one slice port, each under 140 s; 13 counterexamples reproduced | `make model`, `doc/cornerturn.rst` |
| Corner turn split, each slice's work per burst | corner-turn bench 70 passed, 0 failed, with every earlier case, the review and model cases | `tb/cornerturn/run.sh`, CI at 31403b6 |
| Planner a third above 50 MHz out of context | 82.2 to 87.7 MHz on seeds 1 to 3 | `runs/cornerturn-ooc.md` |
| eth domain a third above 125 MHz out of context | 177.8 to 181.9 MHz on seeds 1 to 3 | `runs/net-ooc.md`, commit bc2066f |
| Receiver learns its own deskew | eye scan per lane on TRAIN, every tap within 50 ps of its eye centre with one lane 40 ps from a bit boundary, training 178 us | `doc/sensor.rst`, `runs/sensor-deskew.md` |
| Recovery within ten frames of a good clock | 5.15 test frames in the sensor bench, no scan on a restart; 2.4 frames derived at full size | `doc/sensor.rst` |
| Four-state run shows no unknown output after reset | 30 passed, 0 failed, SDRAM data buses Z until their controllers run | `runs/xcheck.md`, commit 31403b6 |
| RTL line coverage of at least 90% | 96.7% (4,540 of 4,695 lines) over every unit bench and the short top-level set | `runs/coverage.md`, commit 31403b6 |
| Planted faults caught by CI | 5 of 5, one in the pin table | `tests/mutants.csv` |
| Every document parses without a docutils warning | 18 of 18 | `scripts/check_docs.py` |

### Open

| Target | Best figure | What limits it |
|---|---|---|
| Every clock met on the committed seed and on one of three others | seed 2 meets every clock; seed 1 misses sdram (122.96 MHz), seed 4 misses sensor (143.88 MHz), seed 3 misses sdram (132.31) and sensor (148.30) | one path each, see known issue 1 |
| Each corner-turn slice at 178 MHz out of context on seeds 1 to 3 | 169.2 to 183.0 MHz; 4 of 6 runs met | paths inside the SDRAM controller (`head_cas_ready`, `queue_hit`), six LUT levels |
| Smoke test on the synthesized netlist | 26 passed, 0 failed at commit 20a92c5 | not rerun on the split engine |
| Release 1.0 | not made | `make release` from a clean checkout has not been run on this design |

## Known issues

1. Only the committed seed meets every clock, so the requirement of the
   committed seed and one of three others is open. Seeds 1 and 3 miss sdram
   (122.96 and 132.31 MHz): each slice's kept copy of `lanes_reset` sits
   where its input comes from and drives the lane output's fetch and a ring
   counter carry chain directly (8.13 ns on seed 1, 6.30 ns of it routing).
   Seeds 3 and 4 miss sensor (148.30 and 143.88 MHz), from the pixel queues'
   write-side flags into conditioning and on the trace unit's register write
   path. A second local stage for `lanes_reset`, a registered bus request in
   trace capture as in calibration, and a registered ready into conditioning
   are the next fixes (`runs/08-split-corner-turn.md`).
2. Each corner-turn slice with its SDRAM controller reaches 169.2 to 183.0
   MHz out of context against 178 MHz (4 of 6 runs met). The misses are
   inside `sdram_ctrl` (request insertion, six LUT levels).
3. `domain_resets` compares no records. Five frame maps fit its status
   counts, and which one is right is not decided. The netlist smoke test has
   not been run on the changed top-level bench.
4. The netlist smoke test (26/0 at 20a92c5) was last run before the
   corner-turn split, and coverage on the split design was measured with the
   short top-level set only.
   `make release` has not been run from a clean checkout on this design, so
   release 1.0 has not been made.
5. nextpnr reports no hold slack. The figure is rebuilt from its arrival
   times, its clock-pin delays (0.0 ns on every global clock) and the
   Trellis hold times, so clock-tree skew and fast corners are not modelled
   (`doc/clocks.rst`, Hold).
6. A corner-turn group that is lost in a det reset keeps its block from
   being freed, as the specification asks, but no bench case fails when that
   rule is taken out (`lane-reset` and `event-burst` pass without it).
7. The link_load case runs at 19.84 pulses per well per second, not 20,
   because the stimulus generator has no rate setting. The full-rate
   network run offers exactly 20. Trace flag bits 0 and 1 are not seen at
   the top level, and trace datagrams of more than one part only in the
   full-rate run.
8. With coverage enabled in the bench models as well, sensor training fails
   in the top-level bench. Coverage is therefore measured on the design
   files only.
9. External interface budgets rest on assumed figures, marked in
   `doc/io_timing.rst`. nextpnr does not time paths to pins. The DELAYF tap
   step of 25 ps is assumed, and a restored tap that is off by exactly one
   bit period is not detected by the receiver.
10. A frame period that grows past 1.5 times the learned one in mid-run is
    never learned until the next run start, because every frame is declared
    missing before it commits.
11. Resource use against the requirements' estimates (`runs/resources.md`,
    commit cb752a0): the corner turn 8,222 LUT4 and 16 block RAMs (estimate
    2,500 and 24), the lanes 14,637 LUT4 and 34 block RAMs (estimate 23,000
    and 20). The estimates are not targets and the design is not cut to meet
    them.
12. The longer duration chains of the slower chemistry are provided for in
    the package and the survivor word but have not been built or closed.
13. The simulation model of MULT18X18D is kept twice, by the unit benches
    (`tb/models/`) and by the netlist bench (`tb/top/`).
14. `make BUILD=dir` moves every stage but synthesis, whose script writes to
    `build/synth`.
