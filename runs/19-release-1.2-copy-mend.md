# Run 19: release 1.2 closure with the sensor copy mend

Run 18 left the release 1.2 image with one routed seed (run J seed 6,
sdram and sensor missed) and a calibration region whose held logic stopped
the static placer's strict legalisation on most seeds. This run is the
closure attempt of release 1.2 on the netlist with the mend of the sensor
control's copy: `make release` from a clean clone of commit dba11de with an
empty build folder, seeds 1 to 4 (committed seed 2), static placer on two
threads, router1, no allow-fail option, `PNR_TIMEOUT` 12,600 s.

## Changes since run 18

- `sensor_ctrl` (commit cd8e749): the copy of the receiver's learned
  alignment is refused when the sensor domain's reset from the reset
  sequencer was low at any of the last eight ctrl edges. A reset between
  the rise of `rx_trained` and the copy had cleared the learned values
  first, so a zero alignment was saved with `restore_en` set. Sensor bench
  domain reset cases: 78 passed, 0 failed at three seeds; 50 passed, 29
  failed on the RTL before the mend.
- Floorplan (commit dba11de): the calibration region holds the
  calibration's block RAMs, multipliers and LUTs (3,835 cells with the
  chain feed cells) and leaves its 3,954 flip-flops free.

Synthesis of cd8e749 (`make synth`, 2 min 49 s): `scripts/check_copies.py`
12 passed, 0 failed.

## Placement probes of the calibration region

Placement only (`--no-route`), netlist of cd8e749, static placer on two
threads, six probes side by side. The placer's estimates in MHz (before
routing, which runs faster than these):

| Floorplan | Seed | Legalised | sdram | eth | det | ctrl | sensor | rx |
|---|---|---|---|---|---|---|---|---|
| calibration LUTs held, flip-flops free | 1 | yes | 74.96 | 103.47 | 77.03 | 47.95 | 52.70 | 123.72 |
| calibration LUTs held, flip-flops free | 2 | yes | 76.02 | 93.84 | 80.72 | 46.31 | 73.25 | 121.85 |
| calibration LUTs held, flip-flops free | 3 | yes | 66.88 | 99.63 | 83.58 | 52.47 | 52.51 | 119.15 |
| calibration LUTs held, flip-flops free | 4 | yes | 87.62 | 100.88 | 83.75 | 57.50 | 65.28 | 128.65 |
| no calibration region | 2 | yes | 55.01 | 114.48 | 86.73 | 53.69 | 73.62 | 137.42 |
| no calibration region | 4 | yes | 97.12 | 102.16 | 73.66 | 49.40 | 53.39 | 142.73 |

Against run 18: run J seed 6 (logic and flip-flops held) was estimated at
85.84 (sdram) and 86.63 MHz (sensor) and is the only seed of ten that
legalised with that region. Every seed legalised with the flip-flops free,
so the region of commit dba11de was taken for the closure run. Its sensor
estimates are no better than those of run K (block RAMs and multipliers
only).

## Closure run, `make release` at commit dba11de

Synthesis and placement of the four seeds ended about 17 minutes after
the start; every seed left the strict legalisation. Routing was slow on
every seed: after 50 minutes 81,000 to 147,000 arcs were left, and
batches of 1,000 iterations took up to 589 s. The release suites ran
beside the seeds for the first 2 h 7 min (below).

| Seed | Outcome |
|---|---|
| 1 | routed, 3 h 7 min for placement and routing |
| 2 (committed) | stopped at the 12,600 s limit in routing, 42,811 arcs left |
| 3 | stopped at the limit, 78,402 arcs left |
| 4 | stopped at the limit, 48,988 arcs left |

Seed 1, `scripts/pnr_report.py`:

```
  clock ctrl     66.89 MHz against   50.00 MHz  PASS
  clock det     104.23 MHz against   87.50 MHz  PASS
  clock eth     143.18 MHz against  125.00 MHz  PASS
  clock sdram   110.31 MHz against  133.33 MHz  FAIL
  clock sensor   80.43 MHz against  150.01 MHz  FAIL
  clock rx      173.49 MHz against  125.00 MHz  PASS
  hold: 0.408 ns worst slack on every clock, PASS
```

`scripts/crossing_report.py --netlist` on seed 1, run by hand: 22 passed,
0 failed. `make release` ended after 3 h 33 min with exit status 2 and the
report's last line

```
committed seed 2: FAIL, other seeds passing: 0 of 3
```

so it ran neither the crossing report nor the release suites and packed no
bitstream (the Makefile keeps no configuration of a seed that fails).

The worst sensor path runs from the calibration's enable across the die to
a flip-flop of the joint histogram placed at (74,9), in
the network's corner:

```
Info:   clk-to-q  0.40  0.40 Source calibration.enable_TRELLIS_FF_Q.Q
Info:    routing  3.14  3.54 Net calibration.cond_valid_TRELLIS_FF_DI_Q[2] (39,7) -> (7,35)
Info:    routing  3.04  6.76 Net calibration.hist_joint.issue_addr_LUT4_Z_10_C[2] (7,35) -> (20,80)
Info:    routing  5.15  12.43 Net calibration.hist_joint.issued_read_TRELLIS_FF_Q_DI_LUT4_D_Z (20,80) -> (74,9)
Info:      setup  0.00  12.43 Source calibration.hist_joint.issued_read_TRELLIS_FF_Q_DI_LUT4_D_Z_TRELLIS_FF_CE.CE
Info: 0.94 ns logic, 11.50 ns routing
```

Of the calibration's 3,954 free flip-flops, 3,693 were placed inside its
region and 261 outside, 170 of them above row 40 or right of column 100;
3,777 of its 3,779 LUT cells are inside. The worst sdram path is the
write buffer of `sdram_b`, whose distributed RAM the placer put at (52,45)
between the read pointer at (24,89) and its output register at (8,92)
(9.06 ns, 8.31 ns of it routing).

## What this decides

- Freeing the calibration's flip-flops makes the region legalise (four of
  four seeds, against one of ten with them held), but the legaliser then
  scatters a few hundred of them across the die, the sensor clock falls to
  80.43 MHz on the one routed seed (138.12 MHz on run J seed 6), and
  routing was slow: three of four seeds did not finish in 3.5 hours.
- The finished layout of release 1.2 that came closest is still run J
  seed 6 of run 18 (commit e0b344f). The last closed image is release 1.1
  (commit dbc8624).
- The calibration needs a floorplan in which its flip-flops stay beside
  their LUTs and block RAMs without other clocks' cells taking the tiles,
  or fewer control sets, before another closure run.

`runs/placement.png` is drawn from seed 1 of this run.

## Other runs at these commits

- Release suites (`python3 scripts/run_tests.py release --jobs 3`) in a
  clean clone of commit 579f0e6 (the design files of cd8e749, with the
  top-level bench's reset fixes): `7287 passed, 3 failed` in 2 h 7 min.
  `sensor_fallback` failed its two listed checks and `top_release2` one
  check, reset_eth's missing record. All 28 release cases ran in the three
  parts (401, 338 and 358 checks); reset_sensor passed. Coverage 98.0%
  (6,313 of 6,439 lines), netlist smoke test 30 passed, xcheck 30,
  cdc_proof 4, fullsize 34, sdramtest_full 30, net_full_rate 10, `model`
  and `model7` 43 each, sensor 199, each with 0 failed.
- CI (`.ci/run` in a fresh clone of commit 40c617c with an empty HOME):
  `5950 passed, 2 failed` in 16 min 55 s, the two listed `sensor_fallback`
  checks, exit 0.
