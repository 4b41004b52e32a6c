# Every clock but sdram

Commit 2e84e85 was built from a clean worktree, four seeds side by side, with
the floorplan. Against run 04 it adds the registered ready in front of the
trace FIFO, the registered bank-in-use flags, `lanes_reset`, and the corner
turn's second timing pass (registered controller and stream inputs).

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| ctrl | 50 MHz | 110.6 | 113.3 | 112.6 | 110.8 |
| det | 87.5 MHz | 109.6 | 118.0 | 104.9 | 113.7 |
| eth | 125 MHz | 127.7 | 131.4 | 128.3 | 139.5 |
| sdram | 133.33 MHz | 118.4, failed | 114.8, failed | 110.8, failed | 116.7, failed |
| sensor | 150 MHz | 152.1 | 165.0 | 162.5 | 157.4 |

| Resource | Used | Device |
|---|---|---|
| TRELLIS_COMB | 51,522 | 83,640 (61%) |
| TRELLIS_FF | 41,274 | 83,640 (49%) |
| DP16KD | 128 | 208 (61%) |
| MULT18X18D | 76 | 156 (48%) |
| I/O | 151 | 365 |
| EHXPLLL | 3 | 4 |

No hold or min-time violation was printed. On seed 1 the worst routed delay
of each of the 18 crossing pairs was below the faster of its two periods.
`runs/placement.png` is seed 1.

## What limits sdram

Every seed's worst sdram path lies inside the corner turn or between it and
the pixel FIFO's read side, with 1.7 to 2.0 ns of logic and 6.4 to 7.2 ns of
routing:

```
seed 1  8.45 ns  corner_turn.clear -> pixel_fifo.r_port ...
seed 3  9.03 ns  corner_turn.g_device[0].device.accept -> ...sent_group[0]
seed 4  8.57 ns  corner_turn.g_device[0].device.ctx_read_value -> ...
```

The corner turn was not in a floorplan region, and its two device halves
spread over rows 25 to 78 between the lanes. The next run holds it in the
middle of the left half.
