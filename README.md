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

The figures below name the run that made them.

### Met

### Open

## Known issues
