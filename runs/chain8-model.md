# Models and benches at chains of eight

The models, the lane bench and the top-level bench were brought to the
eight-state duration chains of the slower chemistry, with `PC_CHAIN_LEN=7`
keeping the seven-state build. The runs below decided that the fixed-point
widths stay as they are and showed which benches pass at each length.

## Widths at 36 states

`python3 -m model.agreement --out doc/model_agreement.rst` and
`python3 -m model.agreement --sweep --chain-len 8` ran on commit ca1f873.
The seven-state figures came out exactly as in release 1.0.

```
agreement: chains of 8, low: 13948 true pulses, 13856 fixed and 13858 float calls, 99.712% agree, 22 miss rows, metric spread 3666 of 16383 (6 s)
agreement: chains of 8, mid: 13975 true pulses, 13937 fixed and 13937 float calls, 99.957% agree, 3 miss rows, metric spread 5395 of 16383 (6 s)
agreement: chains of 8, high: 13992 true pulses, 13965 fixed and 13965 float calls, 100.000% agree, 0 miss rows, metric spread 5393 of 16383 (5 s)
agreement: chains of 7, low: 14925 true pulses, 14783 fixed and 14781 float calls, 99.811% agree, 16 miss rows, metric spread 3655 of 16383 (6 s)
```

| Figure | Chains of seven | Chains of eight | Limit |
|---|---|---|---|
| Largest transition cost (units) | 111 | 119 | 1,023 (TRANS_W 10) |
| Largest metric spread before the clamp (units) | 5,382 | 5,395 | 16,383 (METRIC_W 14) |
| Metrics clamped in the agreement runs | 0 | 0 | |
| Emissions at their limit, low, mid, high | 0.02%, 5.8%, 41.3% | 0.02%, 6.2%, 40.8% | 1,023 (EMIT_W 10) |
| Agreement at S = 16, low level over seeds 1 to 5 | 99.744% or more | 99.676% or more | 99.5% |

No width or normalization change was needed. The eighth position adds states
but no new kind of edge, and every dye state is entered from B3 directly, so
the spread stays where it was.

## Lane bench

`tb/lane/run.sh` and `PC_CHAIN_LEN=7 tb/lane/run.sh` with the bench of commit
c629df2, the RTL taken with `LANE_RTL` from `git archive` of each commit.

| Lane RTL | Chains of eight | Chains of seven |
|---|---|---|
| commit 661e88b | 27 passed, 0 failed, 2,063 cycles per group | 21 passed, 0 failed |
| commit 025fa40 | 27 passed, 0 failed | 21 passed, 0 failed |
| release 1.0 (9ddb44b) | 0 passed, 27 failed | 21 passed, 0 failed |

Release 1.0 fails every case at eight on `parameter bank has 243 hex digits,
det_params_t needs 233`, as it must. In a first run of it the four planted
faults of the snr_mid set still counted as caught, because the bench had
failed on the parameter width. Each plant now has to fail the check that it
targets (`every record matches`, `every context word matches` or `status
window matches`), and in the run above none of them counts as caught.

The four faulty models of the eighth-state cases change these outputs, and
the bench fails on each of them on the RTL of both commits:

| Plant | Records differing | Context words differing |
|---|---|---|
| eighth_state, walk_into_last | 967 | 56 |
| eighth_state, last_walk_edge | 66 | 29 |
| bank_eighth, bank_last | 39 | 24 |
| bank_eighth, last_entry_cost | 11 | 6 |

A fifth faulty model, `last_entry_cost` on eighth_state at the mid level,
changed no output, which is why bank_eighth runs at the low level.

## Top level

`tb/top/run.py --case bank_eighth --case baseline --case sensor_fault --case
bank_switch` on the bench of commit 7857c85 and the `rtl` folder of commit
661e88b ended `137 passed, 0 failed` in 15 minutes on four cores. bank_eighth
matched all 7,249 records with sets 0, 1, 1, 0, 0, 0, 0 per block. Replayed
through the runner's comparison with a model that decodes set 1 with set 0's
eighth-state costs, the same run gave
`FAIL bank_eighth replayed, set 1 with set 0's last-state costs: 7249 records against 7234 expected, 53 wells differ`.

The whole release set then ran on the same design and bench with
`TOP_BUILD=build/top_tb_release tb/top/run.py --set release` and ended
`486 passed, 0 failed` in 50 minutes on four cores.

| Case | Checks | Records |
|---|---|---|
| baseline | 31 passed | 4,537 bit-exact |
| sdram_stall | 29 passed | 4,478 bit-exact |
| sensor_stop | 31 passed | 5,703 bit-exact |
| sensor_fault | 32 passed | 4,599 bit-exact |
| sensor_reset | 32 passed | 4,624 bit-exact |
| overrun | 33 passed | 8,843 bit-exact |
| domain_resets | 34 passed | not compared (5 frame maps fit) |
| link_load | 32 passed | 4,575 bit-exact |
| reset_sensor | 41 passed | 4,609 bit-exact |
| reset_sdram | 40 passed | 1,242 and 3,704 bit-exact before and after |
| reset_eth | 37 passed | 4,529 bit-exact |
| reset_det | 39 passed | 17 groups as usual, 7 restarted after block 0 |
| bank_switch | 37 passed | 7,306 bit-exact |
| bank_eighth | 35 passed | 7,249 bit-exact |

The counts of each case include its runner checks. The build and tool
checks (3) make up the total.

`PC_CHAIN_LEN=7 tb/top/run.py` built the seven-state image of the same
design (build `default_chain7`) and ran the short set: `65 passed, 0 failed`,
baseline with 4,804 and sensor_fault with 4,872 records bit-exact, the counts
of release 1.0.

## Planted fault of the lane

Row 3 of `tests/mutants.csv` (`tag[3].frame == 7'(BLOCK_COMMIT - 1)` turned
into `!=` in line 384 of `det_pulse.sv`) still names its line in commits
661e88b and 025fa40. Planted by hand into a copy with the `rtl` folder of
661e88b, it made `tb/lane/run.sh` end `9 passed, 18 failed` at eight: every
case but dead_block failed. `scripts/mutants.py` itself was not run.

## Not run

The coverage run, the netlist smoke test and the full-size lane run were not
made at either length.
