# Floorplan and DSP registers

The second full-image run added the floorplan regions of `flow/floorplan.py`,
the emission multipliers with their registers inside the MULT18X18D, and the
first timing pass over the corner turn (runs 6 to 12 of
`runs/cornerturn-ooc.md`). Seeds 1 and 2 ran side by side; routing took 11
minutes instead of 34.

| Clock | Target | Seed 2 before (run 02) | Seed 1 | Seed 2 |
|---|---|---|---|---|
| ctrl | 50 MHz | 87.6 | 106.2 | 111.7 |
| det | 87.5 MHz | 74.1 | 99.3 | 102.5 |
| eth | 125 MHz | 141.1 | 136.9 | 134.3 |
| sdram | 133.3 MHz | 65.5 | 97.9, failed | 100.2, failed |
| sensor | 150 MHz | 132.6 | 139.9, failed | 158.9 |

| Resource | Seed 2 |
|---|---|
| TRELLIS_COMB | 50,679 of 83,640 (60%) |
| TRELLIS_FF | 40,856 (48%) |
| DP16KD | 126 of 208 (60%) |
| MULT18X18D | 76 of 156 (48%) |

No hold or min-time violation was printed, and the worst routed delay of all
18 crossing pairs stayed below the faster of the two periods.

## What limits each clock

sdram, seed 2 (9.98 ns): from the SDRAM controller's ready logic into the
corner turn, through its marker pop into its clear logic.

```
route 0.65  sdram_a.accept_write ... -> sdram_a.exec_write ...
route 1.51  corner_turn.g_device[0].device.cmd_source -> corner_turn.marker_pop
route 2.47  corner_turn.marker_pop -> corner_turn.clear ...
```

sensor, seed 1 (7.15 ns): from the pixel FIFO's write flags through the
conditioning overflow logic into the calibration tap.

```
clk-to-q 0.40  pixel_fifo.w_need
route    1.33  -> pixel_fifo.w_full
route    0.81  sensor_path.cond.lost -> calibration.cond_valid ...
```

det, seed 2 (9.75 ns, passing): from a lane's group-done flag through the
bank-in-use inputs into the write enable of a parameter bank.

## Fixes for the next run

- A stream slice in front of the pixel FIFO gives the sensor side a
  registered ready.
- The corner turn registers what it takes from the SDRAM controllers before
  wide decisions (second timing pass, in progress).
- The bank-in-use flags now include the corner turn's `bank_busy`.
