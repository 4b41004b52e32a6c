# Run 13: a release copy per destination in each slice

Release 1.1 met the sdram clock with 2.4% to spare on seed 1. Its worst path
started at slice A's release flop, which the placer had put in the middle of
the die, ran to an inverter beside SDRAM A and from there to the read side of
lane 0's context queue. One flop released the slice, its controller and both
of its lane's queue ends, so no place suited all of them.

Each slice now releases its destinations from one flop each, fed by the one
synchronizer, so that every copy is released in the same cycle and can sit
beside what it resets. `scripts/check_copies.py` checks that Yosys keeps the
four copies of each slice apart. It failed on the first attempt, which wrote
the copies as one four-bit register, because Yosys merged the bits. Each copy
now has an always block of its own. The three runs below place and route
main with only these changes (seeds in parallel, static placer, no
allow-fail option).

## Run A, commit 7cd36cd: copies only

| Clock | Target (MHz) | Seed 1 | Seed 2 |
|---|---|---|---|
| sdram | 133.33 | 132.91, fail | 144.40 |
| eth | 125.00 | 160.80 | 145.96 |
| det | 87.50 | 111.38 | 111.51 |
| sensor | 150.01 | 160.18 | 164.74 |
| ctrl | 50.00 | 83.60 | 77.11 |

The reset left the worst path on seed 1, but the copy for lane 0's input
queue still led it. The queue's ready was a function of its port state and
its reset, and it reached the slice's ring through five LUTs.

```
Info:   clk-to-q  0.40  0.40 Source corner_turn.g_slice[0].g_release[2].copy_TRELLIS_FF_Q.Q
Info:    routing  1.46  1.85 Net device_release_n[1] (47,43) -> (47,26)
Info:    routing  1.36  5.62 Net corner_turn.lane0_ready_LUT4_C_Z[1] (39,17) -> (38,6)
Info: 1.84 ns logic, 5.69 ns routing
```

## Run B, commit 08537bd: and a write slice on each lane's input queue

The input queue's write slice gives the corner turn a ready from flops. Seeds
1, 2 and 4 met every clock, and seed 3 missed the sdram clock at 132.78 MHz.
Its worst path ran from the controller copy of slice B through an inverter
that the placer had put by SDRAM B's pins at (5, 90) and back to the middle of
the die, because the controller took an active-low copy and inverted it.

```
Info:   clk-to-q  0.40  0.40 Source corner_turn.g_slice[1].g_release[1].copy_TRELLIS_FF_Q.Q
Info:    routing  3.40  3.79 Net device_release_n[3] (43,57) -> (5,90)
Info:    routing  3.27  7.24 Net sdram_b_rst (5,90) -> (52,64)
```

## Run C, commit 68c033a: and an active-high copy for each controller

| Clock | Target (MHz) | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sdram | 133.33 | 148.19 | 154.34 | 152.02 | 147.30 |
| eth | 125.00 | 157.28 | 128.11 | 153.02 | 143.43 |
| det | 87.50 | 123.49 | 107.40 | 113.13 | 105.61 |
| sensor | 150.01 | 169.23 | 166.25 | 153.75 | 154.94 |
| ctrl | 50.00 | 82.25 | 83.42 | 78.31 | 84.60 |

```
committed seed 2: PASS, other seeds passing: 3 of 3
```

Every clock met on all four seeds, worst hold slack 0.327 to 0.408 ns, 16 of
16 crossing pairs bounded. The least sdram margin went from 2.4% (release
1.1, seed 1) to 10.5% (seed 4), and no release flop leads an sdram path. The
worst sdram path of seed 1 is now a block RAM's clock-to-out in slice B's
pixel queue. The eth clock on seed 2 has 2.5% to spare. Its worst path
runs from a flop of the read selection of the trace and status queues at
(49, 7) to the read side of lane 1's record queue at (124, 44), with 4.25 ns
on one net. These changes do not touch that logic, which reached 160.75 MHz
on seed 2 of release 1.1, but the read ends of those queues have no region,
so their placement moves with any change elsewhere. These runs hold none of
the units of release 1.2. The release 1.2 image is closed in its own run.

```
Info:   clk-to-q  0.40  0.40 Source trace_fifo.r_pop_LUT4_Z_D_LUT4_D_Z_..._TRELLIS_FF_Q.Q
Info:    routing  4.25  4.65 Net status_fifo.r_pop_LUT4_Z_D_LUT4_Z_A[1] (49,7) -> (113,36)
Info:      setup  0.00  7.81 Source g_lane[1].record_fifo.r_filled_TRELLIS_FF_Q.DI
```
