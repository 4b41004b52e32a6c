# Detector lane out of context

The lane (`det_lane` and the modules under `rtl/detector`) was placed and routed
alone for the LFE5U-85F-8BG381 at 117 MHz, a third above the 87.5 MHz det clock.
Each run used `flow/ooc_lane.sh`, which lints, synthesizes with
`synth_ecp5 -top det_lane` after `read_slang`, and runs
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 117 --placer static`.
The lane testbench (`tb/lane/run.sh`) passed after every change listed here.

## Runs

| Run | Change | LUT4 | FF | DP16KD | MULT18X18D | Fmax (MHz) | Critical path |
|---|---|---|---|---|---|---|---|
| 1 | first complete lane | 13,842 | 10,190 | 17 | 36 | 95.66 | sample RAM output (4.26 ns clock-to-output) through the sample select into the emission subtract |
| 2 | output registers on the sample, commit and context RAMs | 13,868 | 10,326 | 17 | 36 | 112.64 | `in_ready` and `take_header` into the clock enable of the parameter copy (7.2 ns of routing) |
| 3 | parameter copy one cycle after H1, traceback multiply by seven replaced by a table | 13,984 | 10,329 | 17 | 35 | 117.84 | emission clamp: 36-bit compare, add and compare in series |
| 4 | emission bounded with OR trees | 13,720 | 10,329 | 17 | 35 | 110.12 | pulse decisions: state decode, chain test and saturating sum in series (6.2 ns of routing) |
| 5, seed 1 | decode and sums a stage earlier in the pulse former | 13,664 | | 17 | 35 | 110.08 | traceback cursor loop: RAM read, predecessor select and write in one cycle |
| 5, seed 2 | same netlist | 13,664 | | 17 | 35 | 112.85 | gain update: subtract, shift, add and clamp into the well-state RAM |
| 6, seed 1 | cursor and gain update over two cycles each | 13,606 | 10,583 | 17 | 35 | 118.84 | group counters into the compare-select start and the frame counter enable |
| 6, seed 2 | same netlist | 13,606 | 10,583 | 17 | 35 | 122.46 | `ctx_ready` into the write-back word select |
| 7, seed 1 | registered start decision, write-back word index kept as a register | 13,654 | 10,590 | 17 | 35 | 120.95 | class-mean dye select into the MULT18X18D input |
| 7, seed 2 | same netlist | 13,654 | 10,590 | 17 | 35 | 123.00 | output handshake into the group counters |
| 7, seed 3 | same netlist | 13,654 | 10,590 | 17 | 35 | 114.94 | group counters, `in_ready` and `take_header` into the sample counter enable |
| 7, seed 4 | same netlist | 13,654 | 10,590 | 17 | 35 | 116.51 | group counters, `in_ready` and `take_context` into a distributed RAM write enable |
| 8, seed 1 | admission test registered, `in_ready` from flops only | 13,641 | 10,591 | 17 | 35 | 123.76 | class-mean dye select into the MULT18X18D input |
| 8, seed 2 | same netlist | 13,641 | 10,591 | 17 | 35 | 128.40 | baseline update in the pulse former |
| 8, seed 3 | same netlist | 13,641 | 10,591 | 17 | 35 | 120.69 | class-mean dye select into the MULT18X18D input |
| 8, seed 4 | same netlist | 13,641 | 10,591 | 17 | 35 | 123.37 | class-mean dye select into the MULT18X18D input |
| 9, seed 1 | class-mean dye offset registered ahead of the multipliers | 13,622 | 10,678 | 17 | 35 | 115.45 | pulse former baseline update: variable shift, add and clamp |
| 9, seed 2 | same netlist | 13,622 | 10,678 | 17 | 35 | 125.99 | pulse former dye offset select into the MULT18X18D input |
| 10, seed 1 | baseline update over two stages | 13,734 | 10,713 | 17 | 35 | 133.71 | compare-select: candidates into the first-minimum select |
| 10, seed 2 | same netlist | 13,734 | 10,713 | 17 | 35 | 132.33 | pulse former dye offset select into the MULT18X18D input |
| 10, seed 3 | same netlist | 13,734 | 10,713 | 17 | 35 | 131.27 | divider width into the remainder |
| 10, seed 4 | same netlist | 13,734 | 10,713 | 17 | 35 | 135.01 | inverse norm select into the MULT18X18D input |
| 11, seed 1 | status registers (`det_status`) and the metric clamp flag of the compare-select | 14,433 | 10,103 | 17 | 35 | 126.52 | pulse former dye index into the MULT18X18D input of the gain ratio |
| 11, seed 2 | same netlist | 14,433 | 10,103 | 17 | 35 | 124.18 | pulse former dye index into the projection multiplier |
| 11, seed 3 | same netlist | 14,433 | 10,103 | 17 | 35 | 129.65 | group counters and `ctx_ready` into the write-back word |
| 11, seed 4 | same netlist | 14,433 | 10,103 | 17 | 35 | 120.12 | pulse former dye index into the MULT18X18D input of the gain ratio |

LUT4 is nextpnr's `TRELLIS_COMB` count, which includes carry cells and the
read side of distributed RAM.

## Causes and fixes

The first run was limited by the block RAM itself. Without an output register
the DP16KD delivers its data 4.26 ns after the clock, which left too little
for the select and the 18-bit subtract of the emission. The sample, commit and
context RAMs now have a register behind them, and their consumers take the
data one stage later. The compare-select loop still closes with 8 of its 16
cycles to spare.

```
Info:   clk-to-q  4.26  4.26 Source u_sample_ram.mem.0.0.DOB1
Info: Max frequency for clock 'clk': 95.66 MHz (FAIL at 117.00 MHz)
```

The second run showed the input handshake driving the enable of about 1,100
parameter copy registers. The copy now happens one cycle after H1 from a
single register, so the enable has a full cycle to spread. The same run
showed that Yosys had put the multiply by seven of the traceback's B0
predecessor into a MULT18X18D, which is now a table.

Run 3 met 117 MHz with 0.06 ns to spare. Its worst path was the emission
clamp, which is now an 11-bit bound made of OR trees followed by one 12-bit
add. Run 4 then failed on the pulse former's decision stage, which placement
had spread over 23 columns. The decode, the chain test and the saturating sums
moved a stage earlier.

Run 5 was placed with seeds 1 and 2. Each seed failed on a different per-well
loop, the traceback cursor and the gain update. Both recur only every 16
cycles, so each now registers its midpoint and writes its RAM a cycle later.

Run 6 met 117 MHz on both seeds, with 0.13 ns of slack on seed 1 on a path
from the group counters through the compare-select start decision. Run 7
registers that decision (one cycle more per group, 2,063 in all) and keeps
the write-back word index as a register instead of subtracting 2 from the
word count. It passed on seeds 1 and 2 but missed on seeds 3 and 4, both on
the path from the group counters through `in_ready` and the input handshake
into the loader's enables. Run 8 registers the admission test, so `in_ready`
comes from flops only, and met 117 MHz on all four seeds (120.69 to
128.40 MHz).

Run 9 registered the class-mean dye offset ahead of its multipliers, the
worst path of three seeds in run 8. Placement then put the pulse former's
baseline update (variable shift, add and clamp in one stage) on the critical
path of seed 1, which missed at 115.45 MHz. Run 10 registers the shifted step
before the add. It meets 117 MHz on all four seeds with at least 14 MHz to
spare, and on seed 1 the compare-select itself is now the worst path.

```
seed 1: Info: Max frequency for clock 'clk': 133.71 MHz (PASS at 117.00 MHz)
seed 2: Info: Max frequency for clock 'clk': 132.33 MHz (PASS at 117.00 MHz)
seed 3: Info: Max frequency for clock 'clk': 131.27 MHz (PASS at 117.00 MHz)
seed 4: Info: Max frequency for clock 'clk': 135.01 MHz (PASS at 117.00 MHz)
```

The parameter banks are quasi-static, but no path relies on it. The lane
copies a bank into its own registers one cycle after H1, so the timing above
includes every path from `params0` and `params1`.

Run 11 adds the lane's status window: seven 32-bit counters, the state word
and the read multiplexer in `det_status`, and a clamp flag that the
compare-select registers behind its normalization. Every event is registered
before it enables a counter, so no counter reaches back into the input
handshake, and the 128-bit empty-mask test has a cycle of its own. It meets
117 MHz on seeds 1 to 4 with at least 3 MHz to spare. None of the four
critical paths passes through the new logic. They are paths of the pulse
former and the write-back that runs 8 to 10 also reported. Seed 4 has the
least margin, on a path of 3.83 ns of logic and 4.49 ns of routing.

```
seed 1: Info: Max frequency for clock 'clk': 126.52 MHz (PASS at 117.00 MHz)
seed 2: Info: Max frequency for clock 'clk': 124.18 MHz (PASS at 117.00 MHz)
seed 3: Info: Max frequency for clock 'clk': 129.65 MHz (PASS at 117.00 MHz)
seed 4: Info: Max frequency for clock 'clk': 120.12 MHz (PASS at 117.00 MHz)
```

The cell counts of run 11 come from the packer's utilization report. Run 11
has 610 fewer flip-flops than run 10 although the status logic adds about
290. The baseline after the change to the shared multiplier wrapper
(`rtl/common/dsp_mult.sv`) was not placed again, so the difference has not
been split between the two changes.

## Not checked

Runs 1 to 4 used seed 1 only. The lane has not been placed with the rest of
the image, where the compare-select must reach its survivor EBRs from the DSP
columns and the other lane and the calibration unit compete for them.

## Eight states

Release 1.1 builds the lane with eight-state duration chains (36 states). Runs 12
and 13 used `flow/ooc_lane.sh` at its default of 117 MHz, which is above the
target of 116.7 MHz (87.5 MHz plus a third), with seeds 1 to 3 placed side by
side. The release 1.0 lane (commit 9ddb44b) was placed again with the same tools
and gave the figures of run 11 exactly, so run 11 is the baseline below. The
seven-state build of the branch (`PC_CHAIN_LEN=7`) was placed on seed 1 only.

| Run | Build | LUT4 | FF | DP16KD | MULT18X18D | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|---|
| 11 | release 1.0, seven states | 14,433 | 10,103 | 17 | 35 | 126.52, 124.18, 129.65 |
| 12 | eight states, first build (commit 661e88b) | 15,275 | 10,788 | 17 | 35 | 126.34, 124.80, 113.70 |
| 13 | eight states, pulse former selects registered (commit 025fa40) | 15,296 | 10,835 | 17 | 35 | 125.75, 133.32, 121.48 |
| 13 | same sources with `PC_CHAIN_LEN=7` | 14,406 | 10,150 | 17 | 35 | 128.55 |
| 14 | eight states, input word registered before the loader (commit 60870c0) | 15,279 | 10,871 | 17 | 35 | 126.65, 126.20, 129.18 |
| 15 | eight states, saturating record width from registers (commit 7abe9d4), 116.7 MHz | 15,311 | 10,871 | 17 | 35 | 120.92, none, 125.64 (seed 4: 127.00) |
| 15 | same sources with `PC_CHAIN_LEN=7`, 116.7 MHz | 14,544 | 10,186 | 17 | 35 | 130.34 |

Yosys gave 7,926 LUT4, 2,104 CCU2C and 356 DPR16X4 for run 13 against 7,539,
1,948 and 342 for release 1.0. Against release 1.0 the lane of run 13 grew by
863 LUT4 (6.0%) and 732 flip-flops (7.2%). The specification derived 716 and 714 from the
logic that depends on the state count, without the metric RAM. It now counts the
metric RAM as well and gives 772 to 800 LUT4. Logic LUT4 and carry cells grew by 699
(387 LUT4 and 156 CCU2C), close to the derivation. The other 164 cells of
nextpnr's count go with the 14 extra DPR16X4 of the metric RAM and the packer's
feed cells, which the derivation leaves out. The flip-flops include the
47 of the registered selects of run 13. The survivor RAM is 2 x 2,048 x 36 and
still takes 8 DP16KD, and the multiplier count does not depend on the chain
length.

### Causes and fixes

Run 12 met 117 MHz on seeds 1 and 2. Seed 1 was limited by the first-minimum
select of the compare-select and seed 2 by the reach from the step tag through
the class-mean RAM and the emission subtract into a MULT18X18D input register.
Seed 3 failed on a path that the eight states do not touch. The pulse former
selected the inverse norm by dye index in front of the gain ratio multiplier,
which has no input register, and placement put the select 2.5 ns of routing away
from the DSP block.

```
seed 3: Info: Max frequency for clock 'clk': 113.70 MHz (FAIL at 117.00 MHz)
Info:    routing  2.54  4.71 Net u_pulse.ratio6_MULT18X18D_A9_B9[12] (41,86) -> (53,58)
Info:      logic  3.07  7.77 Source u_pulse.ratio6_MULT18X18D_A9.P28
Info: 3.83 ns logic, 4.96 ns routing
```

Run 13 registers the selected inverse norm and the selected dye offset one stage
ahead of their multipliers, so each multiplier is fed from flip-flops alone. The
pipeline depth and the results do not change. All three seeds then meet 117 MHz,
and every critical path is in the compare-select. Seeds 1 and 2 end in the
metric register of stage 5, where the frame tag selects between the start-of-block
metrics and the 504-bit metric RAM read (6.5 and 6.2 ns of routing). Seed 3 ends
in the four-way select of B0 in stage 7, with 3.15 ns of logic and 5.08 ns of
routing.

```
seed 1: Info: Max frequency for clock 'clk': 125.75 MHz (PASS at 117.00 MHz)
seed 2: Info: Max frequency for clock 'clk': 133.32 MHz (PASS at 117.00 MHz)
seed 3: Info: Max frequency for clock 'clk': 121.48 MHz (PASS at 117.00 MHz)
```

The lane testbench passed after run 13 at eight states with the model branch's
vectors and cases (27 passed, 0 failed, among them the eighth-state cases) and at
seven states (21 passed, 0 failed). Its rate case and the full-size lane run both
gave 2,063 cycles per group at eight states.

Run 14 registers each input word before the loader acts on it. The lane out of
context did not need it, but the full image at eight states missed the det clock
on seeds 2 and 3 on the round trip from the loader to the input FIFO's read stage
and back into the loader's enables (`runs/11-eight-states-first.md`). It adds 36
flip-flops, and the lane then grew by 846 LUT4 (5.9%) and 768 flip-flops (7.6%)
against release 1.0. All three seeds meet 117 MHz. Seeds 1 and 3 end in the
stage 5 metric select as in run 13, and seed 2 in the record divider's remainder.

```
seed 1: Info: Max frequency for clock 'clk': 126.65 MHz (PASS at 117.00 MHz)
seed 2: Info: Max frequency for clock 'clk': 126.20 MHz (PASS at 117.00 MHz)
seed 3: Info: Max frequency for clock 'clk': 129.18 MHz (PASS at 117.00 MHz)
```

The lane testbench passed again after run 14, 27 of 27 at eight states and 21 of
21 at seven, with the rate case at 2,063 cycles per group.

Run 15 saturates the record width at 4,095 and tests for a zero width on the
full frame numbers. The first build took the difference of the two 32-bit frame
numbers after the pulse decisions had chosen the record's end, and seed 1 failed
on that chain from the continuation flag through the select and a 32-bit carry
chain into ``push_width``.

```
seed 1: ERROR: Max frequency for clock 'clk': 113.74 MHz (FAIL at 116.70 MHz)
Info:   clk-to-q  0.40  0.40 Source u_pulse.chain3_TRELLIS_FF_Q.Q
```

Every record starts at the pulse start held for the well, and ends either before
the current frame or, for a segment, at the next block start. Both widths are
now subtracted from registers, and the continuation flag only selects between
them, so the pulse former left the critical paths. Seed 1 ends in the stage 5
metric select (1.48 ns logic, 6.79 ns routing) and seed 3 in the stage 7 select
(2.82 ns logic, 5.14 ns routing), as before the change. The change costs 32 LUT4
against run 14 and no flip-flop. On seed 2 the static placer did not converge.
Its block RAM overlap stayed at 23.5% for more than 12,000 iterations, and the
run was stopped after 23 minutes without a timing result, so seed 4 was placed
in its place. Seed 4 meets 116.7 MHz and ends in the stage 7 select of a survivor
bit (3.15 ns logic, 4.73 ns routing). The seven-state build of the same sources
meets it on seed 1.

```
seed 1: Info: Max frequency for clock 'clk': 120.92 MHz (PASS at 116.70 MHz)
seed 3: Info: Max frequency for clock 'clk': 125.64 MHz (PASS at 116.70 MHz)
seed 4: Info: Max frequency for clock 'clk': 127.00 MHz (PASS at 116.70 MHz)
seven states, seed 1: Info: Max frequency for clock 'clk': 130.34 MHz (PASS at 116.70 MHz)
```

The lane testbench passed after run 15, 27 of 27
at eight states and 21 of 21 at seven, with the rate case at 2,063 cycles per
group.

Seed 2 was then placed with nextpnr's heap placer on commit 721647e, whose lane
sources are those of run 15 (`LANE_PLACER=heap LANE_SEED=2 LANE_FREQ=116.7
flow/ooc_lane.sh`). It met 116.7 MHz with the same cell counts (15,311 LUT4,
10,871 flip-flops, 35 MULT18X18D), and its worst path is a compare-select
carry chain of stage 7 into a survivor bit.

```
seed 2, heap placer: Info: Max frequency for clock 'clk': 128.85 MHz (PASS at 116.70 MHz)
```

### Not checked

Seed 2 has no timing result for run 15 with the static placer. Before run 15, seed 4 was not placed
at eight states, and the seven-state build was placed on seed 1 only. No lane
vector set of run 15 held a record wider than 4,095 frames or a context state
of 36 or more. The lane cases `wide_width` and `context_state`, added after
run 15, exercise both, and the lane testbench passed 32 of 32 at eight states
and 25 of 25 at seven on the merged design (commit 721647e).
The lane has still not been placed with the rest of the image, so the reach from
the DSP columns to the survivor EBRs next to the other lane and the calibration
unit is not known at eight states.

## Run 16, closures of negative width

The pulse former pushed a closure whose carried start lay after its closing
frame, because the unsigned width wrapped and then saturated at 4,095. The
push test now takes the borrow of the same 33-bit subtraction, so such a
closure gives no record (detector chapter, Records). The same sources fold
the out-of-range context-state test into a `pc_pkg` function and the
chain-length stop into `chain_len_check`, neither of which changes the
logic. Run 16 placed the lane sources of commit 57cee8f on seeds 1, 3 and 4
with `LANE_OUT=dir LANE_FREQ=116.7 LANE_SEED=n bash flow/ooc_lane.sh`.

```
seed 1: Info: Max frequency for clock 'clk': 125.50 MHz (PASS at 116.70 MHz)
Info:   clk-to-q  0.40  0.40 Source u_acs.tag_TRELLIS_FF_Q_72.Q
Info:      setup  0.00  7.97 Source u_acs.metric6_TRELLIS_FF_Q_257.DI
seed 3: Info: Max frequency for clock 'clk': 124.73 MHz (PASS at 116.70 MHz)
seed 4: Info: Max frequency for clock 'clk': 123.41 MHz (PASS at 116.70 MHz)
```

| Run | LUT4 | FF | DP16KD | MULT18X18D | DPR16X4 | Fmax seeds 1, 3, 4 (MHz) |
|---|---|---|---|---|---|---|
| 15 (commit 7abe9d4) | 15,311 | 10,871 | 17 | 35 | 356 | 120.92, 125.64, 127.00 |
| 16 (commit 57cee8f) | 15,355 | 10,871 | 17 | 35 | 356 | 125.50, 124.73, 123.41 |

The borrow test costs 44 LUT4. On seeds 1 and 3 the worst path is the stage 5
metric select of the compare-select (on seed 1 1.08 ns logic and 6.49 ns
routing). On seed 4 it ends in the write-back word register of the pulse
former (8.10 ns), not in the width or push logic. Seed 2 was placed with the
heap placer, as for run 15 (`LANE_PLACER=heap`), and met 116.7 MHz at
126.94 MHz (run 15: 128.85) on an emission multiplier input. The seven-state
build was not placed for run 16.
