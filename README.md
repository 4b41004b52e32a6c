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
| `make synth` | synthesizes the whole design into `build/synth/top.json` and checks that the per-device reset copies were not merged |
| `make resources` | counts LUT4, flip-flops, block RAMs and multipliers per unit into `runs/resources.md` |
| `make pnr SEED=n` | places and routes the whole design at full size with one seed, writes `placement.png` |
| `make seeds` | seeds 1 to 4 side by side, with the timing, hold and crossing reports |
| `make release` | the seeds, the bitstream and the release tests (long top-level cases, full-size and full-rate runs, netlist smoke test, four-state run, FIFO proof, control timing) |
| `make model` | the Murphi models of the corner-turn protocol (needs the `rumur` package, outside CI) |

`build/` is a work folder. A stage reruns when the content of its inputs
changes, not their dates, so you can point `build/` at a cache.
`make BUILD=dir` moves synthesis and place and route to another folder,
while the tests keep `build/`. `make release` stops after the seeds when the
committed seed and one other do not meet every clock.

## Status

Release 1.0 is commit 9ddb44b. `make release` ran from a clean clone of it
with an empty build folder (`runs/09-release.md`): four seeds of the full
image, the bitstream and the release tests. Each figure below names the run
or commit that made it. The design files of main are those of 9ddb44b. The
CI set (`.ci/run` in a fresh clone with an empty HOME) passed at commit
46434bd with `4438 passed, 0 failed` in 10 minutes.

### Met

