# Run 12: eight states on the unit floorplan

## Run A, commit 721647e

The first release attempt of the eight-state image ran `make release PNR_JOBS=4`
from a clean clone of commit 721647e with an empty build folder. That commit
holds the eight-state detector with the review fixes, the unit floorplan of run
10 with the read-stage fix of the record and trace FIFOs, the planner's period
relearning and the receiver's first FS check. Synthesis, the per-device copy
check and the four seeds ran in 42 minutes. Every seed left strict legalisation,
and the seeds stage stopped the release because the committed seed missed the
sensor clock.

| Clock | Target (MHz) | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sdram | 133.33 | 137.02 | 138.72 | 145.37 | 145.84 |
| eth | 125.00 | 144.61 | 152.04 | 156.79 | 142.59 |
| det | 87.50 | 114.21 | 116.28 | 113.83 | 108.45 |
| sensor | 150.01 | 151.10 | 144.01, fail | 158.03 | 144.55, fail |
| ctrl | 50.00 | 82.24 | 82.22 | 81.16 | 86.81 |
| worst hold slack (ns) | | 0.408 | 0.408 | 0.408 | 0.408 |

```
committed seed 2: FAIL, other seeds passing: 2 of 3
```

The det clock, which release 1.0 met with 6% to spare, now has 24% to 33%,
and eth, which missed on two seeds of release 1.0, has 14% to 25%. The image
uses 61,605 of 83,640 logic cells (73%) against 58,105 at release 1.0.

All three sensor paths below 151.1 MHz are the same. The sensor reset
synchronizer and its inverter are top-level cells, placed between the sensor
and calibration regions, and the reset reaches the clock enable of the eye
scan's run registers in the receiver through two more LUTs. Those registers
sit in an always block with an asynchronous reset but were left out of its
reset branch, so Yosys holds them through the reset by gating their enable
with it.

```
Info:   clk-to-q  0.40  0.40 Source sensor_reset.rst_n_TRELLIS_FF_Q.Q
Info:    routing  1.68  2.07 Net lb_rst_n[1] (57,48) -> (34,45)
Info:      logic  0.18  2.25 Source trace_fifo.wr_reset_sync.sampled_LUT4_Z.F
Info:    routing  2.98  5.23 Net calibration.rst (34,45) -> (12,12)
Info:      setup  0.00  6.94 Source sensor_path.rx.run_start_TRELLIS_FF_Q_4.CE
Info: 0.94 ns logic, 6.01 ns routing
```

Commit 01848e5 resets those seven registers with the others of the block. None
of them is read before it is written after a scan starts, which the sensor
testbench confirms (93 passed, 0 failed), and the short top-level set passed
69 of 69.

## Run B, release 1.1 (commit dbc8624)

Commit dbc8624 is 721647e with that fix and records. `make release PNR_JOBS=4`
ran from a clean clone of it with an empty build folder. Every seed meets
every clock, hold included, and the sensor clock gained 14% to 19% on the
seeds that missed. No other clock lost its margin.

| Clock | Target (MHz) | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sdram | 133.33 | 136.50 | 143.00 | 146.37 | 140.37 |
| eth | 125.00 | 146.26 | 160.75 | 157.78 | 155.64 |
| det | 87.50 | 104.36 | 107.33 | 109.21 | 108.35 |
| sensor | 150.01 | 171.85 | 171.17 | 162.23 | 159.95 |
| ctrl | 50.00 | 83.06 | 88.15 | 83.94 | 84.56 |
| worst hold slack (ns) | | 0.339 | 0.408 | 0.408 | 0.408 |

```
committed seed 2: PASS, other seeds passing: 3 of 3
16 passed, 0 failed
```

The crossing report on seed 2 bounds all 16 pairs, the slowest being sensor to
ctrl at 4.46 ns against 6.67 ns. `ecppack --compress` packed seed 2 into
1,612,633 bytes (not committed). The release tests then passed, and the
whole run ended `6019 passed, 0 failed` after 99 minutes, among them the
top-level release set (17 cases, 628 checks, 52 minutes), the netlist smoke
test (29 passed, 1,597 s), line coverage 97.0%, the four-state run (30
passed), the full-size corner turn (34 passed), the full-rate network run
(10 passed) and the FIFO proof (4 passed, 2,483 s). The image uses 61,597 logic cells (73%),
49,132 flip-flops (58%), 131 DP16KD (62%), 76 MULT18X18D (48%) and 151 I/O.
The sdram clock now has the least margin, 2.4% on seed 1. Its worst path is
slice A's release reset, whose flop the placer put in the middle of the die
(52, 53), through an inverter beside SDRAM A (24, 5) to the read side of lane
0's context FIFO (56, 30), 6.46 ns of routing. The corner turn has no region,
so nothing holds that reset root near the three places it serves.

