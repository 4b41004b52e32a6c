# Full-size rate runs

Two Verilator runs show the stated rates at the real geometry. The first runs
the corner turn with both SDRAM controllers and timing-checked device models on
384 x 512 frames at the sensor's real pattern. It continues until block 0 is
released and fully decoded and block 1 is under way. The second runs one
detector lane on model vectors with no gaps and no backpressure. Each run
prints its progress and ends with its own `N passed, N failed`, and the script
adds them up.

```sh
tb/fullsize/run.sh
```

Builds and logs go to `build/fullsize` (`ct/run.log`, `lane/<case>.log`).
To keep a colleague's uncommitted RTL out of the run, you can point the script
at a worktree of the commit you want to measure:

```sh
git worktree add --detach build/fullsize/src HEAD
FULLSIZE_SRC=$PWD/build/fullsize/src tb/fullsize/run.sh
```

| Variable | Default | Effect |
|---|---|---|
| `FULLSIZE_SRC` | this checkout | tree that the RTL, the SDRAM model and `model.lanevec` come from |
| `CT_RTL_DIR` | `$FULLSIZE_SRC/rtl` | `rtl/` folder of the corner-turn build |
| `SHORT` | 0 | 1 stops the corner-turn run after 256 groups of block 0 (`+groups=256 +next_groups=0 +limit_ms=300`) |
| `FULLSIZE_BUILD` | `build/fullsize` | build and log folder |
| `FULLSIZE_LIMIT` | 1200 | wall-time limit of each run in seconds |
| `RUN` | `all` | `cornerturn` or `lane` to run one of them |
| `CT_ARGS` | | plusargs of the corner-turn run, see below |
| `LANE_ARGS` | | options of the lane run (`--budget`, `--warmup`, `--timeout`) |

| Plusarg | Default | Meaning |
|---|---|---|
| `+groups` | 6,144 | groups of block 0 that each lane must take. At 6,144 the run also waits for the status of block 0 |
| `+next_groups` | 1,024 | groups of block 1 that each lane must take |
| `+line_gap` | 3 | sensor cycles between the last well of a line and the first of the next |
| `+limit_ms` | 600 | simulated time limit |

## Corner turn and SDRAM

### Set-up

`ct_engine` is built with `COLS = 384` and `ROWS = 512`. Each device port
drives an `sdram_ctrl` with the relay depth of the top level (1 for SDRAM A, 2
for SDRAM B) and the full 200 µs power-up wait, and each controller drives an
`sdram_model` with its default timing. The sdram clock runs at 133.33 MHz, the
pixel port at 149.93 MHz (6.67 ns) and the ctrl clock at 49.98 MHz (20.01 ns),
so no two clocks are in an exact ratio. Status and registers are read on the
ctrl clock.

The bench keeps the sensor schedule in units of 1/1200 µs, taken from the
simulation time. A two-well word is due when its second well has arrived at
150 MHz, so the words of a line come at 75 M words/s. Lines follow each other
with only the LS slot between them (387 sensor cycles per line), so 512 lines
take 1.32 ms of the 2 ms frame period and the rest is blanking. This is the
longest stretch at the peak rate that the link format allows. Each word is
offered for one pixel cycle, because the sensor cannot stall, and a word that
meets a low `pix_ready` is counted as lost. The engine's own pixel queues are
the sensor-to-sdram crossing.

Each lane output fills a queue of 512 that stands for the lane's input FIFO. A
stand-in drains it at the pace of the det lane, one sample word per two det
cycles (43.75 M words/s). This is a token of 21/64 word per sdram cycle, spent
by every sample word. Header and context words take no token, because the lane
loads them beside its compare-select. When the queue is empty the stand-in
drops the tokens beyond one word, so a starved lane cannot catch up later. After
the last word of a group the stand-in queues its 66-word write-back, which
leaves at one word per cycle. Its decoding flag drives `lane_bank_busy`.

The stand-in checks every word it takes: the framing of the group, the first
well and the order of groups, a full frame mask with no fault bit, every
sample against the word the sender wrote, zero context words while the
context-valid bit is clear, and in block 1 the context words that it wrote
back for the same group in block 0.

The load on each device is counted in five windows. The filling window runs
until the first group reaches a lane. The block 0 and block 1 windows run
while both lanes work on that block, and each has an active-line window
inside it, in which the sensor schedule is within a line. Data cycles are the
cycles with `wr_ready` or `rd_valid` high at the controller port, and
activates, precharges and refreshes are decoded at the pins. A cycle is busy
while the engine presents a command or the controller owes words of an
accepted one. The efficiency of a device is its data cycles over its busy
cycles, and the run requires at least 70% in the window with the most data
cycles, the figure that the requirements assume for the SDRAM budget.

