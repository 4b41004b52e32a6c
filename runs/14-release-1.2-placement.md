# Run 14: first placements of the release 1.2 image

The release 1.2 image (receive path on the rx clock, PAUSE, ARP and echo, the
three board tests and the release copies of run 13) packs into 71,524 of
83,640 logic cells (85%), 54,877 flip-flops (65%) and 132 DP16KD, against
61,597 cells (73%) at release 1.1. `runs/resources.md` has the units. The
network unit grew from 1,787 LUT4 and 276 CCU2C to 5,019 and 990, the
receiver by the link test, and the top level by the SDRAM self-test. Run A
uses the netlist of commit 3e03152 and runs B to E that of commit 3bdc0ba,
whose design files differ only by the removal of the unused `lb_stub`
module. Seeds ran in parallel with no allow-fail option, on a machine that
was also running the release 1.2 CI and the unit benches.

## Run A: static placer, the floorplan of release 1.1

The static placer ends its analytic phase with 11.7% of the logic cells
still overlapping, and its strict legalisation then fails or does not end.
Seed 1 stopped after 25 minutes of legalisation:

```
Info: Strict legalising 74993 cells...
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
```

Seeds 2 to 4 were still legalising after 60 minutes and were stopped.

## Runs B to D: the network region

The network region (columns 78 to 124, rows 2 to 34) now holds 12,929 cells
against 4,619 at release 1.1, inside lane 0's rectangle.

| Run | Placer | Floorplan | Result |
|---|---|---|---|
| B | static | network region widened to columns 64 to 124, rows 2 to 44 | seed 1 failed strict legalisation after 38 minutes; seeds 2 to 4 were stopped by mistake in legalisation |
| C | static | no network region | seed 3 failed strict legalisation; seeds 1, 2 and 4 still legalising after 50 minutes, stopped |
| D | heap | as run B | seed 1 failed: no legal place for one free cell after 10,001 attempts; seeds 2, 3 and 4 placed in about 35 minutes; after 30 minutes of routing each still had over 200,000 overused wires, and routing had not finished when this record was written |
| E | static | no region at all (seeds 1 and 2) | both placed. Seed 2 routed after 50 minutes and missed three clocks (below); seed 1 still had 58,000 overused wires after 55 minutes of routing and was stopped |

```
ERROR: Unable to find legal placement for cell 'eth_trace_word_LUT4_Z_2' of type 'TRELLIS_COMB'
after 10001 attempts, check constraints and utilisation.
```

Seed 2 of run E is the only routed image of release 1.2:

| Clock | Target (MHz) | Run E, seed 2 |
|---|---|---|
| sdram | 133.33 | 129.75, fail |
| eth | 125.00 | 117.01, fail |
| det | 87.50 | 108.00 |
| sensor | 150.01 | 140.75, fail |
| ctrl | 50.00 | 62.29 |
| rx | 125.00 | 185.91 |

Without regions the units spread and their crossings stretch across the die.
The eth path runs from the eth reset synchronizer into the receive path's
frame stream, the sensor path from slice A's pixel queue to the
conditioning's abort flag, and the sdram path from slice B's pixel queue
port flag, with 6.05 ns of its 7.71 ns in routing.

```
Info:   clk-to-q  0.40  0.40 Source eth_reset.rst_n_TRELLIS_FF_Q.Q
Info:      setup  0.00  8.55 Source network.receive.word_first_TRELLIS_FF_Q.DI
Info: 1.48 ns logic, 7.07 ns routing
```

The placements before routing already miss every clock but rx by a wide
margin (seed 4 of run D: sdram 86.68, eth 91.70, det 69.83, ctrl 38.84 and
sensor 93.24 MHz, rx 143.53 MHz), which is lower than the pre-route
figures of release 1.1 and of run 13 (sdram 92.75 and det 81.47 MHz on seed
1 of run 13 before it routed at 148.19 and 123.49). Congestion, not one long
path, now limits the image.

Nothing in these runs closes the image, and the floorplan and placer of
main stay those of release 1.1 (`PLACER` lets `make` choose the heap placer).
The next steps are to bring the cell count down without changing what the
registers show, and to size the regions to the new units. The network's
32-bit counters make most of its 990 CCU2C; kept in one block RAM with one
shared adder they would free about 1,300 cells. The SDRAM self-test keeps a
complete engine per device, about 850 LUT4 each.
