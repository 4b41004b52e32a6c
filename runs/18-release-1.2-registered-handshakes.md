# Run 18: release 1.2 with registered handshakes, and the calibration region's legalisation

Run 17 left three worst paths on the committed seed, each a request or
handshake that crossed from one unit to another in one cycle, and the
static placer's strict legalisation ended on three of five seeds. This run
placed and routed the netlist of commit e0b344f with the floorplan of run 17
(run J), then the same netlist with the calibration region reduced to the
calibration's block RAMs and multipliers (commit 7af6f00, run K). Static
placer on two threads and router1, on a machine of 15 cores that also ran
the release suites and the CI set.

## Changes at commit e0b344f

- `sdram_ctrl`: `cmd_ready` and `wr_ready` are flops loaded with the next
  cycle's compare (the next counts formed with and without the accept,
  which selects between two compares). The write buffer is read into two
  free-running registers, one at the read pointer and one a word ahead, and
  the word sent is taken from one of them by whether a word left in the
  cycle before. Simulation checks compare each ready flop with its compare
  and each word sent with the word at the read pointer; a planted wrong
  select, a wrong queue room and a wrong pull ready each stopped the sdram
  bench with the check's message.
- `net_top`: the window-10 request, write flag, address and data pass one
  register stage inside the network before the split into the receive and
  service registers, so the answer comes a cycle later (the crossing port
  waits for it). The receive bench now holds the words until the answer as
  the port does and waits up to four cycles (228 passed, 0 failed; 84
  failed with the old bench, which took the answer in the next cycle).
- `calib`: each table's read request is a flop a cycle after the decode.
  The calibration bench's longest table read while frames run stayed at 23
  cycles (23 before), against the bound of 24.

Synthesis: LUT4 46,169 (46,122 before), TRELLIS_DPR16X4 1,165 (1,129),
flip-flops 55,998 (55,785). Suites passed in the working tree before the
commit: sdram 64, sdramtest 183, slice 6, calib 9, sensor 127, net 30,
net_rx 228, cornerturn 88, cdc 3,243, ctrl 1,461, top 117, faults 7, docs,
windows and lint, each with 0 failed.

## Run J, commit e0b344f, floorplan of run 17

| Placement | Seeds | Outcome |
|---|---|---|
| static | 6 | left the strict legalisation, routed in 78 minutes |
| static | 1, 2, 3, 5, 7, 8, 9, 10 | stayed in the strict legalisation for 35 to 70 minutes and were stopped |
| static | 4 | stayed in the analytic phase for about 110 minutes with the RAM overlap at 15.9% (the phase ends below 10%) and was stopped |
| heap | 1, 2, 4 | `Unable to find legal placement` for a calibration cell: `calibration.hist_raw0.issue_addr_LUT4_Z_6_B_TRELLIS_FF_Q`, `calibration.hist_joint.issue_addr_LUT4_Z_5_C_TRELLIS_FF_Q`, `calibration.hist_joint.choice_LUT4_Z_8` |
| heap | 3 | placed; 272,000 arcs were left after 33 minutes of routing, and it was stopped |

Seed 6, `scripts/pnr_report.py`:

```
  clock ctrl     57.29 MHz against   50.00 MHz  PASS
  clock det     103.76 MHz against   87.50 MHz  PASS
  clock eth     137.70 MHz against  125.00 MHz  PASS
  clock sdram   126.82 MHz against  133.33 MHz  FAIL
  clock sensor  138.12 MHz against  150.01 MHz  FAIL
  clock rx      175.04 MHz against  125.00 MHz  PASS
  hold: 0.327 ns (det, sensor) to 0.408 ns worst slack, every clock PASS
```

`scripts/crossing_report.py --netlist`: 22 passed, 0 failed. None of run
17's three worst paths is among the worst paths of seed 6. The eth clock
met with 10% to spare; its worst path now starts at the new register stage
(`network.port_addr`, at (70,15)) and runs through the split to a service
register's enable at (116,13). The new worst paths:

