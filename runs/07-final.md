# Last run of the session

Commit a048967 was built from a clean worktree (`make synth`, then seeds 1
to 4 of `make pnr` side by side, with the floorplan of run 05). Against run
05 it adds the corner turn's fault fixes and the rest of its second timing
pass (runs 17 to 23 of `runs/cornerturn-ooc.md`).

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| ctrl | 50 MHz | 105.7 | 107.2 | 104.9 | 105.4 |
| det | 87.5 MHz | 105.9 | 111.9 | 102.5 | 103.2 |
| eth | 125 MHz | 129.8 | 133.1 | 126.4 | 136.9 |
| sdram | 133.33 MHz | 122.4, failed | 123.3, failed | 113.7, failed | 121.7, failed |
| sensor | 150 MHz | 160.6 | 158.6 | 158.5 | 163.9 |

| Resource | Used | Device |
|---|---|---|
| TRELLIS_COMB | 51,690 | 83,640 (61%) |
| TRELLIS_FF | 41,294 | 83,640 (49%) |
| DP16KD | 128 | 208 (61%) |
| MULT18X18D | 76 | 156 (48%) |
| I/O | 151 | 365 |
| EHXPLLL | 3 | 4 |

No hold or min-time violation was printed. On seed 1 the worst routed delay
of each of the 18 crossing pairs was below the faster of its two periods.
`runs/placement.png` is seed 1.

Four clocks meet on every seed. The sdram clock misses on every seed, so
nextpnr wrote no configuration and no bitstream was packed. Its worst paths
are about 8.1 ns with 1.7 ns of logic, inside the corner turn's first device
or from SDRAM A's queue into it:

```
seed 1  8.17 ns  sdram_a.inserted ... -> corner_turn.g_device[0].device.sent_group[7]
seed 2  8.11 ns  corner_turn.g_device[0].device.ctx_bits ... -> ...ctx_read_value
```

Three attempts at the sdram clock have now been made: two timing passes over
the corner turn (runs 04 to 05 and this run) and a floorplan region for it
(run 06, withdrawn). The best figure is 123.3 MHz.
