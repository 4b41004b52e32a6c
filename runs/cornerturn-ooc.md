# Out-of-context timing of the corner-turn engine

`ct_engine` at full size (384 x 512) was synthesized with
`yosys -p "read_slang rtl/pkg/pc_pkg.sv rtl/cornerturn/ct_fifo.sv rtl/cornerturn/ct_device.sv rtl/cornerturn/ct_engine.sv --top ct_engine; synth_ecp5 -top ct_engine -json build/cornerturn/ct_engine.json"`
and placed and routed with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 178 --seed 1`.
The target is 178 MHz, a third above the 133.33 MHz sdram clock. It is not met.

## First run

The first synthesizable version reached 71.88 MHz:

```
ERROR: Max frequency for clock 'clk': 71.88 MHz (FAIL at 178.00 MHz)
Info:       clk-to-q  4.26  4.26 Source g_device[0].device.write_queue.mem.0.0.DOB14
```

The path started at the block RAM output of the write queue (4.26 ns
clock-to-out), went through the marker decode, the barrier pop, the 32-bit
overrun compare and the release compare, and ended in the block descriptors.
The arbiter chain (queue level, pixel request, the 128-to-1 frame mask
multiplexer, the command load) was nearly as long.

## Fixes

Each step below was run through the bench (`tb/cornerturn/run.sh`, 33 passed,
0 failed after each) before the next place and route.

* The FIFO head now comes from a fabric register behind the block RAM output
  register, and its counts are registers instead of pointer differences.
* The ring acts on each popped marker one cycle later, with a 16-bit overrun
  compare against a limit stored at release. The port model showed that a
  one-cycle-late view of the abandon is safe while the first write of a frame
  follows the pop by a cycle.
* The scheduler shifts a copy of the frame mask instead of indexing it, and
  registers its group start condition, which only opens while it waits.
* The watchdog counts down to its deadline instead of comparing against 1.5
  periods. The first version reloaded one cycle short, and the `stop` test
  caught the drift of two frames over a stop of 450 periods.
* The queue room test and the frame-full test are registers.

## Results

| Run | Change | Fmax (MHz) |
|---|---|---|
| 1 | first synthesizable version | 71.88 |
| 2 | FIFO head register, marker event, mask shift | 82.67 |
| 3 | FIFO counts, registered start condition | 109.79 |
| 4 | watchdog count-down, reload fixed | 103.57 |
| 5 | registered room and frame-full flags | 107.14 |

All runs used seed 1 and 12 DP16KD. Run 1 used 8,222 logic cells and 3,528 flip-flops, run 5 used 8,254 and 4,224. Runs 3 to 5 differ by little more than
placement noise.

## Open

The worst paths of run 5 are carry chains followed by routes of 1.5 to
1.65 ns each between cells far apart, from the ring state in `ct_engine`
into both devices and from the intake into the write queues. The design
needs about 5.6 ns and has 9.3 ns. Closing it needs registered copies of the
descriptor fields next to each device, a registered arbiter decision and a
pipelined intake. The engine is also larger than its estimate (about 5,700
LUT4 after synthesis against 2,500), mostly in the two 128-bit descriptor
masks, the header queue masks and the 256-bit frame history. Only seed 1 was
run.

## Second round

The second round used the synthesis and placement settings of the release
set, `synth_ecp5 -top ct_engine -nowidelut` and `nextpnr-ecp5 ... --freq 178
--placer static --seed N`, on seeds 1 to 3. With these settings the last
version of the first round (run 5) reaches 100.69 MHz on seed 1. Its worst
path ran from the write queue's level compare through the arbiter's read
grant to the clock enable of the 128-bit frame mask shift, with 7.48 ns of
the 9.93 ns in routing:

```
Info:      logic  0.18  6.75 Source g_device[1].device.restart_TRELLIS_FF_Q_CE_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z.F
Info:    routing  1.52  8.27 Net g_device[1].device.restart_TRELLIS_FF_Q_CE_TRELLIS_FF_DI_Q_LUT4_C_Z[2] (50,51) -> (41,40)
ERROR: Max frequency for clock 'clk': 100.69 MHz (FAIL at 178.00 MHz)
```

About 520 register groups failed, among them the header queue's clock
enables, the intake's queue writes and the ring manager's release compare. The
engine spreads over about 45 by 30 tiles, so most hops cost 0.6 to 1.9 ns and
any path of more than three LUTs fails.

### Fixes

Each step passed `tb/cornerturn/run.sh` (34 passed, 0 failed) before its
place and route.

* The header is written into the lane buffer in eight cycles at the start of
  each group and streamed with the body, so the two 128-bit header masks,
  their queue and the output multiplexer are gone.
* A read is prepared in a slot register a cycle before the arbiter takes it,
  a command is loaded only into an empty command register, and the pixel and
  write-back addresses are counted or stored per group instead of added at
  load. The FIFOs give exact registered burst and room flags.
* The ring manager pops a marker a cycle after both devices show it and
  compares its frame with the release frame and the overrun limits while it
  waits. A pop is followed by two idle cycles.
* The intake's queue writes are registered, the write-back port goes through
  a two-word skid, the devices report progress a cycle late, the expected
  write-back well and block are registered, and the status retire is
  registered.
* Each header word is built a cycle ahead, and the scheduler sees the abandon
  through its own register while the read taint keeps the direct flag.
* The scheduler shifts a 32-frame window of the frame mask instead of all 128
  bits, which took 192 loads off its item enable, and the watchdog keeps its
  zero test in a flag.
* Whole bursts are counted as they are pushed into the write queue and the
  write-back FIFO, so the port's pops no longer reach the arbiter's flags.
  The FIFO fetches on a pointer compare, and its room flag ignores the push
  and pop of its cycle.
* The context gate reads the previous block's last group through a register,
  and the item tests and the landing queue's room are flags.

For the last steps the detailed timing report was grouped by the source line
of each failing endpoint. Before the window change, seed 3 of run 11 had 1,631 failing
endpoints, 467 of them clock enables of the scheduler's registers at up to
8.06 ns.

### Results

| Run | Change | Seed 1 | Seed 2 | Seed 3 | LUT4 |
|---|---|---|---|---|---|
| 5 | first round, release settings | 100.69 | 79.64 | 89.91 | 5,678 |
| 6 | header in the buffer, read slot, counted addresses | 107.56 | 110.50 | | 5,369 |
| 7 | registered barrier pop and ring compares | 107.97 | 109.22 | | 5,359 |
| 8 | registered FIFO room flag | 117.27 | 106.10 | | 5,331 |
| 9 | intake stage and write-back skid | 118.33 | 114.26 | | 5,488 |
| 10 | registered progress, expected write-back, retire | 113.33 | 120.88 | | 5,506 |
| 11 | header word ahead, scheduler's abandon copy | 120.60 | 115.82 | 122.76 | 5,513 |
| 12 | mask window, watchdog flag | 124.19 | | 120.32 | 5,477 |
| 13 | push-side burst counts | 125.47 | 127.08 | 125.74 | 5,633 |
| 14 | pointer fetch, room flag, registered gate | 134.64 | 141.36 | 140.11 | 5,633 |
| 15 | item and landing room flags | 134.50 | 137.17 | 131.70 | 5,625 |
| 16 | group tests and write-back compares in flags (not kept) | 128.44 | 125.58 | 132.33 | 5,652 |

Fmax is in MHz. LUT4 is the synthesis count. Run 15, the committed state,
also has 698 CCU2C, 80 TRELLIS_DPR16X4 and 12 DP16KD, and places 7,931
TRELLIS_COMB and 4,153 TRELLIS_FF. Runs 14 and 15 differ by placement noise.
Run 16 passed the bench but lost about 6 MHz on average over the three
seeds, and was taken back.

The target of 178 MHz is not met. The best seed of run 15 gives 137.17 MHz,
a period of 7.29 ns against 5.62 ns. The worst paths of the three seeds are
six LUTs deep:

```
Info: 1.65 ns logic, 5.78 ns routing
Info: 1.65 ns logic, 5.64 ns routing
Info: 1.65 ns logic, 5.94 ns routing
```

On seed 1 the path runs from the write-back skid through the well and block
match into the write-back queue, and on seed 2 from the group register
through the scheduler's group decisions into the block counter.

The LUT count is still more than twice the estimate of 2,500. The rest lies
mostly in the 256-bit frame history and its register read, the two 128-bit
descriptor masks and their copy into each device's frame mask, the
write-back bookkeeping and the 32-bit frame and block counters.

### Not done

The write-back intake's match and the scheduler's group decisions (last
group, skip count, block step) are still one cycle each, and the intake's
priority chain was not pipelined. Reaching 178 MHz will need those split,
and a floorplan that keeps each device next to its buffers, because every
path still crosses 0.6 to 1.5 ns hops. Reads are now issued at most every
second cycle and a pixel write burst still takes ten cycles of the port. The
bench runs four tests on `sdram_ctrl` with its timing-checked model, but its
frames are too short to measure the bandwidth that this leaves.

## Third round

In the first place and route of the full image the sdram clock reached
100.2 MHz. Its worst path ran from the controller's accept logic through the
engine's command register into the ring manager:

```
sdram_a.accept_write (controller) -> ... -> corner_turn.g_device[0].device.cmd_source -> route 1.51 -> corner_turn.marker_pop -> route 2.47 -> corner_turn.clear ...  (9.98 ns, 29 segments, 2.42 ns of logic)
```

`cmd_ready`, `wr_ready` and `rd_valid` are combinational in `sdram_ctrl`, and
the engine used them deep in its logic, so this round registers every input
from the controllers and the streams before it reaches a wide decision. The
settings are those of the second round, on seeds 1 to 3.

### Fixes

Each step passed `tb/cornerturn/run.sh` before its place and route.

* `cmd_ready` now drives only the command register and the write data count.
  The landing queue, the read taint, the write-back burst count and the
  context-bit clear follow an accept a cycle later, from a registered copy.
  The taint therefore reads the abandon flag of the cycle after the accept,
  which can only taint more reads. `formal/port.m` now models that view.
* The read return is registered before the lane buffer, and a written-back
  group leaves the write-back queue a cycle after its last word, so
  `wr_ready` reaches only the data count and the FIFO pops.
* The write-back queue is a ring instead of a shift register, and the
  context gate compares the group with every owed entry a cycle ahead.
* The ring manager decodes the resolve and release of an event as it
  registers the event, so the 256-bit history and the descriptor loads are
  enabled from flip-flops.
* The pixel and write-back streams enter through two-word rings, whose ready
  is a register and whose write enables do not depend on the intake. The
  write-back words are compared with the expected well and block on their
  way in and pass a register before the write-back FIFO.
* The scheduler keeps the groups left, the last-group test, the no-skip test
  and the drain test in registers.

Runs 18 to 21 also carry the recovery from a det reset (the lost bits and the
walk of the sent list), which adds an EBR and about 230 LUT4.

### Results

| Run | Change | Seed 1 | Seed 2 | Seed 3 | LUT4 |
|---|---|---|---|---|---|
| 15 | second round, run again | 134.50 | 137.17 | 131.70 | 5,625 |
| 17 | registered accept, read return and write-back retire, gate | 131.23 | 131.46 | 141.50 | 5,980 |
| 18 | pixel skid, registered resolve and release, group flags, det reset | 132.75 | 127.31 | 136.76 | 6,213 |
| 19 | register before the write-back FIFO | 124.58 | 129.63 | 137.46 | 6,160 |
| 20 | both skids as rings | 132.43 | 143.12 | 132.93 | 6,161 |
| 21 | drain and no-skip tests in registers (not kept) | 129.27 | 126.69 | 132.38 | 6,223 |
| 22 | run 20 with fetched-ahead words kept over a det reset | 130.70 | 128.32 | 137.97 | 6,184 |
| 23 | write bursts staged at load, pulled from the stage | 132.70 | 130.11 | 142.65 | 6,067 |

Fmax is in MHz. Run 23 is the committed state and places 14 DP16KD, two
more than run 15 for the lost bits. Run 21 lost about 7 MHz on average
against run 20 and was taken back. The averages over three seeds are 134.5
MHz for run 15, 136.2 for run 20, 132.3 for run 22 and 135.2 for run 23, so
the spread between seeds and between nearly equal netlists (up to 15 MHz on
one seed) hides every step of this round.

The target of 178 MHz is not met. The best seed of run 23 gives 142.65 MHz,
a period of 7.01 ns against 5.62 ns. The worst paths still have five to six
LUTs and 5.4 to 6.4 ns of routing:

```
Info: 1.65 ns logic, 5.97 ns routing
```

In run 22 the worst path of seed 1 still started at an input from the
controller. `wr_ready` popped the write queue, and the pop ran through the
queue's advance and fetch into its read pointer:

```
a_wr_ready -> write_queue.advance -> write_queue.fetch -> write_queue.read_ptr   (1.48 ns logic, 6.18 ns routing)
```

Run 23 therefore copies each write burst into an eight-word stage when its
command is loaded, and the controller pulls from the stage. No worst path of
run 23 starts at an input. On seed 1 it runs from the run-start register
through the intake's beat into the write queue's input stage, on seed 2 from
the write-back skid into the write-back FIFO's stage, and on seed 3 from the
context-valid read through the scheduler's state into the lost-bit port.

### Not done

The scheduler's item step, its drain and pass decisions and the intake's
priority chain are still each one cycle deep with fan-outs of 100 to 190
clock enables. A floorplan that keeps each device beside its buffers would
cut the 1.5 ns hops, and was not tried.

## Fourth round: a planner and two slices

The corner turn was rebuilt as described in the corner-turn chapter: a
planner in the ctrl domain and one slice per device in the sdram domain, with
queues between them. `flow/ooc_cornerturn.sh` times each slice together with
its `sdram_ctrl` and the sdram ends of its four queues (`flow/ooc/ct_slice_ooc.sv`),
and the planner alone. It synthesizes with `synth_ecp5 -nowidelut`, removes
the controller's I/O register attribute, clock ODDRX1F and tristate buffers
as `tb/sdram/timing.sh` does, and runs `nextpnr-ecp5 --out-of-context
--placer static` on seeds 1 to 3, three at a time. Clocks are set per net by
`tb/ctrl/ooc_clocks.py`: sdram 178 MHz, sensor 200 MHz and ctrl 67 MHz at the
far ends of the queues, and ctrl 67 MHz for the planner. Slice A uses
`RELAY=1` and slice B `RELAY=2`, as in the image. The script fails on any
clock below its target or without a result. `flow/ooc/late_endpoints.py`
lists the register inputs that arrive later than a period, grouped by
register, from the report that `--detailed-timing-report` writes.

Every step below passed the smoke run of `tb/cornerturn/smoke/run.sh` (11
passed, 0 failed) before its place and route. That single-clock copy of the
corner-turn bench was removed later, because `tb/cornerturn/run.sh` runs the
same cases on the split engine's three clocks and no suite ran the copy.

### Cause and fixes

The first slice reached 159.2 MHz. Its worst path ran from the lane buffer's
block RAM (4.26 ns clock-to-out) through the multiplexer between the four
512-word RAMs into the output register. The buffer is now four byte-wide RAMs
of 2048 words, read into a fabric register and a ring of four words, and the
fetch is allowed by an occupancy flag instead of a sum that included the
lane's ready.

The next failures were wide clock enables built from one-cycle decisions,
which Yosys had merged into enable trees five to seven LUTs deep:

```
slice_a seed 2 (run 25)  6.09 ns  CE slice.words_lost (16)      intake beat -> post_start -> post_words
slice_a seed 2 (run 26)  6.36 ns  CE slice.group_row (17)       shared enable of the executor's case statement
slice_a seed 2 (run 27)  8.11 ns  DI lane_ready                 pointer sum of the det-reset skip, every cycle
```

The intake now decides a step in one cycle and carries it out in the next,
at most one word every second cycle (66.7 M words/s against 37.5 M). The
executor decides an item and steps it a cycle later, keeps its phases and the
header word in one-hot flops, and captures each command field with its own
enable. The buffer's write port, the marker pop, the event pick, the
unmatched report and the write-back enqueue are registered, and the
dropped-word report is a difference of two counters. The det-reset skip waits
five cycles, until the fetches in flight have landed and the new read pointer
is in a flop. Run 27 put adders on the fetch flag and lost 30 to 50 MHz, and
was taken back.

The write queue then held the worst path on every seed, from the pop through
the FIFO's advance and fetch into the RAM's enable and read pointer:

```
slice_a seed 3 (run 30)  6.87 ns  DI slice.write_queue.advance
slice_a seed 1 (run 34)  6.26 ns  DI slice.write_queue.out_data (29)   RAM output -> skid multiplexer -> head
```

`ct_fifo` now passes its words from the RAM through a hold register, a skid
register and the head register, and fetches while a flag from flops shows at
most three words in the four stages. A pop reaches only the head and skid
registers, and the RAM output feeds a plain register. The burst and
write-back tests of the arbiter are flags chosen by the load at the end,
without an adder. Run 33 held each slice in a box of 41 by 22 tiles, the size
of its floorplan region, and was no better than run 32.

### Results

Fmax in MHz of the sdram clock of each slice with its controller, and of the
planner at 67 MHz. LUT4 is the synthesis count of the out-of-context unit.

| Run | Change | Slice A s1 / s2 / s3 | Slice B s1 / s2 / s3 | LUT4 A |
|---|---|---|---|---|
| 23 | old engine, both devices, third round | 132.70 / 130.11 / 142.65 | | 6,067 |
| 24 | first slice | 159.24 | | 2,365 |
| 25 | byte-wide lane buffer, output ring | 168.27 / 164.34 | | 2,339 |
| 26 | dropped words late, registered write-back ready, one-hot executor | 173.28 / 156.64 / 168.89 | | 2,307 |
| 27 | pointer flags with adders (not kept) | 142.59 / 123.30 / 126.06 | | 2,365 |
| 28 | two-step intake, item steps, registered buffer write and marker pop | 161.66 / 173.43 / 178.57 | | 2,466 |
| 29 | dropped-word difference, write-back address ahead | 171.47 / 172.71 / 172.77 | 172.24 / 154.99 / 156.45 | 2,413 |
| 30 | burst, data and fill flags | 161.37 / 154.51 / 145.58 | 145.90 / 155.18 / 167.70 | 2,410 |
| 31 | FIFO fetch flag for both outcomes, unmatched report registered | 164.69 / 168.41 / 177.43 | 160.05 / 152.72 / 169.15 | 2,444 |
| 32 | ring occupancy flag, command register follows the arbiter | 169.92 / 157.16 / 151.58 | 158.28 / 172.80 / 167.62 | 2,445 |
| 33 | run 32 in a 41 x 22 region (not kept) | 162.50 / 158.88 / 166.47 | 162.00 / 146.71 / 173.34 | 2,445 |
| 34 | FIFO with a skid after the RAM stage | 158.70 / 158.13 / 155.74 | 161.13 / 158.96 / 160.69 | 2,521 |
| 35 | FIFO with a hold register after the RAM | 178.95 / 178.32 / 180.93 | 180.38 / 174.55 / 177.53 | 2,526 |
| 36 | registered det-reset skip target | 167.84 / 177.49 / 183.76 | 184.33 / 176.62 / 181.49 | 2,549 |
| 37 | slot pick without a subtraction, pixel queue without a port slice | 169.18 / 179.79 / 182.35 | 176.87 / 178.35 / 182.95 | 2,534 |

The planner reached 75.56 and 76.01 MHz in run 25, 73.13, 79.33 and 79.30
MHz in run 36, and 80.48, 75.57 and 75.63 MHz in run 38, after the change
that sends block statuses in order, against 67 MHz.

In run 37 no register input of a slice arrives late on any seed. The two
misses are paths inside `sdram_ctrl`, from its request queue into its
per-entry readiness flags, six LUTs deep:

```
slice_a seed 1  5.91 ns  controller.bus_next ... inserted ... queue_next -> head_cas_ready   1.48 ns logic, 4.44 ns routing
slice_b seed 1  5.65 ns  controller.entry_pre_ready, 5.63 ns controller.queue_hit
```

The controller alone reached 185.5 to 189.8 MHz on the same path
(`runs/sdram-ooc.md`); placed with a slice it spreads, and on two of the six
seeds it misses by up to 5%. The target of 178 MHz is therefore met by the
slices' own logic on every seed but not by the slice with its controller on
seeds 1 of both devices. Closing it needs the controller's request insertion
split over two cycles, which is outside the corner turn.

Resources of the synthesized units (`synth_ecp5 -nowidelut`, state of run
38):

| Unit | LUT4 | CCU2C | TRELLIS_FF | DPR16X4 | DP16KD |
|---|---|---|---|---|---|
| `ct_split` | 23 | 4 | 13 | 0 | 0 |
| `ct_slice`, one | 1,451 | 171 | 1,592 | 79 | 5 |
| `ct_planner` | 4,607 | 430 | 3,086 | 32 | 4 |
| `ct_engine` with its eight queues | 8,305 | 832 | 7,616 | 248 | 16 |

The whole image synthesizes to 34,364 LUT4, 44,497 TRELLIS_FF, 74 DP16KD and
55 PDPW16KD, and `make pack` passes.

### Not done

The split was not timed alone. It is 23 LUT4 behind the write ports of two
queues. The planner is larger than the old ring manager: most of it is the
two 128-bit descriptor masks with their command-word multiplexer, the start
lists and the 256-bit history. No full image has been placed with the new
structure and its two slice regions.

## Planner with the protocol-model rules

The planner took three rules from the protocol models of the corner-turn
chapter: an empty-block skip waits until the lane owes no group and counts a
lost bit as an unvisited group, a run start waits until no group is owed, and
a block released abandoned is counted in register 0x0008. The start sequence
number grew from 8 to 10 bits in the split, the slice and the start lists.
The skip and the run start read two registered flags per lane, taken from a
count of owed groups and a count of lost bits, so neither adds a wide compare
to the main sequence.

The planner was timed alone with `UNITS=planner flow/ooc_cornerturn.sh` at
67 MHz, against the target of a third above it (89.3 MHz). The worst path is
the same before and after, from a done-report read pointer through its LUT RAM
and the frame compare:

```
ctint   seed 1  11.36 ns  done_read -> reports (DPRAM) -> head_diff -> status_queue push enable
ctfix2  seed 1  11.10 ns  done_read -> reports (DPRAM) -> head_diff -> last_empty
```

| Planner | LUT4 | CCU2C | TRELLIS_FF | Fmax s1 / s2 / s3 (MHz) |
|---|---|---|---|---|
| branch ctint (9519d43) | 3,673 | 477 | 2,528 | 88.05 / not run / not run |
| branch ctfix2, commit d7f9fc6 | 4,031 | 505 | 2,652 | 90.11 / 90.16 / 90.33 |

The 124 new flip-flops are the two wider sequence lists (64) and the four
per-lane counts with their flags (60). On branch ctint seed 1 falls short of
the third of margin by 1.3 MHz. Seeds 2 and 3 of ctint were not run.

The slice changed only in the width of its start sequence register. Both
slices were timed again on seeds 1 and 2 (`UNITS="slice_a slice_b"`), and
neither reaches 178 MHz on the sdram clock:

| Slice | LUT4 | TRELLIS_FF | clk s1 / s2 (MHz) | Late register inputs |
|---|---|---|---|---|
| A | 2,508 | 2,968 | 176.52 / 173.79 | `controller.queue_hit`, `head_cas_ready`, `entry_act_ready` |
| B | 2,537 | 3,062 | 172.50 / 175.99 | `controller.entry_act_ready`, `slice.write_queue.hold_data` |

Every late input but one is the controller's request insertion, as in run 37.
The other is the write queue's hold register on slice B seed 2, 0.06 ns late
behind the EBR's 4.26 ns clock-to-out. No path through the sequence register
is among them. Seed 3 was not run.

The corner-turn testbench with the seven cases from the protocol models
(commit 46880ca of its branch, `CT_RTL_DIR` pointed at each RTL, `SEED=1`,
65 tests on the ideal ports and 5 on the controller) gave these results:

| RTL | Passed | Failed | Failing tests |
|---|---|---|---|
| ctint 9519d43 | 64 | 6 | stranded, lane-reset-stop, lane-reset-release, run-start-write-back, start-burst, start-burst-fast |
| ctfix2 d7f9fc6 | 66 | 4 | stranded, run-start-busy, start-burst, start-burst-fast |

Both rows were run with the `async_fifo` of the Ethernet-domain work swapped
in, which `reset` needs on older engines. Without it ctfix2 gives the same
row, and the 65 ideal-port tests of ctint fail on the same six (its
controller tests were not run that way). `run-start-busy` expects a
run start to finish while the lanes still owe write-backs, which the new run
start rule forbids, so the test and the rule disagree. `stranded` passes when
it runs alone and fails in the whole run. Its first frame after the stop is
numbered five frames low. The watchdog declares a missing frame every period
plus one cycle, and the period that it measures is one cycle short of the
start interval, so the two cancel. In the whole run the last interval before
the stop was 76 cycles, and the watchdog then declared a frame every 76
cycles against a frame period of 74.96 (run alone, 75 cycles). The period is
taken from the last interval alone, so an error of one cycle is 1.3% at the
bench's frame period and 0.001% at full size.
`start-burst` and `start-burst-fast` fail as on branch ctint, with every frame
after the burst resolved as missing.

With the wait for owed groups taken out of the skip (the lost-bit rule kept),
`lane-reset-release` fails with block 6 skipped on lane 0 and its lost
group 0 not sent, so the case does catch a skip decided while a group is owed.
No test separates the 10-bit sequence number or the count of a block released
abandoned.

## SDRAM controller with a staged intake

This section and the next describe changes that were timed and benched but
are not in release 1.0 (`runs/09-release.md`). They stay on commits 11b5af2,
2463e7c, c369929 and c1350ec.

The controller now takes an incoming request into a second intake register
before the queue. The row lookup is made on the way into that register and
the copy into the queue entry a cycle later, so the insertion no longer sits
in front of `queue_hit`, `head_cas_ready` and the entry timer flags. The
design is given in the Scheduling section of the SDRAM controller chapter.

Both slices were timed with `UNITS="slice_a slice_b" flow/ooc_cornerturn.sh`
on seeds 1 to 3, three at a time, once on main at 4ca78ce and once on commit
11b5af2. The worst path of each run is from the nextpnr log, and the latest
controller input is from `flow/ooc/late_endpoints.py`.

| Slice, seed | Before (MHz) | Worst path before | After (MHz) | Worst path after |
|---|---|---|---|---|
| A, 1 | 157.55 | `slice.step` to `number_queue` read slice enable, 6.35 ns | 171.56 | `slice.step` to `number_queue` read slice enable, 5.83 ns |
| A, 2 | 169.69 | `controller.exec_row` to `controller.queue_hit`, 5.89 ns | 177.56 | `pixel_queue` EBR to `slice.skid_word`, 5.63 ns |
| A, 3 | 176.71 | `pixel_queue` EBR to `slice.skid_word`, 5.66 ns | 181.13 | `pixel_queue` EBR to `slice.skid_word`, 5.52 ns |
| B, 1 | 175.59 | `slice.step` to `number_queue` read slice enable, 5.70 ns | 179.89 | `slice.write_queue` EBR to `hold_data`, 5.56 ns |
| B, 2 | 170.77 | `slice.step` to `number_queue` read slice enable, 5.86 ns | 179.08 | `pixel_queue` EBR to `slice.skid_word`, 5.58 ns |
| B, 3 | 168.41 | `slice.event_data` to itself, 5.94 ns | 179.53 | `pixel_queue` EBR to `slice.skid_word`, 5.57 ns |

| Slice, seed | Latest controller input before | After |
|---|---|---|
| A, 1 | 5.65 ns, `entry_act_ready` | 5.24 ns, `exec_row` |
| A, 2 | 5.89 ns, `queue_hit` | 5.00 ns, `staged_hit` |
| A, 3 | 5.43 ns, `queue_hit` | 5.33 ns, `entry_act_ready` |
| B, 1 | 5.57 ns, `entry_act_ready` | 5.12 ns, `entry_act_ready` |
| B, 2 | 5.83 ns, `exec_row` | 5.22 ns, `head_cas_ready` |
| B, 3 | 5.54 ns, `queue_hit` | 5.15 ns, `exec_row` |

The period is 5.62 ns. After the change no controller input arrives later
than 5.33 ns on any run, and four of the six runs meet 178 MHz against none
on main. Main misses on more than the controller: since run 37 the slice's
own path from its step decision to the pop of the number queue has grown to
six LUT levels, 4.4 to 4.9 ns of it routing. The slice synthesized to 2,627
LUT4 and 3,011 flip-flops after the change, against 2,503 and 2,970 before.
The controller alone (`synth_ecp5 -nowidelut`, `RELAY=1`) grew from 684 to
765 LUT4 and from 638 to 679 flip-flops. The new flip-flops are the staged
request with its flags (25), the decoded shift (1) and a soon flag for each
of the 15 wait counters.

```
slice_a seed 1  5.83 ns  slice.step -> number_queue.r_pop -> read_slice.out_data CE   1.29 ns logic, 4.53 ns routing
slice_a seed 2  5.63 ns  pixel_queue DP16KD DOB (4.26 ns) -> slice.skid_word DPRAM WD
```

### Checks

At commit 11b5af2 the controller bench passed at every `RELAY` (62 passed, 0
failed, 83.9% corner-turn efficiency as before), and `python3
scripts/run_tests.py --only sdram,slice,cornerturn` gave 136 passed, 0
failed. The full-size suite (`tb/fullsize/run.sh`) gave 34 passed, 0 failed,
461 s for the corner turn. Both lanes were fed at 100.00% of their pace with
no word dropped and no SDRAM violation:

```
device 0: busiest window block 1, active line, 64.7% data cycles, busy 73.1% of the cycles, efficiency 88.6%
device 1: busiest window block 1, active line, 64.7% data cycles, busy 72.9% of the cycles, efficiency 88.8%
sdram a: 0 violations, 11993088 words written
sdram b: 0 violations, 11993088 words written
```

The corner-turn part of the full-size run (`RUN=cornerturn`) was repeated
on main at 4ca78ce, which differs only in the controller:

| Busiest window, block 1 active line | Device 0 | Device 1 |
|---|---|---|
| Efficiency on main 4ca78ce | 88.7% | 89.1% |
| Efficiency at 11b5af2 | 88.6% | 88.8% |
| Busy share on main, at 11b5af2 | 73.0%, 73.1% | 72.8%, 72.9% |

The cycle that the staged intake adds to each request costs 0.1 and 0.3
points, and the 70% of the requirements still holds on both devices.

### Not met

Slice A misses on seeds 1 and 2 (171.56 and 177.56 MHz), both on paths
inside the slice and its queues, which were left alone here. Seed 1 ends at
the clock enable of the number queue's read slice, driven from the slice's
step decision through six LUTs. Seed 2 is the pixel queue's block RAM read
without an output register into the slice's skid RAM, 4.26 ns of clock-to-out
and 1.37 ns of routing. Neither path passes through `sdram_ctrl`.

## Slice paths after the staged intake

With the controller's insertion off the late paths, the misses of slice A
were the slice's own. Two changes followed on commit 2463e7c, a third on
commit c369929, and the read stage of the FIFOs changed on commit 0b01972. Both slices were timed with `CT_OOC_OUT=dir UNITS="slice_a
slice_b" JOBS=6 flow/ooc_cornerturn.sh` on seeds 1 to 3.