```
sdram: the self-test's start request, through a LUT placed at (23,86), into the other engine's enable
Info:   clk-to-q  0.40  0.40 Source sdram_test_window.start_request_TRELLIS_FF_DI_1.Q
Info:    routing  2.77  3.17 Net sdram_test_window.start_request_TRELLIS_FF_DI_1_Q[1] (24,39) -> (23,86)
Info:    routing  2.41  5.76 Net sdram_test_window.start_request_..._Z[1] (23,86) -> (22,47)
Info:      setup  0.00  7.89 Source g_sdram_test[0].engine.stage2_bad_..._TRELLIS_FF_Q_1.CE
sensor: a raw histogram's pipeline spread across its region, (61,65) to (9,86)
Info:    routing  3.69  4.09 Net calibration.hist_raw0.choice_..._B[0] (61,65) -> (9,86)
Info:      setup  0.00  7.24 Source calibration.hist_raw0.stage_add_..._TRELLIS_FF_Q.DI
```

## Legalisation probes: the same netlist without the calibration region

`nextpnr-ecp5 --no-route` with `flow/floorplan.py` minus the calibration
region (sensor and network regions kept), seeds 2, 3, 4 and 7: all four
left the strict legalisation, against none of the four with the region.
Seed 2's placement estimates (before routing, which run faster than the
estimates) were sdram 107.60, eth 108.33, det 79.15, ctrl 52.78 and sensor
93.19 MHz, against seed 6 with the region: 85.84, 110.95, 76.09, 41.43 and
86.63 MHz. A debug run of seed 2 with the region printed no line per cell
in the legalisation, so the stuck cell was not named by the static placer;
the heap placer named three calibration cells.

The reading: a region also takes free cells, and at 87% of the logic cells
the placer fills the calibration region with cells of other clocks. The
legaliser binds chains, RAMs and pairs first, for good, and nextpnr holds
every flip-flop of a logic tile to one clock and one LSR net, so a
calibration flip-flop (sensor clock, one of four reset nets) left for later
finds no tile in its region it may share. Without the region it may go
anywhere. The synthesized netlist has 66 groups of flip-flops by clock and
LSR net (60 LSR nets), 27 of them with 1 to 9 flops.

## Run K, commit 7af6f00, calibration block RAMs and multipliers held

`flow/floorplan.py` gives each region the cell types it holds; the
calibration region (columns 1 to 90, rows 56 to 93) holds its 54 block
RAMs and two multipliers and leaves its 7,766 logic cells to the placer.
`make regions`: 3 passed, 0 failed. Seeds 1 to 4 (`make seeds`, committed
seed 2) and 5 and 6 beside them, `PNR_TIMEOUT=9000`.

All six seeds left the strict legalisation within about 15 minutes (one
of nine that reached it with the region of run 17). The placer's estimates before
routing:

| Seed | sdram | eth | det | ctrl | sensor | rx |
|---|---|---|---|---|---|---|
| 1 | 76.02 | 104.81 | 81.95 | 48.54 | 59.26 | 117.41 |
| 2 | 91.17 | 100.25 | 79.86 | 55.35 | 65.81 | 115.73 |
| 3 | 81.84 | 103.47 | 78.30 | 47.40 | 63.73 | 109.45 |
| 4 | 80.17 | 109.13 | 87.67 | 56.53 | 55.20 | 142.27 |
| 5 | 97.06 | 108.33 | 91.19 | 49.26 | 57.57 | 118.27 |
| 6 | 88.58 | 106.26 | 75.37 | 46.44 | 68.03 | 120.03 |

The sensor estimates (55 to 68 MHz) are well below seed 6 of run J (86.63
MHz estimated, 138.12 MHz routed) and below the probe without any
calibration region (93.19 MHz on seed 2): with only its block RAMs held,
the calibration's logic is not kept beside them.

