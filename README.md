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
| `doc/floorplan.rst` | placement regions and the placement of the last run |
| `doc/sensor.rst`, `doc/sdram.rst`, `doc/cornerturn.rst`, `doc/lane.rst`, `doc/network.rst`, `doc/control.rst` | the units, with their register maps |
| `doc/models.rst`, `doc/model_agreement.rst` | the floating-point and bit-exact models and their agreement |
| `doc/lane_tests.rst`, `doc/top_tests.rst` | what the lane and top-level testbenches check |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |

`runs/` keeps a short record of each run that decided something, with the
tools' figures.

## Building and testing

You need the tools of the machine image (Yosys with `read_slang`,
nextpnr-ecp5, ecppack, Verilator 5, Icarus Verilog) and Python 3 with numpy
and pytest. `.ci/run` installs the Debian packages it needs and then runs the
test command.

| Command | What it does |
|---|---|
| `make test` | the CI set: lint, every unit testbench, the short top-level cases, the models and their agreement, pin and clock checks, planted faults, synthesis of the whole design and nextpnr's packer |
| `make synth` | synthesizes the whole design into `build/synth/top.json` |
| `make pnr SEED=n` | places and routes the whole design at full size with one seed, writes `placement.png` |
| `make seeds` | seeds 1 to 4 side by side, with the timing and crossing reports |
| `make release` | the seeds, the bitstream and the release tests (long top-level cases, netlist smoke test, four-state run, FIFO proof, control timing) |
| `make model` | the Murphi models of the ring protocol (needs the `rumur` package, outside CI) |

`build/` is a work folder. A stage reruns when the content of its inputs
changes, not their dates, so you can point `build/` at a cache.

## Status

Each figure names the run or commit that made it. The CI set (`.ci/run` in a
fresh clone with an empty HOME) passed at commit 4a03d31 with
`3341 passed, 0 failed` in 10 minutes.

### Met

| Target | Result | Source |
|---|---|---|
| Bit-exact pulse calls against the floating model, at least 99.5% per SNR level | 99.811% (low), 99.960% (mid), 100.000% (high), every miss listed | `doc/model_agreement.rst` |
| Whole image end to end against the model | baseline and sensor-fault cases: every record bit-exact (4,804 and 4,872 records), worst latency 148.6 frame periods against 500 | `tb/top/run.py`, commit 20a92c5 |
| Detector rate, 131.1 M well-steps/s over two lanes | 2,063 cycles per group of 2,048 well-steps, 86.9 M per lane at 87.5 MHz | lane bench, `doc/lane.rst` |
| SDRAM efficiency, 70% in the busiest window | 83.9% measured on the corner-turn pattern, 82.7% derived | SDRAM bench, `doc/sdram.rst` |
| Every port on its pin with its I/O standard | 151 ports, 159 balls, checked against the Trellis database | `scripts/check_pins.py` |
| det clock, 87.5 MHz | 102.5 to 111.9 MHz on seeds 1 to 4 | `runs/07-final.md`, commit a048967 |
| eth clock, 125 MHz | 126.4 to 136.9 MHz on seeds 1 to 4 | same |
| ctrl clock, 50 MHz | 104.9 to 107.2 MHz on seeds 1 to 4 | same |
| sensor clock, 150 MHz | 158.5 to 163.9 MHz on seeds 1 to 4 | same |
| Every clock crossing synchronized and bounded in the routed delays | worst path of each of the 18 pairs below the faster period | `scripts/crossing_report.py` on run 07, seed 1 |
| Ring protocol model-checked | message model 23 million states, scheduler model, four counterexamples reproduced | `make model` |
| RTL line coverage of at least 90% | 96.6% (3,836 of 3,969 lines) | `runs/coverage.md`, commit 2435475 |
| Planted faults caught by CI | 5 of 5, one in the pin table | `tests/mutants.csv` |
| Full-length runs at full size show the rates | corner turn and SDRAM at 384 x 512: block 0 decoded in 143.8 ms with the lanes fed at 100% of their pace, no word dropped, no SDRAM violation, write queue high-water 17 of 512; one lane at 2,063 cycles per group against a budget of 2,672 | `runs/fullsize.md` |
| Smoke test on the synthesized netlist | 26 passed, 0 failed: 660 records bit-exact over 40 frames, worst latency 164.8 frame periods; 46 minutes of wall time, most of it the Verilator build | `tb/top/netlist.sh`, commit 20a92c5 |
| Recovery within ten frames of a good clock | 5.16 test frames in the sensor bench, 2.4 frames derived at full size | `doc/sensor.rst` |

### Open

| Target | Best figure | What limits it |
|---|---|---|
| sdram clock, 133.33 MHz | 123.3 MHz (run 07, seed 2); missed after three attempts | the corner turn: its worst paths have about 1.7 ns of logic and 6.4 ns of routing, and it reaches 130.1 to 142.7 MHz alone against its 178 MHz target |
| Every clock met on the committed seed and one of three others, all four reported | four seeds reported in run 07, every clock but sdram met on each | the sdram clock |
| Bitstream packs | not yet | nextpnr writes no configuration while a clock fails, and the flow never allows failing timing |
| Top-level release cases | six of seven pass (183 passed, 2 failed, commit a048967); `domain_resets` fails | see the known issues |
| Four-state run shows no unknown control output after reset | every control output clean; the two SDRAM data buses show X (26 of 28 checks pass, commit 20a92c5) | the data register has a power-up value in the RTL, but the run's export (`write_verilog -noattr`) may drop it; not confirmed |

## Known issues

1. The sdram clock misses 133.33 MHz in the full image after three attempts
   (two timing passes over the corner turn and a floorplan region for it).
   Its best figure is 123.3 MHz (run 07, seed 2). The corner turn reaches
   130.1 to 142.7 MHz out of context against 178 MHz, and its paths in the
   full image are mostly routing.
2. No seed has met every clock, so nextpnr wrote no configuration and no
   bitstream has been packed.
3. The eth clock has little margin: 126.4 MHz against 125 MHz on the worst
   seed of run 07.
4. The top-level release case `domain_resets` fails two checks: after the
   sdram reset the image numbers frames from 0 again, which the bench's
   replay of the reference cannot follow, so that case compares no records.
   Its register reads and resets themselves pass.
5. After a det-domain reset the corner turn drops the groups the lanes lost
   and restarts them (`lanes_reset`). This is tested in the corner-turn
   bench only; `domain_resets` compares no records.
6. The top-level bench reaches a reset domain over SPI 310 or more unit cycles
   after its release at the earliest. An access in the first cycle after a
   reset is tested only in the unit benches.
7. The top-level bench runs every clock at its nominal frequency; the PLL model
   has no drift.
8. With coverage enabled in the bench models as well, sensor training fails in
   the top-level bench. Coverage is therefore measured on the design files
   only.
9. nextpnr-ecp5 prints hold violations when it finds them and printed none, but
   it does not report the worst hold slack.
10. External interface budgets rest on assumed figures, marked in
    `doc/io_timing.rst`. nextpnr does not time paths to pins.
11. The DELAYF taps are set by register, not learned by the receiver.
12. Resource use against the requirements' estimates: each lane 13.7k LUT4 and
    17 block RAMs (estimate 11.5k and 10), the corner turn about 5.6k LUT4
    (estimate 2.5k). The estimates are not targets and the design is not cut
    to meet them.
13. The longer duration chains of the slower chemistry are provided for in the
    package and the survivor word but have not been built or closed.
14. The simulation models of MULT18X18D and DP16KD are kept twice, by the
    unit benches (`tb/models/`) and by the netlist bench (`tb/top/`). One of
    each should serve.