| Change | Commit | Slice A s1 / s2 / s3 | Slice B s1 / s2 / s3 |
|---|---|---|---|
| staged controller intake | 11b5af2 | 171.56 / 177.56 / 181.13 | 179.89 / 179.08 / 179.53 |
| frame number held in the slice, pixel queue read through the EBR output register | 2463e7c | 183.32 / 169.89 / 183.42 | 185.56 / 183.49 / 181.98 |
| write-back intake flags beside their counters | c369929 | 183.05 / 182.85 / 176.80 | 181.19 / 178.99 / 179.37 |
| read stage counting an issue a cycle late (pixel queue) | 0b01972 | 183.08 / 183.02 / 182.48 | 181.13 / 179.31 / 160.88 |

The slice now takes each frame number into a register of its own as soon as
it arrives, so the number queue's pop is a flop and not the step decision
(six LUTs before). The pixel queue reads through the DP16KD output register
(`READ_REG`), so the RAM's 4.26 ns clock-to-out no longer ends in the slice's
ring. With both, the write-back intake became the worst path of slice A seed
2: its ready combined the 7-bit index compare, the queue count and the loss
count with the det reset in six LUT levels before the take enabled the
write-back ring. Commit c369929 keeps those three tests in flags that are
updated beside their counters, and a bound check in the corner-turn bench
(`tb/cornerturn/ct_slice_checks.sv`) stops the run when a flag differs from
its compare. It stopped `lane-reset` on a copy whose loss flag was set one
count early.