Routing was slower than in run J, with six seeds and two probes routing
side by side. After about 80 minutes seeds 1, 3, 4, 5 and 6 had 39,000 to
86,000 arcs left and seed 2 (committed) 238,000, with batches of 1,000
iterations taking up to 400 s.

The 9,000 s limit stopped all six seeds in routing: seeds 1 and 5 had
6,366 and 9,765 arcs left, seeds 3, 6 and 4 21,322, 43,425 and 60,010,
and the committed seed 2 229,863, with batches of 1,000 iterations taking
up to 1,175 s. No seed of run K has a routed figure.

Beside them, the probe floorplan without any calibration region routed
seed 3 in full (`scripts/pnr_report.py`): sdram 124.35 MHz (fail), eth
133.14, det 94.84, sensor 119.43 MHz (fail), ctrl 59.01, rx 165.59 MHz,
hold met, `scripts/crossing_report.py --netlist` 22 passed, 0 failed.
Seed 2 of that probe had 85,166 arcs left after 90 minutes of routing and
was stopped at landing.

`runs/placement.png` is drawn from run J seed 6.

## What this decides

- The three handshake paths of run 17 are gone on the one seed that
  routed; eth met there with 10% to spare. sdram (5% short) now misses on
  the self-test's start request and sensor (8% short) inside a raw
  histogram whose pipeline the region let spread over 50 columns.
- The calibration region with its logic held is what stops the static
  placer's strict legalisation (one of nine seeds that reached it with it, four of four
  without it, six of six with only its block RAMs and multipliers held).
  With only those held, the placer's sensor estimates fell by a fifth to a third,
  and with no calibration region the routed sensor clock of seed 3 was
  119.43 MHz, so the region must keep the logic beside the block RAMs in
  another way:
  a smaller region over fewer block-RAM columns, or the calibration's
  block RAMs placed next to its logic by the placer and held after.
- With six seeds and two probes side by side, router1 needed more than
  90 minutes per seed on this netlist, and the committed seed 2 congested.
  A closure run needs its seeds alone on the machine and four hours.

## Other runs at these commits

- Release suites (`python3 scripts/run_tests.py release --jobs 3`) in a
  clean clone at e0b344f: `6030 passed, 5 failed`. 40 suites passed,
  among them coverage (98.0%, 6,309 of 6,436 lines), netlist (29 passed,
  627 records against 627), xcheck, cdc_proof, fullsize, ctrl_timing,
  sdramtest_full and net_full_rate. `sensor_fallback` failed its two
  listed checks. `model` and `model7` found no pytest on the shell's
  Python; run again with the CI path (`/usr/bin/python3` with Debian's
  pytest) they passed 43 and 43. `top_release` stopped at its 5,400 s
  limit after 16 of its 30 cases; of those, reset_sensor failed 6 checks
  and reset_eth 1, the others passed.
- The four cases that `top_release` did not reach and that test the
  repairs of release 1.2 (calib_tables, reset_sdram_group,
  overflow_status, reset_eth_trace), run on their own at e0b344f: 162
  passed, 0 failed.
- reset_sensor and reset_eth alone: 80 passed, 7 failed at 317cf7e and at
  e0b344f alike. reset_sensor passes at 25685f9 (46 passed) and fails at
  5bfb979 (42 passed, 6 failed), reset_eth likewise (42 passed at
  25685f9; 41 passed, 1 failed at 5bfb979): the failures came with the
  reset release copies of 5bfb979. In reset_sensor the bench's read lands
  in unit cycle 0 or 3 after the release and never in cycle 1, so the bench
  resets the domain three times, and no frame is committed after that.
- CI (`.ci/run` in a fresh clone with an empty HOME) at 7af6f00:
  `5877 passed, 2 failed` in 18 min 55 s, the two listed
  `sensor_fallback` checks, while six seeds were placing.
