# Four seeds from a clean checkout

Commit 20a92c5 was built from a clean worktree (`make synth`, then seeds 1 to
4 of `make pnr` side by side, with the floorplan). This commit adds the
registered ready in front of the pixel FIFO and the corner turn's timing pass
up to run 16 of `runs/cornerturn-ooc.md`. Placement and routing took about
20 minutes per seed.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| ctrl | 50 MHz | 106.2 | 105.9 | 112.3 | 107.1 |
| det | 87.5 MHz | 97.7 | 105.1 | 95.6 | 98.9 |
| eth | 125 MHz | 133.8 | 140.5 | 134.1 | 136.2 |
| sdram | 133.33 MHz | 114.9, failed | 111.6, failed | 111.4, failed | 109.4, failed |
| sensor | 150 MHz | 148.0, failed | 146.8, failed | 153.9 | 159.4 |

Every seed used 50,895 TRELLIS_COMB (60%), 126 DP16KD (60%) and 76
MULT18X18D (48%). No hold or min-time violation was printed, and on seed 1
the worst routed delay of each of the 18 crossing pairs stayed below the
faster of its two periods.

## What limits each clock

sdram (8.7 to 9.0 ns on seeds 1 and 2): inside the corner turn, from the
marker pop into the clear logic.

```
route 2.06  corner_turn.marker_pop ... -> corner_turn.clear ...
route 1.62  corner_turn.marker_pop ... -> corner_turn.marker_pop ...
```

sensor (6.8 ns on seeds 1 and 2): trace capture's output queue, whose pop
waits for the trace FIFO's write flags, the same pattern as the pixel FIFO
before run 04.

```
route 0.99  trace_fifo.w_need -> trace_fifo.w_port
route 1.35  trace_fifo.w_port -> trace.queue_pop
route 1.04  trace.queue_pop -> trace.hit ...
```

## Fixes for the next run

- A stream slice in front of the trace FIFO gives trace capture a registered
  ready.
- The corner turn's marker pop and clear logic are split further (second
  timing pass).