### Results on the merged split engine

The corner-turn run was made again on the merged design (commit e5dc770,
`RUN=cornerturn tb/fullsize/run.sh`), which has the review and model rules,
the mean frame period and `lane_bank_busy`. It ended `10 passed, 0 failed`:

```
status of block 0: 128 valid, flags 00, 0 pixel words dropped
engine: 236 frames committed, 0 missing, 0 cut, 0 words dropped
  100.00% of the lane pace, 87.50 M well-steps/s, lane FIFO high-water 512,
device 0: busiest window block 1, active line, 64.7% data cycles, busy 73.0% of the cycles, efficiency 88.7%
device 1: busiest window block 1, active line, 64.9% data cycles, busy 72.8% of the cycles, efficiency 89.1%
sdram a: 0 violations, 11993088 words written
sdram b: 0 violations, 11993088 words written
10 passed, 0 failed
```

Both lanes were fed at 100% of their pace, no word was dropped, neither model
reported a timing violation, and each device's efficiency in its busiest
window was 88.7% and 89.1% against the 70% of the requirements.

### Results on the first split engine

The run was made on the split engine of commit fedbbde (branch `ctrtl`) with
the bench of this branch. It took 414 s of wall time for 472 ms of simulated
time. The engine has no `lane_bank_busy` port yet, so the script built the
bench without that connection and counted one failure.

```
lane 0: block 0 done at 399.397 ms
status of block 0: 128 valid, flags 00, 0 pixel words dropped
lane 0: block 1 starts at 447.592 ms
engine: 236 frames committed, 0 missing, 0 cut, 0 words dropped
device 0: busiest window block 1, active line, 64.7% data cycles, busy 73.0% of the cycles, efficiency 88.7%
device 1: busiest window block 1, active line, 64.9% data cycles, busy 72.8% of the cycles, efficiency 89.0%
sdram a: 0 violations, 11993088 words written
10 passed, 1 failed
```

| Figure | SDRAM A, lane 0 | SDRAM B, lane 1 |
|---|---|---|
| Frames committed, missing, cut (registers 0x0004 to 0x0006) | 236, 0, 0 | |
| Pixel words lost at the port, dropped by the engine | 0, 0 | |
| Block 0 decoded | 6,144 groups in 143.8 ms | 6,144 groups in 143.8 ms |
| Block 1 decoded when the run stopped | 1,053 groups | 1,053 groups |
| Lane input, sample words | 43.75 M/s, 100.00% of the pace | 43.75 M/s, 100.00% of the pace |
| Cycles a lane waited for a word | 0 | 0 |
| Busiest window | block 1, active line | block 1, active line |
| Data cycles, busy cycles in it | 64.7%, 73.0% | 64.9%, 72.8% |
| Efficiency in it | 88.7% | 89.0% |
| SDRAM timing violations | 0 | 0 |

Every word reached the lanes as it was sent, at the full pace, and both
devices moved data in 88.7% and 89.0% of their busy cycles in the busiest
window, against the 70% of the requirements. The data loads per window match
the single-clock run below to within 0.3 words per microsecond. The short run
(`SHORT=1`, block 0 only) took 282 s and gave 88.6% and 89.0% in the active
lines of block 0.

The write queue and landing queue high-water marks are no longer reported,
because the bench no longer reads the engine's internal signals.

The efficiency check was seen to fail on a copy of the bench that counts
every cycle of a window as busy. The short run then reported 62.7% and 62.8%
and failed the check on both devices.

### Results on the single-clock engine

This run was made before the split, with the single-clock engine and the
controller of 66d4642, the pixel stream driven on the sdram clock through a
queue of 512 that stood for the crossing. It took
221 s of wall time for 472 ms of simulated time. An earlier run of the same
length held about 1 GB of memory at 380 ms.

```
lane 0: block 0 starts at 255.591 ms
lane 0: block 0 done at 399.396 ms
status of block 0: 128 valid, flags 00, 0 pixel words dropped
lane 0: block 1 starts at 447.591 ms
engine: 236 frames committed, 0 missing, 0 cut, 0 words dropped
device 0: write queue high-water 17 of 512, landing queue 6 of 32
  100.00% of the lane pace, 87.50 M well-steps/s, lane FIFO high-water 512,
  starved 0 times, 0 cycles between groups and 0 within a group
sdram a: 0 violations, 11993088 words written
8 passed, 0 failed
```

