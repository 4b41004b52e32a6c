# Netlist smoke test build

On another machine, `make release` from a clean clone of release 1.0 passed
every suite but the netlist smoke test. The test synthesized the design
again (13 minutes), Verilator's C++ build of the netlist bench took 69
minutes beside the other release suites, and the suite's limit of 5,400 s
stopped the run after 32 of its 40 frames.

## Cause

The Verilog netlist of the bench is 51 MB, and Verilator writes 106 MB of
fast and 77 MB of slow C++ for it. With `--binary -j N` Verilator joins the
files into N groups for each kind and compiles each group as one unit, the
fast ones at `-Os`. Every group holds functions of 8,000 to 18,000 lines,
and gcc took 59 minutes on one of them against 3 to 13 on the others, so
most of the build waited for one compiler process. Which code in that group
makes gcc slow was not found. On this machine, with 4 jobs:

| Group (fast code) | Size (MB) | Compiled |
|---|---|---|
| 0 | 29.5 | 09:37:58 to 09:49:33 |
| 1 | 27.2 | 09:37:58 to 10:36:24 |
| 2 | 23.7 | 09:37:58 to 09:50:57 |
| 3 | 25.4 | 09:37:58 to 09:41:25 |

## Fix

`tb/top/netlist.sh` now has Verilator split the code into files of about
5,000 statements and functions of about 1,000 (`--output-split 5000
--output-split-cfuncs 1000`) and compile every file on its own
(`--output-groups 0`), 878 files in all, so the jobs stay busy to the end.
The fast code stays at `-Os` and the slow code at `-O0`. The synthesis, the
build and the run each have a limit of their own (1,500, 1,800 and 1,800 s),
and a step that reaches its limit fails with its name. The netlist and the
build are kept while their inputs are unchanged.

The netlist of `make synth` is not used, because it is built for the full
frame of 384 by 512 wells. The bench runs 40 frames of 384 wells, and its
netlist must be synthesized with the bench's parameters.

## Results

All runs were on this machine (15 cores), shared with other jobs at a load
average of 8 to 28. Before is the script of release 1.0 with its 8 build
jobs cut to 4, on the design of release 1.0. The others are the new script
on the design files of commit 991a646 (the shared stages of the corner
turn), first with the fast code at `-O1` and then at `-Os`.

| Script | Fast code | Jobs | Synthesis (s) | Verilation (s) | C++ build (s) | Run (s) | Result |
|---|---|---|---|---|---|---|---|
| release 1.0 | one unit per job, `-Os` | 4 | 329 | 364 | 3,606 | 666 | 27 passed, 0 failed |
| new | 878 files, `-O1` | 3 | 348 | 389 | 442 | 788 | 27 passed, 0 failed |
| new | 878 files, `-O1` | 4 | 304 | 709 in all | | stopped at 60 s | limit check |
| new | 878 files, `-Os` | 4 | kept | 354 | 345 | 596 | 27 passed, 0 failed |

The rows were run at different loads. Run side by side from 11:22 under the
same load (average 8 to 21), the `-O1` and `-Os` binaries of the table took
786 s and 641 s for the same case, and the new script itself, which found
its netlist and its build unchanged and went straight to the run, took
646 s.

Every run that finished matched all 660 records bit-exact, with a worst
latency of 164.8 frame periods:

```
netlist: bench checks 19 passed, 0 failed, 594 s
PASS netlist: 660 records against 660 expected, 0 wells differ
PASS latency: worst 164.8 frame periods, limit 500, 0 records late
27 passed, 0 failed
```

Split into small files, the code compiles as fast at `-Os` as at `-O1`, and
the build went from 3,970 s to 699 s with the same 4 jobs. `-Os` is kept for
its shorter run.

Each limit was seen to stop its step, with the limit set low:

```
FAIL synthesis stopped at its limit of 20 s
FAIL bench build stopped at its limit of 60 s
FAIL run stopped at its limit of 60 s
```

## In the release run of release 1.1

The release run of commit dbc8624 (`runs/12-eight-states.md`, run B) ran the
script beside the other release suites on this machine, from an empty build
folder, with the eight-state detector:

| Step | Limit (s) | Time (s) |
|---|---|---|
| synthesis | 1,500 | 296 |
| bench build, 4 jobs | 1,800 | 682 |
| run, 40 frames | 1,800 | 618 |
| whole suite | 5,400 | 1,597 |

```
PASS netlist: 627 records against 627 expected, 0 wells differ
PASS latency: worst 161.0 frame periods, limit 500, 0 records late
29 passed, 0 failed
```

## Not checked

The script was not run on the slower machine, so its times there are not
known.
