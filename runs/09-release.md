# Run 09: release 1.0

Run 08 left the committed seed (2) meeting every clock and seeds 1, 3 and 4
each missing one or two. Each failing path had its own cause, and every fix
below went into one netlist, which was then run on all four seeds.

| Seed of run 08 | Clock | Path | Cause | Fix (commit) |
|---|---|---|---|---|
| 1, 3 | sdram | slice `lane_reset` -> `out_fetch` -> `ring_words` carry | the slice's one copy of the det reset sat near its source in the middle of the die | two local stages in each slice, with a copy of the second for the lane output (1a4331a) |
| 2 | sdram | slice B `release_chain` -> SDRAM controller A | Yosys merged the top-level sdram reset synchronizer into slice B's release chain, so both controllers were released from beside slice B | each device, its controller and its lane's queue ends released by its slice's synchronizer (7759085) |
| 1, 2, 3 | sensor | pixel queues' write-side flags -> conditioning's lost and abort logic -> calibration input | `pix_ready` was the AND of both queues' ready | a two-word stage in the split, so `pix_ready` comes from local flops (6a5b636) |
| 4 | sensor | register crossing `lb_wdata` -> trace list-length split -> `front_rest` | seven LUT levels behind the crossing's flops | trace capture's bus request registered first (f4dac72) |

Run 08 had kept each slice's copy of `lanes_reset` with a `keep` attribute
on its always block. That was not what kept them apart: a test of Yosys 0.69
shows it merging equal flops whether they carry `keep` or not, and in the
first synthesis of this change the lane output's copy was merged into
`lane_reset`. The slices' copies stay apart because each slice has its own
reset. The output copy now has no reset, so it differs from `lane_reset`,
and `scripts/check_copies.py` fails the synthesis stage when any of these
copies is merged (it failed on that first netlist and on the one of
cb752a0).

## Release run

`make release` ran from a clean clone of commit 9ddb44b with an empty build
folder: four seeds side by side (static placer, the floorplan of run 07, no
allow-fail option), the bitstream, and the release tests. The design files of
9ddb44b are those of 4a2930d. Its first release run (on 4a2930d itself)
gave the same place-and-route figures, since nextpnr is deterministic on one
netlist.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sdram | 133.33 | 133.69 | 142.29 | 137.44 | 149.50 |
| eth | 125 | 122.82, fail | 129.28 | 143.93 | 119.67, fail |
| det | 87.5 | 94.75 | 92.95 | 97.15 | 98.01 |
| sensor | 150.01 | 158.25 | 158.65 | 155.11 | 164.53 |
| ctrl | 50 | 83.97 | 79.29 | 81.96 | 85.12 |
| worst hold slack (ns) | | 0.408 | 0.327 (eth) | 0.408 | 0.327 (det) |

Fmax after routing from nextpnr's log, the hold slack from
`scripts/hold_report.py`, both as printed by `scripts/pnr_report.py`.

```
committed seed 2: PASS, other seeds passing: 1 of 3
```

The sdram clock now meets on every seed (133.69 to 149.50 MHz, against 122.96
to 141.20 in run 08) and the sensor clock on every seed (155.11 to 164.53
MHz, against 143.88 to 156.20). Seeds 2 and 3 meet every clock, so the rule
of the committed seed and one of three others is met. nextpnr wrote the
configuration of seed 2 and `ecppack --compress` packed it into 1,564,605 bytes (not committed). All 16
clock-domain pairs of seed 2 have their worst routed path below the faster
period (`scripts/crossing_report.py`, 16 passed, 0 failed). The placement
picture of seed 2 is `runs/placement.png`.

The misses of seeds 1 and 4 are on the eth clock, in the read side of two
crossing FIFOs with the `READ_REG` stage:

```
seed 1 eth (8.14 ns): trace_fifo.r_flush -> r_port -> stage issue LUT (79,27) -> r_pop (46,27) -> r_filled    1.84 ns logic, 6.31 ns routing
seed 4 eth (8.36 ns): g_lane[1].record_fifo.r_flush -> r_port -> stage issue LUT (123,28) -> stage counters  1.84 ns logic, 6.52 ns routing
```

The stage's issue term (`core_rd_valid && room`) feeds both the FIFO core's
pop beside the block RAM and the stage's counters beside the reader. Where the
RAM is placed 30 columns from the reader, the placer puts that term beside
the reader, and the pop makes the trip twice in one cycle. The eth domain
alone reaches 177.8 to 181.9 MHz, because there the RAM and the reader sit
together.

## Release tests

The release set ran after the bitstream, six suites at a time (`python3 scripts/run_tests.py release`):