```
2463e7c slice_a seed 2  5.89 ns  wb_index flags -> wb_intake_ready -> wb_skid_read CE   1.29 ns logic, 4.59 ns routing
c369929 slice_a seed 3  5.66 ns  read_ptr -> ring and skip logic -> skip flop           1.48 ns logic, 4.18 ns routing
c369929 other runs      5.46 to 5.59 ns  write_queue EBR DOB (4.26 ns clock-to-out) -> hold_data
```

Five of the six runs meet 178 MHz after each of the last three changes,
and each time a different run misses on a different path. On commit c369929
the limit of five runs is the slice's write queue, whose block RAM has no
output register, and the miss (slice A seed 3, 176.80 MHz) is a path through
the lane output's read pointer that is placed across 20 columns. Commit
0b01972 changes only the read stage of `async_fifo`, which the pixel queue
uses. Its miss (slice B seed 3, 160.88 MHz) is the command handshake between
the slice and its controller, from the controller's bank compare through its
accept into the slice's command stage and back, six LUT levels and 4.74 ns
of routing:

```
0b01972 slice_b seed 3  6.22 ns  controller.same_bank -> accept -> slice command select -> accept -> slice.stage_read CE
```

The target of 178 MHz on seeds 1 to 3 is therefore not met. The next fix is a
command port whose ready and valid both leave flops, so that the accept is
one LUT.

