# Resources per unit

Written by `scripts/synth_report.py --units` for commit dbc8624. The counts come from
the netlist of `make synth` before it is flattened, in which each unit is a module of its own
(`keep_hierarchy` in `flow/synth.tcl`), so they are the cells of the image. Cells whose outputs
leave a unit unused are removed only after flattening, which is why a unit can count a few more
flip-flops here than the image in the last row. Crossing FIFOs and synchronizers instantiated in
the top level are counted in their own row. The estimates are those of the requirements, for all
instances of a unit together. Block RAM counts DP16KD and PDPW16KD.
Each CCU2C holds two LUT4 and their carry logic, and each TRELLIS_DPR16X4 is a 16 x 4 distributed
RAM built from LUTs.

| Unit | Instances | LUT4 | CCU2C | DPR16X4 | TRELLIS_FF | Block RAM | MULT18X18D | Estimate LUTs | Estimate RAMs | Estimate multipliers |
|---|---|---|---|---|---|---|---|---|---|---|
| LVDS receive, deskew, frame assembly | 1 | 2,170 | 230 | 0 | 2,202 | 0 | 0 | 2,200 | 4 | 0 |
| Frame conditioning | 1 | 579 | 153 | 0 | 945 | 1 | 4 | 1,200 | 2 | 4 |
| Corner-turn engine | 1 | 8,143 | 1,099 | 288 | 7,622 | 16 | 0 | 2,500 | 24 | 0 |
| SDR SDRAM controller | 2 | 1,368 | 40 | 32 | 1,370 | 0 | 0 | 3,200 | 4 | 0 |
| Detector lane | 2 | 15,189 | 4,316 | 712 | 21,742 | 34 | 70 | 23,000 | 20 | 74 |
| Calibration histograms and moments | 1 | 3,309 | 192 | 0 | 3,901 | 54 | 2 | 3,500 | 54 | 6 |
| Trace capture | 1 | 1,335 | 224 | 0 | 1,121 | 1 | 0 | 1,200 | 16 | 0 |
| Gigabit MAC, UDP, record packetizer | 1 | 1,787 | 276 | 21 | 2,123 | 10 | 0 | 4,000 | 8 | 0 |
| Register bus, SPI port, sensor control, clock monitor | 1 | 2,334 | 127 | 0 | 6,135 | 0 | 0 | 2,000 | 2 | 0 |
| Crossings, clocks and top level | | 1,925 | 93 | 0 | 2,743 | 15 | 0 | | | |
| Total | | 38,139 | 6,750 | 1,053 | 49,904 | 131 | 76 | 42,800 | 134 | 84 |
| Flattened image (`make synth`) | | 38,138 | 6,750 | 1,053 | 49,308 | 131 | 76 | | | |
