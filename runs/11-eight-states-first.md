# Run 11: eight states on the floorplan of run 07

The image was synthesized and placed with the eight-state detector for the
first time. Synthesis and nextpnr's packer passed (`make pack`), and seeds 2
(the committed seed) and 3 were placed and routed side by side with
`make seeds SEEDS="2 3" PNR_JOBS=2`, the floorplan of run 07 and no
allow-fail option. Seeds 1 and 4 were not run. The release 1.0 column of the
table below comes from `make pack` on a clean export of 9ddb44b with the same
tools. The two lanes add 1,650 cells and 1,584 flip-flops to the image.

| | Release 1.0 (9ddb44b) | Eight states (025fa40) |
|---|---|---|
| TRELLIS_COMB | 58,105 (69%) | 59,755 (71%) |
| TRELLIS_FF | 46,944 (56%) | 48,528 (58%) |
| DP16KD | 131 | 131 |
| MULT18X18D | 76 | 76 |

## Run A, commit 025fa40

| Clock | Target (MHz) | Seed 2 | Seed 3 | Seed 2 of release 1.0 |
|---|---|---|---|---|
| sdram | 133.33 | 131.72, fail | 137.82 | 142.29 |
| eth | 125 | 130.31 | 112.20, fail | 129.28 |
| det | 87.5 | 87.17, fail | 85.51, fail | 92.95 |
| sensor | 150.01 | 133.55, fail | 147.36, fail | 158.65 |
| ctrl | 50 | 87.02 | 84.37 | 79.29 |
| worst hold slack (ns) | | 0.327 | 0.408 | 0.327 |

```
committed seed 2: FAIL, other seeds passing: 0 of 1
```

Both seeds missed det on the same path of lane 0. The loader's `loader_open`
flop, placed beside the lane, fed the read stage of the lane's input FIFO 50
columns away, and the handshake came back into the loader's enables (header
mask and slot registers). Nearly all of it was routing.

```
Info:   clk-to-q  0.40  0.40 Source g_lane[0].detector.loader_open_TRELLIS_FF_Q.Q
Info:    routing  2.59  2.99 Net g_lane[0].detector.loader_open (100,23) -> (48,26)
Info:    routing  2.48  6.16 Net g_lane[0].detector.take_context_LUT4_Z_D[1] (48,26) -> (95,24)
Info:      setup  0.00  11.47 Source g_lane[0].detector.setup_mask_TRELLIS_FF_Q_69.CE
Info: 1.65 ns logic, 9.82 ns routing
```

The other misses are on paths that release 1.0 already had at the edge, which
the larger lanes moved: the SDRAM controller's request insertion (sdram, seed 2,
`incoming` to `queue_hit`), the trace capture's register write into its list
counters (sensor, both seeds, `bus_wdata` to `front_rest` and `front_count`),
and the read side of the trace FIFO (eth, seed 3, `r_far_ok` to `r_filled`,
7.44 ns of routing). The README's first two known issues describe the last two.

The lane now registers each input word before the loader acts on it (60870c0),
so the handshake ends in one register and the loader's enables start from it.
The lane testbench passed 27 of 27 at eight states and 21 of 21 at seven, with
2,063 cycles per group, and the lane out of context met 117 MHz on seeds 1 to 3
(record Detector lane out of context, run 14).

## Run B, commit 60870c0

The netlist with the lane input register never left the static placer's
strict legalisation. Seeds 2 and 3 were stopped after 39 minutes in it and
seeds 1 and 4 after 34 minutes, with no cell named as unplaceable.

```
Info: Strict legalising 64736 cells...
```

The same stop ended candidate e of run 09 and its chain-region retry. Run 10
found the cause, a flip-flop paired with a LUT of another region, and the
unit floorplan of run 10 releases such a flip-flop from its region. The change adds 36 flip-flops
per lane and no carry chain, so the netlist itself does not explain it. Every change renames some of Yosys's LUTs, and the region patterns
of `flow/floorplan.py` then constrain a different set of cells. The lane 0
region also overlaps the sensor and network regions. Neither was tested here.

## Not checked

No seed of the eight-state image has met every clock, so the image is not
closed at eight states. The lane input register was checked by the lane
testbench (27 of 27 at eight states, 21 of 21 at seven), by the top-level CI
cases baseline and sensor_fault (65 passed, 0 failed) and by reset_det,
reset_sdram and bank_eighth (117 passed, 0 failed), all at eight states with the
model branch merged in a scratch clone. It was not placed with the image.
Hold, the crossing report and the bitstream were not looked at for run A
beyond the hold figures above.