| Target | Result | Source |
|---|---|---|
| Bit-exact pulse calls against the floating model, at least 99.5% per SNR level | 99.811% (low), 99.960% (mid), 100.000% (high), every miss listed | `doc/model_agreement.rst` |
| Whole image end to end against the model, on drifting clocks | CI cases baseline (sensor +371 ppm against the oscillator) and sensor_fault (sensor -373 ppm): every record bit-exact (4,804 and 4,872 records), worst latency 148.6 frame periods against 500 | `tb/top/run.py`, release run of 9ddb44b |
| Each domain reset alone in mid-traffic, no crossing port taking a transfer in reset, link and register bus up | reset_sensor (4,923 records), reset_sdram (1,353 and 3,931 records before and after, frame numbers continue) and reset_eth (4,858 records) bit-exact; reset_det decodes 17 groups as usual and 7 restarted after the reset, as the specification asks; an assertion is bound to every crossing port. The held-reset checks were each seen to fail on a planted fault (commits e5dc770 and 7ab4f9e) | `doc/top_tests.rst`, release run of 9ddb44b |
| Top-level release cases | all 13 cases pass in one run, 451 checks passed, 0 failed. Every case that compares records is bit-exact, among them overrun (9,346 records), sensor_stop (6,046) and bank_switch (7,778, three bank switches at and away from a block boundary) | same |
| Full link load | top-level link_load 4,877 records bit-exact with the whole frame traced; full-rate network run of 6.144 s: 503.2 Mb/s of records and 3,072 trace frames, link 545.1 Mb/s average and 722.3 Mb/s while decoding (budget 545.3 and 722.6), worst record latency 0.135 ms, every record offered received | `runs/net-full-rate.md`, release run of 9ddb44b |
| Detector rate, 131.1 M well-steps/s over two lanes | 2,063 cycles per group of 2,048 well-steps, 86.9 M per lane at 87.5 MHz | lane bench, `doc/lane.rst` |
| SDRAM efficiency, 70% in the busiest window; lanes fed at full pace | full-size corner turn of release 1.0: 88.6% and 89.0%, both lanes at 100% of their pace, no word dropped, no SDRAM violation | `runs/fullsize.md`, release run of 9ddb44b |
| Every port on its pin with its I/O standard | 151 ports, 159 balls, checked against the Trellis database | `scripts/check_pins.py` |
| sdram 133.33, eth 125, det 87.5, sensor 150, ctrl 50 MHz on the committed seed and one of three others, all four reported, no allow-fail option | seed 2 (committed): 142.29, 129.28, 92.95, 158.65 and 79.29 MHz. Seed 3: 137.44, 143.93, 97.15, 155.11 and 81.96 MHz. Seeds 1 and 4 miss eth only (122.82 and 119.67 MHz) | `runs/09-release.md` |
| Hold on every clock | worst slack 0.327 to 0.408 ns on every clock of seeds 1 to 4, rebuilt from nextpnr's arrival times without clock skew (see known issues) | same, `doc/clocks.rst` |
| Every clock crossing synchronized and bounded in the routed delays | worst path of each of the 16 pairs below the faster period | `scripts/crossing_report.py` on seed 2 |
| Bitstream packs | `ecppack --compress` packed seed 2 into 1,564,605 bytes (not committed) | `runs/09-release.md` |
| Corner-turn protocol model-checked before its RTL | four message-model runs of 7 to 18 million states and a cycle model of one slice port, each under 140 s; 13 counterexamples reproduced | `make model`, `doc/cornerturn.rst` |
| Corner turn split, each slice's work per burst | corner-turn bench 71 passed, 0 failed, with every earlier case, the review and model cases and the lost-group case `lost-hold`; pixel split bench 12 passed, 0 failed, and its six planted faults each caught | `tb/cornerturn/run.sh`, `tb/cornerturn/split/`, release run of 9ddb44b |
| Planner a third above 50 MHz out of context | 86.57, 82.20 and 87.68 MHz on seeds 1 to 3 | `runs/cornerturn-ooc.md` |
| eth domain a third above 125 MHz out of context | 177.8 to 181.9 MHz on seeds 1 to 3 | `runs/net-ooc.md`, commit bc2066f |
| Receiver learns its own deskew | eye scan per lane on TRAIN, every tap within 50 ps of its eye centre with one lane 40 ps from a bit boundary, training 178 us | `doc/sensor.rst`, `runs/sensor-deskew.md` |
| Recovery within ten frames of a good clock | 5.15 test frames in the sensor bench, no scan on a restart; 2.4 frames derived at full size | `doc/sensor.rst` |
| Four-state run shows no unknown output after reset | 30 passed, 0 failed, SDRAM data buses Z until their controllers run | `runs/xcheck.md`, release run of 9ddb44b |
| RTL line coverage of at least 90% | 96.9% (4,578 of 4,723 lines) over every unit bench and the release set of the top-level bench | `runs/coverage.md`, release run of 9ddb44b |
| Smoke test on the synthesized netlist | 27 passed, 0 failed on the synthesized netlist of release 1.0 (66 minutes) | `tb/top/netlist.sh`, release run of 9ddb44b |
| FIFO reset proof | four sby tasks (prove, gate, slice, cover) passed in 777 s | `formal/cdc/run.sh`, release run of 9ddb44b |
| Planted faults caught by CI | 5 of 5, one in the pin table | `tests/mutants.csv` |
| Every document parses without a docutils warning | 18 of 18 | `scripts/check_docs.py` |

### Open

| Target | Best figure | What limits it |
|---|---|---|
| Each corner-turn slice at 178 MHz out of context on seeds 1 to 3 | release 1.0: slice A 176.15, 177.65 and 181.46 MHz, slice B 170.53, 169.00 and 181.82 MHz (2 of 6). Five of six on unreleased commits 2463e7c, c369929 and 0b01972 | the SDRAM controller's request insertion, the number queue's read port and block RAM clock-to-out (see the first known issue) |

## Known issues

1. Each slice with its SDRAM controller reaches 178 MHz out of context on
   two of six runs in release 1.0 (`runs/cornerturn-ooc.md`, Slices of
   release 1.0). Three further attempts were timed and benched but are not in
   the release: a staged request intake in the controller (11b5af2), a frame
   number register in the slice with the pixel queue read through the block
   RAM's output register (2463e7c), and flags beside the write-back intake's
   counters (c369929). After each of them five of six runs meet, and the miss moves to
   another run and path each time (slice B seed 3 at 160.88 MHz on the
   command handshake between slice and controller). They were left out
   because the full image with them missed the eth clock on the committed
   seed (`runs/09-release.md`, Candidates after 4a2930d).
