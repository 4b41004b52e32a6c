# Run 15: release 1.2 closure attempts

Run 14 left the release 1.2 image unplaced with the floorplan of release 1.1.
This run tried other placers, routers and floorplans on the netlist of commit
a48be86 (runs A to D), then placed and routed the netlist of commit bc53a8a,
which holds the repairs of this landing, with the floorplan that placed
(run E). Seeds ran in parallel, no allow-fail option, on a machine that also
ran the unit benches and CI. The image packs into 71,397 of 83,640 logic
cells (85%).

## Runs A to D: placers, routers and floorplans (commit a48be86)

| Run | Placer | Floorplan | Router | Result |
|---|---|---|---|---|
| A | heap | release 1.1 with the network region widened to columns 64 to 124, rows 2 to 44; also lane 0 cut to columns 28 to 83 beside a network region of 84 to 124 | router2 | seeds 1 and 2: no legal place for one cell (`eth_trace_word_LUT4_Z_2`, `eth_trace_word_LUT4_Z_9`) after 10,001 attempts. `--placer-heap-cell-placement-timeout` did not raise the limit |
| A | heap | none | router2 | seed 1: no legal place for a flip-flop of lane 0's compare-select unit |
| B | static, one thread | lane 0 cut beside the network region | router1 | seed 1: the analytic phase did not converge (penalty rising past 141 at iteration 630), stopped |
| C | static, two threads | none | router2 | seed 1 placed; routing overuse fell to 8,279 wires at iteration 20 and rose again to 25,449 at iteration 33, stopped |
| D | static, two threads | sensor and network regions only (columns 1 to 50 and 60 to 124) | router2 | seeds 1, 2 and 3 placed; routing overuse stayed between 10,000 and 20,000 wires for 20 iterations, stopped |
| D | static, two threads | as above | router1 | seeds 1, 2 and 4 placed. Seed 2 routed 87% of its arcs in 30 minutes and then slowed to about 300 s per 1,000 arcs with 78,000 arcs still queued; stopped after 53 minutes of routing |

The placer with two threads placed every seed of floorplan D, where the
single-threaded static placer of run 14 failed or did not end its strict
legalisation. A build with wide LUTs (`synth_ecp5` without `-nowidelut`)
gave 46,863 LUT4 and 6,093 PFUMX against 44,925 LUT4, so it saves no cells,
and flattening before synthesis saves 1.1% of the cells and would lose the
unit names that the floorplan and the resource table use.

The release 1.1 floorplan with two placer threads (seed 2, netlist of commit
bc53a8a) failed its strict legalisation as in run 14:

```
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
```

## Run E: the repairs, floorplan D, router1 (commit bc53a8a)

`make seeds PNR_JOBS=4 PNR_TIMEOUT=7200` with the sensor and network regions
and two placer threads. Every seed placed (strict legalisation passed, the
annealer took about 14 minutes). Routing took longer than the limit, so the
limit was lifted for seeds 1, 2 and 4 after 97 minutes by ending their
`timeout` wrapper, and nextpnr ran on. Seed 3 still had about 100,000 arcs queued when its
limit stopped it.

| Clock | Target (MHz) | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sdram | 133.33 | 119.65, fail | 122.90, fail | not routed | 135.12 |
| eth | 125.00 | 113.49, fail | 111.94, fail | | 94.91, fail |
| det | 87.50 | 100.39 | 102.11 | | 88.46 |
| sensor | 150.01 | 114.65, fail | 134.28, fail | | 138.93, fail |
| ctrl | 50.00 | 76.12 | 71.87 | | 63.39 |
| rx | 125.00 | 145.10 | 159.08 | | 172.03 |

Routing took 4,671 s on seed 2 and 6,342 s on seed 4. Worst hold slack on
seeds 1, 2 and 4 is 0.327
to 0.408 ns on every clock (`scripts/pnr_report.py`, rebuilt from nextpnr's
arrival times as in earlier runs).

```
committed seed 2: FAIL, other seeds passing: 0 of 2
```

The failing paths are reset and enable nets that cross the die, not logic:

```
Info:   clk-to-q  0.40  0.40 Source sdram_test_window.run_enable_sdram_TRELLIS_FF_DI.Q
Info:    routing  3.38  3.78 Net sdram_test_window.run_enable_sdram_..._Z[0] (26,24) -> (15,81)
Info: 0.94 ns logic, 7.20 ns routing
Info:   clk-to-q  0.40  0.40 Source eth_reset.rst_n_TRELLIS_FF_Q.Q
Info:    routing  3.17  4.63 Net network.rst_eth (59,17) -> (118,9)
Info: 1.48 ns logic, 7.46 ns routing
Info:   clk-to-q  0.40  0.40 Source sensor_reset.rst_n_TRELLIS_FF_Q.Q
Info:    routing  5.28  7.16 Net calibration.rst (49,8) -> (3,73)
Info: 0.86 ns logic, 6.59 ns routing
```

On seed 4 the eth path starts at the same reset flop and runs on through
the receive crossing's RAM (94.91 MHz), while sdram meets at 135.12 MHz.
The sdram path of seeds 1 and 2 runs from the self-test's register window, which sits with
the control unit, to SDRAM B's test engine at the bottom left and back. The
eth path is the eth reset synchronizer's single output, placed between the
corner turn and the network, driving the network's reset. The sensor path is
the sensor reset's single output driving the calibration unit, which without
its region was placed in the lower left, 65 rows from the synchronizer.
Run 13 fixed the same kind of path for the slices with one release flop per
destination. The next step is the same for the eth and sensor resets
(copies for the network, the receive path, the calibration and the
conditioning) and for the self-test's run enable (a flop per device beside
its engine), with the calibration held near the sensor region again.

`scripts/crossing_report.py` bounds all 20 crossing pairs of seeds 1 and 4
and 20 of the 22 pairs of seed 2. It
reports a det-to-sensor path of 8.73 ns and a sensor-to-det path of 7.14 ns
whose ends are both in lane 1's emission multipliers, which the netlist
clocks by the det clock only (`CLK0` on the det clock net). On seed 2 one of
them (`square00`, X8/Y58) sits next to the conditioning's multipliers (X4
and X5, row 58). Whether the DSP block's shared clock lines make nextpnr time
them against the sensor clock was not examined.

`make pnr` draws the placement picture only for a seed that meets timing;
`runs/placement.png` was drawn from seed 2's `routed.json` with
`scripts/placement_png.py`.

Not run: the bitstream (no seed met timing) and `make release`.