| Figure | SDRAM A, lane 0 | SDRAM B, lane 1 |
|---|---|---|
| Frames committed, missing, cut | 236, 0, 0 | |
| Pixel words dropped (sensor queue and engine) | 0 | |
| Sensor queue high-water | 1 of 512 | |
| Write queue high-water | 17 of 512 | 17 of 512 |
| Landing queue high-water | 6 of 32 | 6 of 32 |
| Block 0 decoded | 6,144 groups in 143.8 ms | 6,144 groups in 143.8 ms |
| Block 1 decoded when the run stopped | 1,053 groups | 1,053 groups |
| Lane input, sample words | 43.75 M/s, 100.00% of the pace | 43.75 M/s, 100.00% of the pace |
| Lane input, well-steps | 87.50 M/s (65.55 M/s needed) | 87.50 M/s |
| Cycles a lane waited for a word | 0 | 0 |
| Lane FIFO high-water | 512 of 512 | 512 of 512 |
| SDRAM timing violations | 0 | 0 |
| Status of block 0 | 128 valid frames, no flag, 0 dropped | |

The lane FIFOs fill to 512 words and no lane ever waited for a word, so the
engine stays ahead of both lanes. Its write queue never holds more than about
one chunk. The write FIFO
derivation of the SDRAM chapter asks for 44 words per device and assumes a
refresh batch, four queued reads, a turnaround and a collision in a row. That
sequence did not occur here.

Block 0 has no context reads, because every group's context-valid bit is
clear, so the block 1 window is the one that carries the full mix. The table
gives words or commands per microsecond on each device.

| Figure | Derivation, active line | Block 0, active line | Block 1, active line | Block 1, whole window |
|---|---|---|---|---|
| Writes, pixels and context | 40.2 | 40.2 / 40.0 | 40.2 / 40.0 | 26.6 / 26.6 |
| Reads, samples and context | 46.5 | 43.5 / 43.9 | 46.2 / 46.7 | 46.5 / 46.5 |
| Data cycles | 86.7 (65.0%) | 83.7 / 83.9 (62.7%, 63.0%) | 86.4 / 86.7 (64.8%, 65.0%) | 73.2 (54.9%) |
| Activates | | 2.92 / 2.81 | 2.97 / 2.87 | 1.99 |
| Precharges | | 2.65 / 2.64 | 2.71 / 2.70 | 1.81 |
| Refreshes | 0.13 | 0.12 / 0.13 | 0.12 / 0.13 | 0.13 |

In the busiest window, an active line while the lanes decode a block with
context, the measured data load is 86.4 and 86.7 cycles per microsecond against
the 86.7 derived, and every word the lanes asked for arrived on time. The
derivation's busy figure (104.9 cycles per microsecond, 78.6%) and its
efficiency at saturation (82.7%) are not measured here. The bench counts data
cycles and commands but not the idle cycles of turnarounds and row changes,
and the offered load stays below saturation.

### Bench development

The first version charged header and context words against the pace as well.
It fed the lanes at 99.51% of that slower pace (1,096 words per group), and
block 0 took 154.7 ms. The second version charged only sample words but capped
the tokens while header and context words were taken. It reported 97.38% of
the pace with about 15 idle cycles at every group boundary, though a trace of
400 groups showed the lane FIFO full at every header. The cap lost the tokens
of the 72 header and context cycles, and the fix lets tokens build up while
the queue holds words. Neither version dropped a word or saw a violation.

### Planted faults

Each check was seen to fail once on a copy of the bench with a planted fault.
These copies were built on the engine of cc38df5, before the `lanes_reset`
port was added, and from the bench before it ran into block 1.

| Plant | Run | Result |
|---|---|---|
| `T_RCD = 2` in both controllers, 3 in the models | `+limit_ms=12` | 62 and 64 violations, the SDRAM check failed |
| Sensor queue of depth 0 | `+limit_ms=12` | 589,836 words dropped, the drop check failed |
| Expected sample of frame 77, pair 3 with bit 0 flipped | `+groups=300` | the word check failed |
| Lane pace of 48/64 word per cycle | `+groups=300` | 79.7% of the pace, the pace check failed |

## Detector lane

### Set-up

`det_lane` is wrapped in `tb/fullsize/lane_rate_top.sv` and driven by
`tb/fullsize/lane_rate.cpp` from vectors of `python3 -m model.lanevec` with
two blocks. Every input word is offered as soon as the previous one is taken,
and `rec_ready` and `ctx_ready` are always high. Records are compared with the
model's as a multiset and the context write-back word by word in order. The
steady state is the mean interval between the acceptance of successive group
headers, and between the completion of successive write-backs, after the first
eight groups. The rate budget is 2,672 cycles per group of 2,048 well-steps,
which is 65.55 M well-steps/s per lane at 87.5 MHz.

### Results

All four cases took 32 s of wall time together, with the build and the vector
generation.