2. Seeds 1 and 4 miss the eth clock (122.82 and 119.67 MHz) in the read
   side of the trace and record FIFOs, whose `READ_REG` stage makes the
   FIFO core's pop travel to the reader and back in one cycle. A change that
   counts the issue a cycle late (c1350ec) passed every bench, but its full
   image never left nextpnr's strict legalisation. The heap placer named a
   carry chain's feed-in cell that lay outside the chain's region, but
   giving it the region (c0e71f3) did not end the hang, so the cause is not
   found.
3. `domain_resets` compares no records. Five frame maps fit its status
   counts, and which one is right is not decided.
4. nextpnr reports no hold slack. The figure is rebuilt from its arrival
   times, its clock-pin delays (0.0 ns on every global clock) and the
   Trellis hold times, so clock-tree skew and fast corners are not modelled
   (`doc/clocks.rst`, Hold).
5. The link_load case runs at 19.84 pulses per well per second, not 20,
   because the stimulus generator has no rate setting. The full-rate
   network run offers exactly 20. Trace flag bits 0 and 1 are not seen at
   the top level, and trace datagrams of more than one part only in the
   full-rate run.
6. With coverage enabled in the bench models as well, sensor training fails
   in the top-level bench. Coverage is therefore measured on the design
   files only. The pixel split's own bench is not part of the coverage run.
7. External interface budgets rest on assumed figures, marked in
   `doc/io_timing.rst`. nextpnr does not time paths to pins. The DELAYF tap
   step of 25 ps is assumed, and a restored tap that is off by exactly one
   bit period is not detected by the receiver.
8. A frame period that grows past 1.5 times the learned one in mid-run is
   never learned until the next run start, because every frame is declared
   missing before it commits.
9. Resource use against the requirements' estimates (`runs/resources.md`, commit c2042a3, whose design files are those of release 1.0): the
   corner turn 8,266 LUT4 and 16 block RAMs (estimate 2,500 and 24), the lanes 14,643 LUT4 and 34 block RAMs (estimate 23,000 and 20). The estimates are not targets
   and the design is not cut to meet them.
10. The eight-state duration chains of the slower chemistry are built but
    not released. Each lane meets 116.7 MHz out of context on seeds 1, 3 and
    4 (120.92, 125.64 and 127.00 MHz at commit 7abe9d4) and keeps 2,063
    cycles per group. On seed 2 the static placer did not converge. Release
    1.1 moves `t_start` of dyes 1 to 3 in the register map, so release 1.0
    firmware must not be used with it (`doc/control.rst`, Firmware and
    register map versions). The full image at eight states missed det, sdram, sensor and
    eth on seeds 2 and 3 (`runs/10-eight-states.md`).
11. The simulation model of MULT18X18D is kept twice, by the unit benches
    (`tb/models/`) and by the netlist bench (`tb/top/`).
12. A `keep` attribute does not stop Yosys 0.69 from merging flip-flops with
    equal inputs. The per-device reset copies stay apart because each slice
    has its own reset, or, for the lane output's copy, no reset, and
    `scripts/check_copies.py` fails the synthesis stage when one is merged.
    Equal copies in other units are not checked.
13. When the pixel split empties its stage at a close, a frame start lost
    there leaves the split's column count of the previous frame. Sample
    words that follow without a start are routed by that count, and the
    slices drop them as words outside a frame. The split's bench does not
    check bits 31:10 of start words or the payload of end and abort words.
14. The lost-group case of the corner-turn bench bounds the abandon of the
    block by one frame period after its limit frame, which is the bench's
    own bound, and reads the descriptor register once per frame period.
15. Every change of the corner turn moves the placement of every unit,
    because Yosys names many LUTs after signals of other units and the
    floorplan's name patterns then match different cells. A full image can
    pass or fail on clocks far from the change.
