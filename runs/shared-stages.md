# Shared stages in the corner turn

Release 1.0 kept three pieces of logic twice: the pixel split's two-word
stage beside `stream_slice`, each slice's release chain beside `reset_sync`,
and the MULT18X18D model in the unit models and in the netlist bench. Each
is now one module, instantiated where the copy was.

## Pixel split stage

The split now instantiates `stream_slice` with a new `clear` input, driven
by the inverse of the split's open flag. Every other `stream_slice` ties
`clear` low. A Yosys equivalence check of the split of release 1.0 against
the new one (`async2sync`, `equiv_make`, `equiv_simple -seq 2`,
`equiv_induct -seq 2`) proved all 162 `$equiv` cells. The new stage's
`stage.skid_valid` and `stage.skid_data` were renamed to the old names first,
so that `equiv_make` pairs every register:

```
Found 162 $equiv cells in equiv:
  Of those cells 162 are proven and 0 are unproven.
  Equivalence successfully proven!
```

The same check on a copy with `clear` tied low left 3 cells unproven
(`send`, `out_valid` and `skid_valid`) and failed.

## Release chains

The first `make synth` with each slice releasing itself through
`reset_sync` failed in `scripts/check_copies.py`:

```
FAIL: corner_turn.g_slice[1].release_sync.chain[0] shares its flip-flop corner_turn.g_slice[1].release_sync.chain_TRELLIS_FF_Q with corner_turn.g_slice[0].release_sync.chain
FAIL: corner_turn.g_slice[1].slice.lane_reset_in[0] shares its flip-flop corner_turn.g_slice[1].slice.lane_reset_in_TRELLIS_FF_Q with corner_turn.g_slice[0].slice.lane_reset_in
2 passed, 2 failed
```

Yosys merged the two equal chains, and then the slices' lane reset copies,
which now had one reset. The inline chain of release 1.0 had `keep` on its
always block. A test with two instances of a two-flop chain showed Yosys 0.69
keeping 4 flip-flops with `keep` on the always block and 2 with it on the
variable or without it. `reset_sync` now has `keep` on its always block.

| Netlist of `make synth` | LUT4 | CCU2C | TRELLIS_FF | check_copies |
|---|---|---|---|---|
| release 1.0 (run record Resources per unit) | 36,412 | 6,095 | 47,120 | 4 passed |
| `reset_sync` without `keep` | 36,413 | 6,095 | 47,104 | 2 passed, 2 failed |
| `reset_sync` with `keep` | 36,388 | 6,081 | 47,120 | 4 passed, 0 failed |

The other `reset_sync` instances (sensor, eth, det and ctrl) are each on
their own clock, so `keep` has nothing to hold apart there. The LUT and carry
counts differ by under 0.1% because the stage and the chain are named and
ordered differently for ABC.

## Benches

| Suite | Result |
|---|---|
| split | 12 passed, 0 failed |
| split_faults | 6 passed, 0 failed (`no-empty` and `ready-from-queues` rewritten for the new text) |
| slice | 6 passed, 0 failed (two new cases: a clear empties a full stage in one cycle, traffic after it is in order) |
| cornerturn | 71 passed, 0 failed |
| cdc | 3,243 passed, 0 failed |
| lane | 21 passed, 0 failed |
| top (CI cases baseline and sensor_fault) | 65 passed, 0 failed |
| netlist | 27 passed, 0 failed, 660 records bit-exact (run record Netlist smoke test build) |
| xcheck (Icarus, with the one MULT18X18D model) | 30 passed, 0 failed |
| lint, and synth (`make pack`) | 2 passed and 1 passed, 0 failed |

The clear case of the slice bench failed (`FAIL: clear, full before 1, empty
after 0`, and 1,830 order errors in the case after it) on a copy of
`stream_slice` without its clear branch.

The MULT18X18D model of the netlist bench, now the only one, gave the
products of the old unit model for `dsp_mult`'s configuration (input and
output registers on CLK0, signed operands) in a short check under Icarus and
Verilator.

## Not run

Place and route of the changed image was not run, so the effect of the new
names on the placement is not known. The release set was not run. The CI
set (`python3 scripts/run_tests.py ci`) passed at commit b22233a with `4447
passed, 0 failed`.