| Suite | Passed | Failed | Time (s) |
|---|---|---|---|
| pins | 4 | 0 | 3 |
| lint | 2 | 0 | 9 |
| agreement | 3 | 0 | 11 |
| sensor_port | 10 | 0 | 14 |
| slice | 4 | 0 | 12 |
| model | 31 | 0 | 22 |
| lane | 21 | 0 | 29 |
| calib | 8 | 0 | 13 |
| sensor | 45 | 0 | 24 |
| split | 12 | 0 | 16 |
| net | 26 | 0 | 68 |
| split_faults | 6 | 0 | 100 |
| synth | 1 | 0 | 14 |
| sdram | 62 | 0 | 183 |
| cornerturn | 71 | 0 | 218 |
| ctrl | 784 | 0 | 204 |
| cdc | 3,243 | 0 | 265 |
| ctrl_timing | 19 | 0 | 79 |
| xcheck | 30 | 0 | 238 |
| top | 65 | 0 | 316 |
| net_full_rate | 10 | 0 | 652 |
| faults | 5 | 0 | 526 |
| clocks | 25 | 0 | 0 |
| hold | 9 | 0 | 2 |
| docs | 7 | 0 | 2 |
| cdc_proof | 4 | 0 | 777 |
| fullsize | 34 | 0 | 505 |
| coverage | 51 | 0 | 860 |
| top_release | 451 | 0 | 2279 |
| netlist | 27 | 0 | 3978 |

The run ended with `5070 passed, 0 failed`.

The first release run, on commit 4a2930d, failed two suites of its test
phase, both in the test harness. The short top-level set's `baseline` case
failed "run log complete": `make release` runs the short set and the release
set side by side, and both built the same bench and wrote the same cases into
`build/top_tb`, so one run read a received log that the other was rewriting.
Commit 817385c (bec1465 on main) gives the release set its own folder
(`TOP_BUILD`). The FIFO proof was stopped at its suite limit of 1,200 s during
its first sby task, beside two place-and-route runs. Its four tasks took
777 s in the run above, and the limit is now an hour (9ddb44b). Every other
suite of that run passed, among them the netlist smoke test (27 passed, 0
failed), coverage (96.9%) and the release set of the top-level bench (451
passed, 0 failed).

## Candidates after 4a2930d

Three later netlists were run the same way, each with `make release` from a
clean clone. None of them is in the release.

| Candidate | Commit | Changes after 4a2930d | Result |
|---|---|---|---|
| d | 3193fde | staged SDRAM intake (11b5af2), slice number register and pixel queue read stage (2463e7c), write-back intake flags (c369929) | seed 1 meets every clock. Seed 2 misses sensor (148.92 MHz), seed 3 eth (122.73), seed 4 eth, det and sensor (123.76, 84.53, 137.44) |
| e | 0b01972 | as d, and the read stage counting an issue a cycle late (c1350ec) | the static placer's strict legalisation did not end in 36 minutes on any of the four seeds (stopped) |
| m | 8ab98a4 | staged SDRAM intake and slice number register, without the write-back flags or the read-stage change | seed 1 meets every clock. Seeds 2 and 3 miss eth (121.77 and 124.33 MHz), seed 4 was stopped while routing |

Candidate m's eth misses are the same read-stage round trip as above, in the
record FIFOs (8.21 and 8.04 ns). Candidate d's other misses are on paths that
were not late before: the calibration histogram's read data into its adder
on seed 2, the trace list-length split behind its new request register on
seed 4 (7.28 ns), and the detector's group setup mask on seed 4 (11.83 ns).
Every change of the corner turn moves the placement of every unit, because
Yosys names many LUTs of the lanes and the sensor path after other signals,
and the region patterns of `flow/floorplan.py` then match different cells
(about 600 fewer sensor-path LUTs in candidate e than in d).

Candidate e's change to `async_fifo` (c1350ec) counts an issue in the read
stage a cycle late and keeps one entry for it, so that the issue term drives
only the core's pop and the first flop of the read. It passed the FIFO bench
(3,243 passed, with the same change at the old room threshold failing 7,719),
the network, top-level and corner-turn benches. Its netlist never left
strict legalisation. The heap placer named the cell it could not place:

```
ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_1377$CCU2_COMB0' of type 'TRELLIS_COMB' after 10001 attempts
```

That cell is the feed-in the packer adds to the carry chain of the record
packetizer's pending count, whose own cells match the network region while
the feed-in matches no pattern. Giving every cell of a chain the region of
the chain (commit c0e71f3) did not help: its run stopped in strict
legalisation again after 13 minutes and was ended. The cause is therefore
not found, and the read-stage change and the chain rule are not in the
release.

The changes of the candidates stay on their commits: 11b5af2 (branch
`sdramins`), 2463e7c, c369929 (branch `wbgate`), and c1350ec and c0e71f3
(branch `readreg`). Main had taken in 11b5af2 and 2463e7c and took them back
out for the release (commits d019e5d and 9604a7b), so its design files are
those of 9ddb44b.

## Not checked

Seed 4 of candidate m and every seed of candidates e and c0e71f3 were stopped
before they ended. The candidates' test phases did not run, because `make
release` stops when the seeds fail. Clock skew and fast corners are not in
the hold figures (`doc/clocks.rst`, Hold).
