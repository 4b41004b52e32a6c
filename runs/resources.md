# Resources per unit

Written by `scripts/synth_report.py --units` for commit 2905fad. The counts come from
a second synthesis of the whole design with the hierarchy kept (`read_slang --keep-hierarchy` and
`synth_ecp5 -noflatten` in `make resources`), because the flattened netlist of `make synth` no
longer tells which unit a LUT belongs to. Logic is not optimized across unit boundaries there, so
the totals are a little higher than those of the image in the last row. Crossing FIFOs and
synchronizers instantiated in the top level are counted in their own row. The estimates are those
of the requirements, for all instances of a unit together. Block RAM counts DP16KD and PDPW16KD.
Each CCU2C holds two LUT4 and their carry logic, and each TRELLIS_DPR16X4 is a 16 x 4 distributed
RAM built from LUTs.

| Unit | Instances | LUT4 | CCU2C | DPR16X4 | TRELLIS_FF | Block RAM | MULT18X18D | Estimate LUTs | Estimate RAMs | Estimate multipliers |
|---|---|---|---|---|---|---|---|---|---|---|
| LVDS receive, deskew, frame assembly | 1 | 1,916 | 230 | 0 | 2,002 | 0 | 0 | 2,200 | 4 | 0 |
| Frame conditioning | 1 | 590 | 153 | 0 | 945 | 1 | 4 | 1,200 | 2 | 4 |
| Corner-turn engine | 1 | 8,553 | 972 | 296 | 8,021 | 16 | 0 | 2,500 | 24 | 0 |
| SDR SDRAM controller | 2 | 1,520 | 40 | 32 | 1,452 | 0 | 0 | 3,200 | 4 | 0 |
| Detector lane | 2 | 14,638 | 3,904 | 684 | 20,298 | 34 | 70 | 23,000 | 20 | 74 |
| Calibration histograms and moments | 1 | 3,570 | 192 | 0 | 4,726 | 54 | 2 | 3,500 | 54 | 6 |
| Trace capture | 1 | 1,330 | 224 | 0 | 1,121 | 1 | 0 | 1,200 | 16 | 0 |
| Gigabit MAC, UDP, record packetizer | 1 | 1,853 | 276 | 21 | 2,139 | 10 | 0 | 4,000 | 8 | 0 |
| Register bus, SPI port, sensor control, clock monitor | 1 | 2,502 | 119 | 0 | 6,066 | 0 | 0 | 2,000 | 2 | 0 |
| Crossings, clocks and top level | | 1,944 | 93 | 0 | 2,786 | 15 | 0 | | | |
| Total | | 38,416 | 6,203 | 1,033 | 49,556 | 131 | 76 | 42,800 | 134 | 84 |
| Flattened image (`make synth`) | | 36,803 | 6,081 | 1,025 | 47,576 | 131 | 76 | | | |