## Slices of release 1.0

None of the slice and controller changes above is in release 1.0. Its
slices are those of commit 4a2930d: the controller before the staged intake,
and the slice with the two local stages of the det reset. Both slices and the
planner were timed on that design (`CT_OOC_OUT=dir UNITS="slice_a slice_b
planner" JOBS=6 flow/ooc_cornerturn.sh` on commit 9ddb44b's design files):

| Unit | clk s1 / s2 / s3 (MHz) | Target | Worst path of each seed |
|---|---|---|---|
| slice A | 176.15 / 177.65 / 181.46 | 178 | `controller.incoming` to `queue_hit` (5.68 ns); `write_queue` EBR to `hold_data` (5.63); lane buffer EBR to `out_hold` (5.51) |
| slice B | 170.53 / 169.00 / 181.82 | 178 | `controller.entry_pre_ready` (5.86 ns); `write_queue.held_next` to `number_queue.r_far_ok` enable (5.92); `write_queue` EBR to `hold_data` (5.50) |
| planner | 86.57 / 82.20 / 87.68 | 67 | |

The pixel clock of the slices reaches 221.68 to 263.09 MHz against 200. Two
of the six slice runs meet 178 MHz. Three of the four misses are the
controller's request insertion (slice A seed 1, slice B seed 1) and the
number queue's read port (slice B seed 2), which the staged intake and the
number register above address. The fourth, and the limit of both runs that
meet, is the 4.26 ns clock-to-out of a block RAM without an output register.

## Slices of release 1.1

Release 1.1 builds each slice's release chain from `reset_sync` and the
pixel split's stage from `stream_slice`, and counts the FIFO read-stage issue
a cycle late. Its slices were timed with `CT_OOC_OUT=dir UNITS="slice_a
slice_b" JOBS=2 flow/ooc_cornerturn.sh` on commit dbc8624's design files,
beside the release run:

| Unit | clk s1 / s2 / s3 (MHz) | Target | Worst path of each seed |
|---|---|---|---|
| slice A | 174.52 / 175.90 / 172.62 | 178 | `controller.head_cas_ready` to `entry_act_ready` (5.74 ns); pixel queue EBR clock-to-out to the slice's skid word (5.68); `controller.incoming` to `queue_hit` (5.80) |
| slice B | 174.46 / 175.01 / 150.11 | 178 | `run_enable_s` to the number queue's read stage enable (5.74 ns); `write_queue` output to `fill_take` (5.71); `controller.incoming` to `queue_hit` (6.66) |

The pixel clock of the slices reaches 216.59 to 232.34 MHz against 200. None
of the six runs meets 178 MHz, against two of six in release 1.0. The paths
are of the same families as before: the controller's request insertion, the
number queue's read port and a block RAM's clock-to-out. The full image met
the sdram clock on all four seeds of run 12 nonetheless, and the target stays
open with the attempts listed above.

## Planner with period relearning

The planner learns a changed frame period again from two agreeing start
intervals (corner-turn chapter, Period changes). Each interval is judged
two cycles after its start is numbered, against bounds registered from the
period and from the first interval of the pair, and the relearned period
reloads the watchdog two cycles later, when the grace has been registered
from it. No compare joins the main sequence. The planner was timed with
`UNITS=planner flow/ooc_cornerturn.sh` on commit 8c5e098 at 67 MHz, a third
above its clock:

| Planner | LUT4 | CCU2C | TRELLIS_FF | Fmax s1 / s2 / s3 (MHz) |
|---|---|---|---|---|
| release 1.0 (commit 9ddb44b) | 4,280 | 559 | 2,802 | 86.57 / 82.20 / 87.68 |
| period relearning, commit 8c5e098 | 4,420 | 696 | 2,950 | 92.83 / 87.60 / 90.22 |

The relearning adds 140 LUT4, 137 carry cells and 148 flip-flops. The
release figures are those of the table above, and its cell counts come from
the same synthesis of commit 9ddb44b's planner. Every seed meets 67 MHz. The
corner-turn bench passed with 71 passed, 0
failed. A copy of the bench, not committed, sent 130 frames at the bench
period of 75 ctrl cycles and then 30 frames at 1.6 and at 0.7 times it. The
planner gave the numbers of the frame table in the corner-turn chapter
(`S1` and `S2` numbered two and four above `S0` at 1.6, one and two
above it at 0.7), read back a period of 120 and 52 cycles and counted one
relearn, with two frames missing at 1.6. After a stop of 20 periods and
then frames at 1.6 times the period, the first start was numbered at the
old cadence (151, after 21 frames declared missing), the next two two and
four above it, and the period read 119 cycles. Starts that arrive exactly
on a multiple of the period after a stop were not tried.

## Planner that keeps lost starts out of relearning

With the relearning of commit 8c5e098, two intervals in a row of the same
whole multiple of the period were taken for a new period. A copy of the
corner-turn bench, not committed, sent frames 0 to 159 and then lost the
start of every other frame from 171 to 177. On the planner of commit
2792c76 (the planner of 8c5e098) it counted two relearns, and lanes 0 and 1
found block 1 with the wrong valid mask, because the frames between the
relearns were numbered at twice the period.

The planner now divides every interval that is off the period by the
learned period, with its fraction, and ends the pair when the interval lies
within a sixteenth of a period of two or more periods (corner-turn chapter,
Period changes). The divisor is doubled and then halved back one quotient
bit a cycle, so an interval below two periods gets its verdict as before.
New starts, and a deadline that passes while one waits, are held from the
start's number until a cycle after the verdict. The first start after the
split's port opens carries a flag that lifts the multiple rule until a
relearn or an interval on the period.

The planner was timed with `UNITS=planner flow/ooc_cornerturn.sh` at
67 MHz, on seed 1 and then on seeds 2 and 3 (`SEEDS="2 3" JOBS=2`). The first
row was timed again from the sources of commit 2792c76 on seed 1 and gave
the figure of the table above, and its seeds 2 and 3 are from that table.

| Planner | LUT4 | CCU2C | TRELLIS_FF | Fmax s1 / s2 / s3 (MHz) |
|---|---|---|---|---|
| period relearning, commit 2792c76 | 4,420 | 696 | 2,950 | 92.83 / 87.60 / 90.22 |
| lost starts kept out | 4,670 | 775 | 3,076 | 85.19 / 85.84 / 86.96 |

The change adds 250 LUT4, 79 carry cells and 126 flip-flops. The worst path
of seed 1 runs from the done-report read pointer through the report LUT RAM
and the event arbitration to the status queue's write enable, 11.74 ns. The
hold of new starts adds a term to that arbitration. The path does not pass
through the divider, and it was not traced on seeds 2 and 3.

In the same uncommitted copy of the bench, with the planner of this change,
every other start lost from 171 to 177, and two starts lost in each of three
frame triples from 171 to 179, gave no relearn, the period of 74 cycles and
every block as the model. A doubled period after a sensor reset was
relearned at S3 (150 cycles, 149.93 sent) with 10 frames missing. Without a
reset it was not relearned and every other frame number was declared
missing, as the specification now says. The bench of commit 2792c76 ran in
full on this planner with `79 passed, 0 failed`.

The top-level cases of a period change after a sensor reset were run on
this design with `python3 tb/top/run.py --set release --case relearn_raise
--case relearn_drop`, which ended `71 passed, 0 failed`. Both relearned
after the reopen at the frames of the release run (153 and 154), and every
record was bit-exact (6,378 and 6,037 records). The frame map of the
top-level runner follows the earlier rule and does not model the lost-start
band, which these two cases do not reach.

Each slice now takes the split's count of dropped samples from the marker
words and carries an 11-bit start field. The slices were timed on seed 1
with `UNITS="slice_a slice_b" SEEDS=1 JOBS=2 flow/ooc_cornerturn.sh`, and
the sources of commit 2792c76 in the same way:

| Slice | LUT4 before / after | TRELLIS_FF before / after | clk s1 before / after (MHz) | Target |
|---|---|---|---|---|
| A | 2,490 / 2,558 | 2,972 / 2,990 | 174.52 / 176.43 | 178 |
| B | 2,518 / 2,540 | 3,066 / 3,084 | 174.46 / 180.02 | 178 |

Slice B meets 178 MHz on seed 1 and slice A does not. One seed does not
show whether the change moved the margin, and seeds 2 and 3 were not run,
so the open target of the slices stands as before.
