# Resources per unit

Written by `scripts/synth_report.py --units` for commit bc53a8a. The counts come from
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
| LVDS receive, deskew, frame assembly | 1 | 2,968 | 402 | 0 | 2,865 | 0 | 0 | 2,200 | 4 | 0 |
| Frame conditioning | 1 | 582 | 153 | 0 | 945 | 1 | 4 | 1,200 | 2 | 4 |
| Corner-turn engine | 1 | 8,391 | 1,173 | 288 | 7,814 | 16 | 0 | 2,500 | 24 | 0 |
| SDR SDRAM controller | 2 | 1,384 | 40 | 36 | 1,376 | 0 | 0 | 3,200 | 4 | 0 |
| Detector lane | 2 | 15,232 | 4,302 | 712 | 21,750 | 34 | 70 | 23,000 | 20 | 74 |
| Calibration histograms and moments | 1 | 3,272 | 192 | 0 | 3,906 | 54 | 2 | 3,500 | 54 | 6 |
| Trace capture | 1 | 1,308 | 209 | 0 | 1,126 | 1 | 0 | 1,200 | 16 | 0 |
| Gigabit MAC, UDP, record packetizer | 1 | 4,999 | 996 | 27 | 5,254 | 11 | 0 | 4,000 | 8 | 0 |
| Register bus, SPI port, sensor control, clock monitor | 1 | 2,474 | 138 | 0 | 6,453 | 0 | 0 | 2,000 | 2 | 0 |
| Crossings, clocks and top level | | 4,239 | 219 | 66 | 4,172 | 15 | 0 | | | |
| Total | | 44,849 | 7,824 | 1,129 | 55,661 | 132 | 76 | 42,800 | 134 | 84 |
| Flattened image (`make synth`) | | 44,842 | 7,824 | 1,129 | 55,097 | 132 | 76 | | | |
