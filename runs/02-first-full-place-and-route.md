# First place and route of the whole image

The first complete image (every unit, the corner-turn engine included, the
stream slices on every crossing FIFO) was synthesized with
`synth_ecp5 -nowidelut` and placed and routed at full size with
`nextpnr-ecp5 --placer static`, no floorplan, four seeds side by side. The
router made slow progress on every seed. Seed 2 finished after 34 minutes of
routing, seeds 1 and 4 were stopped after 28 minutes with more than 200,000
arcs still to route, and seed 3 was stopped when the floorplanned run below
replaced it. Seed 2's figures are the ones reported here.

| Resource | Used | Device |
|---|---|---|
| TRELLIS_COMB | 50,530 | 83,640 (60%) |
| TRELLIS_FF | 42,033 | 83,640 (50%) |
| DP16KD | 126 | 208 (60%) |
| MULT18X18D | 76 | 156 (48%) |
| I/O | 151 | 365 |
| EHXPLLL | 3 | 4 |

| Clock | Seed 2 placed | Seed 2 routed | Target |
|---|---|---|---|
| ctrl | 62.0 MHz | 87.6 MHz | 50 MHz |
| det | 55.3 MHz | 74.1 MHz | 87.5 MHz, failed |
| eth | 127.3 MHz | 141.1 MHz | 125 MHz |
| sdram | 53.6 MHz | 65.5 MHz | 133.3 MHz, failed |
| sensor | 91.2 MHz | 132.6 MHz | 150 MHz, failed |

No hold or min-time violation was printed. The worst routed delay of each
of the 18 crossing pairs was below the faster of its two periods.

## Causes

The placement spread every unit over the die. The 10th to 90th percentile of
lane 0's cells spanned rows 13 to 86 and lane 1's rows 31 to 80, so the two
lanes interleaved, and the sensor path spanned columns 3 to 118 although its
pins are on the left edge. Routing congestion followed.

The det path was an emission multiplier whose operands and product were
fabric registers far from the DSP row:

```
route 5.35  g_lane[0].detector.u_acs.g_emit[4].u_emit.q1 -> ...u_emit.p11 (MULT18X18D)
route 4.69  ...u_emit.p11 (MULT18X18D) -> ...u_emit.s11
```

The sdram path (15.3 ns) ran from the corner turn's write queue RAM through
its status and window logic. The engine alone reaches only 107 MHz out of
context, so its timing is reworked on its own first.

The sensor path (7.5 ns) ran from the calibration unit's clear flag through
the update logic of another histogram into the register read data, with
4.4 ns of one route.

## Fixes for the next run

- `flow/floorplan.py` constrains each lane to its half of the die with its
  RAM and multiplier rows, the sensor path and trace capture beside bank 7,
  calibration to the lower-left quadrant and the network beside bank 2. A
  placement-only run with the same netlist moved the placer's estimates from
  63.3 to 79.9 MHz (det) and from 85.4 to 109.1 MHz (sensor), and the total
  wire length from 425,000 to 395,000.
- The emission multipliers keep their operand and product registers inside
  the MULT18X18D, with the same latency.
- The corner turn is being pipelined out of context.