| Vectors | Groups | Records | Cycles per group, steady | Overall | Well-steps per second |
|---|---|---|---|---|---|
| `--snr mid --wells 1024 --seed 21` | 128 | 7,334 | 2,063 | 2,092.8 | 86.86 M |
| `--snr low --wells 1024 --seed 22` | 128 | 7,247 | 2,063 | 2,092.8 | 86.86 M |
| `--snr high --wells 1024 --seed 23` | 128 | 7,354 | 2,063 | 2,092.8 | 86.86 M |
| `--snr mid --wells 16384 --seed 24` | 2,048 | 117,369 | 2,063 | 2,064.9 | 86.86 M |

Every interval after the warm-up was exactly 2,063 cycles, on both sides of
the lane, whatever the signal-to-noise level. That is 77% of the budget and
132% of the per-lane rate that the requirements need. All records and context
words matched the model.

```
lane: input, cycles per group after 8 groups: mean 2063.0, min 2063, max 2063 over 2039
lane: 86.86 M well-steps/s at 87.5 MHz, 65.55 required per lane
```

The checks were seen to fail on planted inputs: a budget of 2,000 cycles
failed the rate check, a record with bit 40 flipped and a context word with
bit 3 flipped failed both comparisons, a time-out of 100,000 cycles failed
the completion check, and a missing vector folder failed the load check.

## What was not run

* The lane input FIFOs and the stream slices around them. Each is a queue of
  its depth in the sdram domain. The sensor clock and the pixel queues run in
  the split engine's run, the det clock in neither.
* A real lane behind the corner turn. The lane run and the corner-turn run are
  separate, and the det clock appears only as the token rate.
* Lines spread evenly over the frame (`+line_gap=201`). Back-to-back lines are
  the harder case for the write path.
* Blocks after the first 1,053 groups of block 1, so the ring never wrapped
  past frame 255 and block 2 was not released.
* The efficiency at saturation of the SDRAM chapter. The split engine's run
  measures efficiency over busy cycles at the offered load, which stays below
  saturation.
* Any reset, run start or parameter bank switch at full size. The
  corner-turn testbench covers those at 64 x 2.
* The lane run uses parameter bank 0 only and vectors with no invalid frame,
  restart or fault.
* The SDRAM model uses the timing figures that the SDRAM chapter marks as
  assumed.

## Release 1.0

In the release run of commit 9ddb44b (`runs/09-release.md`) the suite gave
34 passed, 0 failed in 505 s. Both lanes were fed at 100.00% of their pace
(87.50 M well-steps/s each), no pixel word was dropped and no frame lost,
and the busiest-window efficiency was 88.6% on device 0 and 89.0% on
device 1, against 70%.

```
device 0: busiest window block 1, active line, 64.7% data cycles, busy 73.0% of the cycles, efficiency 88.6%
device 1: busiest window block 1, active line, 64.9% data cycles, busy 72.9% of the cycles, efficiency 89.0%
```

## Lane at eight states

The lane run (`RUN=lane`) was repeated on the eight-state lane of commit 025fa40,
with the vectors of the model branch at eight states (971-bit parameter banks). It
gave 24 passed, 0 failed, and every record and context word matched the model.
The group interval did not change, because the compare-select pipeline kept its
12 stages.

| Vectors | Groups | Records | Cycles per group, steady | Overall | Well-steps per second |
|---|---|---|---|---|---|
| `--snr mid --wells 1024 --seed 21` | 128 | 6,795 | 2,063 | 2,092.8 | 86.86 M |
| `--snr low --wells 1024 --seed 22` | 128 | 6,790 | 2,063 | 2,092.8 | 86.86 M |
| `--snr high --wells 1024 --seed 23` | 128 | 6,851 | 2,063 | 2,092.8 | 86.86 M |
| `--snr mid --wells 16384 --seed 24` | 2,048 | 109,207 | 2,063 | 2,064.9 | 86.86 M |

```
lane: input, cycles per group after 8 groups: mean 2063.0, min 2063, max 2063 over 2039
lane: write-back, cycles per group after 8 groups: mean 2063.0, min 2063, max 2063 over 2039
```

The run was repeated on commit 60870c0, whose lane registers each input word
before the loader acts on it, with the same figures in every row (24 passed,
0 failed). The corner-turn half of the suite was not run again, because it
does not depend on the chain length.

## Release 1.1

In the release run of commit dbc8624 (`runs/12-eight-states.md`, run B) the
suite gave 34 passed, 0 failed in 471 s with the eight-state lanes. The corner
turn fed both lanes at 100.00% of their pace, dropped no pixel word, lost no
frame and had no SDRAM timing violation, with the same busiest-window
efficiencies as release 1.0 (88.6% and 89.0%). Every lane case kept 2,063
cycles per group, with records and context words as the model's.