```
Info:   clk-to-q  0.40  0.40 Source corner_turn.g_slice[0].event_queue.g_write_slice.write_slice.rst_n_TRELLIS_FF_Q.Q
Info:    routing  3.72  4.11 Net device_rst_n[0] (52,53) -> (24,5)
Info:    routing  2.75  7.04 Net sdram_a.rst (24,5) -> (56,30)
Info:      setup  0.29  7.33 Source g_lane[0].context_fifo.r_req_TRELLIS_FF_Q.LSR
```

## Resources

Per unit, from the kept-unit netlists of `make synth` (`make resources`).
Release 1.0 is counted on commit 019fee5, whose design files are those of
release 1.0 with the read-stage fix of run 10, and release 1.1 on dbc8624.
Block RAM counts DP16KD and PDPW16KD. The estimates are the requirements'.

| Unit | LUT4 1.0 | LUT4 1.1 | CCU2C 1.0 | CCU2C 1.1 | FF 1.0 | FF 1.1 | Block RAM 1.0 / 1.1 | MULT18X18D 1.0 / 1.1 | Estimate LUTs / RAMs / multipliers |
|---|---|---|---|---|---|---|---|---|---|
| LVDS receive, deskew, frame assembly | 1,935 | 2,170 | 230 | 230 | 2,002 | 2,202 | 0 / 0 | 0 / 0 | 2,200 / 4 / 0 |
| Frame conditioning | 579 | 579 | 153 | 153 | 945 | 945 | 1 / 1 | 4 / 4 | 1,200 / 2 / 4 |
| Corner-turn engine | 7,889 | 8,143 | 962 | 1,099 | 7,474 | 7,622 | 16 / 16 | 0 / 0 | 2,500 / 24 / 0 |
| SDR SDRAM controllers (2) | 1,368 | 1,368 | 40 | 40 | 1,370 | 1,370 | 0 / 0 | 0 / 0 | 3,200 / 4 / 0 |
| Detector lanes (2) | 14,418 | 15,189 | 3,904 | 4,316 | 20,206 | 21,742 | 34 / 34 | 70 / 70 | 23,000 / 20 / 74 |
| Calibration histograms and moments | 3,291 | 3,309 | 192 | 192 | 3,901 | 3,901 | 54 / 54 | 2 / 2 | 3,500 / 54 / 6 |
| Trace capture | 1,335 | 1,335 | 224 | 224 | 1,121 | 1,121 | 1 / 1 | 0 / 0 | 1,200 / 16 / 0 |
| Gigabit MAC, UDP, record packetizer | 1,786 | 1,787 | 276 | 276 | 2,123 | 2,123 | 10 / 10 | 0 / 0 | 4,000 / 8 / 0 |
| Register bus, SPI port, sensor control, clock monitor | 2,232 | 2,334 | 119 | 127 | 5,988 | 6,135 | 0 / 0 | 0 / 0 | 2,000 / 2 / 0 |
| Crossings, clocks and top level | 1,930 | 1,925 | 93 | 93 | 2,743 | 2,743 | 15 / 15 | 0 / 0 | |
| Total | 36,763 | 38,139 | 6,193 | 6,750 | 47,873 | 49,904 | 131 / 131 | 76 / 76 | 42,800 / 134 / 84 |

The lanes grew by 5.3% in LUT4, 10.6% in CCU2C, 4.1% in distributed RAM
(684 to 712 DPR16X4) and 7.6% in flip-flops, with the same block RAM and
multipliers. That is under the tenth the requirements expect. The receiver
grew by the first FS check, the planner (in the corner turn) by the period
relearning, and control by the register map of release 1.1.

## Not checked

The seeds of run B were first placed from the netlist of commit 01848e5 in a
work folder, and the release run placed the same netlist again. Hold is
rebuilt without clock skew, as in every run before. The corner-turn slices
were timed out of context on this design and miss 178 MHz on all six runs
(record Corner turn out of context, Slices of release 1.1).
