# Network path and trace capture out of context

`net_eth` (packetizer, framer and MAC, everything of the eth domain except the
ODDRX1F cells) was placed and routed alone at 167 MHz, and `trace_capture` at
200 MHz, a third above their 125 MHz and 150 MHz clocks. Each run used
`tb/net/ooc.sh`, which synthesizes with `read_slang` and
`synth_ecp5 -top X -nowidelut`, then runs
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq F`.
Both testbenches (`tb/net/run.sh`) passed after each change that is listed.

## net_eth

| Run | Change | LUT4 | FF | DP16KD | Fmax (MHz) | Critical path |
|---|---|---|---|---|---|---|
| 1 | first complete path | 1,609 | 2,032 | 10 | 109.88 | ring pointers, pending count, compare, lane ready and grant into the trace queue |
| 2 | lane readiness registered, arbiter waits two cycles after a datagram | 1,602 | 2,056 | 10 | 137.42 | record ring output (4.26 ns) through the source mux |
| 3 | every RAM output retimed in its own flop, mux after it | 1,617 | 2,211 | 10 | 159.21 | header count compare into `item_take` and the fetch pointer |
| 4 | header, item and last-item flags registered, RAMs marked `no_rw_check` | 1,308 | 1,617 | 10 | 178.16 | record ring output into its retiming flop |

The last version on three seeds:

| Seed | Fmax (MHz) | Target (MHz) |
|---|---|---|
| 1 | 178.16 | 167 |
| 2 | 172.71 | 167 |
| 3 | 180.64 | 167 |

The first limit was the arbiter deciding in the cycle in which the read index
moved. The lane readiness is now a register, and the arbiter holds off for two
cycles after each datagram, which costs nothing because the MAC spends 16
cycles on FCS and gap. The block RAMs were then the limit: without an output
register a DP16KD gives its data 4.26 ns after the clock, so each ring now has
a flop right behind it and the source mux sits between that flop and the
framer's item register. `no_rw_check` removed the read-during-write bypass
that yosys had built in front of every ring output (about 300 LUTs), which is
safe because the writer never reaches an entry that is still to be read.

## trace_capture

| Run | Change since the row above | LUT4 | FF | DP16KD | Fmax (MHz) | Critical path |
|---|---|---|---|---|---|---|
| 1 | three-entry lookahead, inferred RAM | 1,295 | 701 | 2 | 128.63 | queue push count into the eight-word output queue |
| 2 | output queue written through a staging register | 1,229 | 797 | 2 | 134.37 | RAM output (4.26 ns) into the lookahead register |
| 3 | DP16KD instantiated with output registers, four-entry prefetch | 1,289 | 842 | 1 | 145.94 | frame start mux and list length compare into consume |
| 5 | incoming well compared a cycle early with each candidate head | 1,331 | 841 | 1 | 163.72 | fetch pointer compare and increment |
| 8 | fetch and reservation counters, queue admission by a use count | 1,160 | 838 | 1 | 185.01 | early compare through the candidate select |
| 10 | ring instead of a shift register, candidate results flattened | 1,179 | 834 | 1 | 166.11 | RAM output (1.6 ns of routing) into the early compare |
| 13 | RAM output retimed, compares per ring place, output places precomputed | 1,121 | 862 | 1 | 179.40 | early compare through the candidate select |
| 15 | eight-place ring, candidate select moved into the matcher cycle | 1,168 | 974 | 1 | 149.59 | consume into the counter arithmetic |
| 16 | both outcomes of each counter precomputed | 1,169 | 974 | 1 | 191.06 | head select and consume into the counters |
| 17 | pass-over flag for the trailer | 1,173 | 975 | 1 | 167.81 | head select and consume into the output stage enables |

Runs 4, 6, 7, 9, 11, 12 and 14 were intermediate steps of the same changes
(161 to 181 MHz). Run 17 reached 167.81, 182.38 and 165.86 MHz on seeds 1 to
3, and in a trial place and route of the whole image the same loop was the
sensor domain's critical path at 124 MHz (`trace.issue` into `trace.hit`,
several routing hops of 0.8 to 1.2 ns).

The limit was the one-entry-per-cycle loop. The decision to use the head
entry chose the next head, and the next cycle selected that head's compare
results out of an eight-place ring by pointer, with frame start and arrival
overrides, before gating them into the next decision. The matcher was
rewritten around a shift queue. The well is compared a stage early with
queue places 0 and 1, the two entries that can be at the head in the next
cycle, and the decision only picks one of the two registered results by its
own value from the cycle before (`consume = consume_q ? taken_use :
kept_use`). The loop is now one LUT.

The steps after that each moved the critical path elsewhere:

| Run | Change since the row above | LUT4 | FF | Seed 1 (MHz) | Seed 2 (MHz) | Critical path |
|---|---|---|---|---|---|---|
| 17 | before the rewrite | 1,173 | 975 | 167.81 | 182.38 | head select and consume into the output stage enables |
| 18 | shift queue, two registered candidates, decision by the last outcome | 1,414 | 1,002 | 169.61 | 178.06 | entry mux and 18-bit compare, built as five LUT levels, into the candidate flags |
| 19 | tap registered once more, each source compared alone, fetch issue from flags | 1,418 | 1,051 | 184.64 | 180.21 | `>=` and `<=` still as LUT trees |
| 20 | compares written as the borrow of a subtraction, which yosys puts on a carry chain | 1,354 | 1,051 | 210.53 | 176.93 | consume through the reservation count |
| 21 | both outcomes of the reservation count and its room flag precomputed | 1,361 | 1,051 | 198.73 | 196.81 | staged queue place decode into the enables of the output queue |
| 22 | use flags cleared by the flops' synchronous reset | 1,357 | 1,051 | 195.77 | 191.72 | same output queue enables |
| 23 | output queue places one-hot and staged as one-hot enables | 1,349 | 1,071 | 211.33 | 212.95 | fetch issue into the fetch counter carry chain |
| 24 | arriving entry no longer a candidate, since the fetch of entry 4 in the reload cycle already brings every entry in time | 1,341 | 1,071 | 218.58 | 212.99 | fetch issue through the last-entry and count logic |

All rows keep one DP16KD. Rows 18 to 23 were run with the same commands as
`tb/net/ooc.sh` from a scratch folder, and row 24 with the script itself.

The last version on three seeds (`SEED=N bash tb/net/ooc.sh trace_capture`):

| Seed | Before (MHz) | After (MHz) | Target (MHz) |
|---|---|---|---|
| 1 | 167.81 | 218.58 | 200 |
| 2 | 182.38 | 212.99 | 200 |
| 3 | 165.86 | 205.30 | 200 |

```
Info: Max frequency for clock 'clk': 218.58 MHz (PASS at 200.00 MHz)
Info: Max frequency for clock 'clk': 212.99 MHz (PASS at 200.00 MHz)
Info: Max frequency for clock 'clk': 205.30 MHz (PASS at 200.00 MHz)
```

The matcher loop no longer appears in any seed's critical path. Seeds 1 and 2
end on the fetch control (`compare_start` into `issue`, then the last-entry
and reservation logic, 4.7 ns with 3.2 ns of routing on seed 2). Seed 3 ends
on the output queue admission (`match_open` through `write_first` and
`write_sample` into the one-hot allocation pointer, 4.87 ns with 3.58 ns of
routing). Both are plain one-cycle paths that can take another register if
the full image needs it.

The rewrite costs 168 LUT4 and 96 flops against run 17, so trace capture is
now 12% over the 1,200 LUTs of the resource estimate. The matcher adds three
cycles of latency to the tap, which changes nothing outside the unit.
`tb_trace` passed after every row, and the whole of `tb/net/run.sh` after
row 24, including a new case with the frame
start on well 0, frames back to back and a run of 40 selected wells from well
0. That case fails if the fetch of entry 4 is held back by one cycle, which
was tried once by editing the RTL.

## Eth domain of the image

Run 07 met 125 MHz on the eth clock on all four seeds, with 126.4 MHz on
the worst. Its worst eth path on each seed (`nextpnr.log` of run 07, commit
a048967) lies at the boundary between a crossing FIFO's read side and the
packetizer, and three of the four are mostly routing across the die:

| Seed | Delay (ns) | Logic / routing (ns) | Path |
|---|---|---|---|
| 1 | 7.70 | 1.84 / 5.86 | record FIFO read slice valid, ring write enable, ready compare carry chain into `rec_ready` |
| 2 | 7.51 | 4.44 / 3.07 | trace FIFO block RAM output (4.26 ns) over 2.95 ns of routing into its read slice |
| 3 | 7.91 | 1.11 / 6.80 | eth reset synchronizer (3.88 ns of routing) into a record FIFO's pop and RAM address |
| 4 | 7.30 | 1.65 / 5.65 | trace read slice valid, `trace_sample`, `trace_push` and the queue count arithmetic into `trace_ready` |

```
seed 3  routing  3.88  4.28 Net eth_reset.chain_TRELLIS_FF_DI_Q (46,19) -> (118,35)
seed 2  clk-to-q 4.26  4.26 Source trace_fifo.mem.0.1.DOB15
seed 2  routing  2.95  7.22 Net trace_out_word[33] (28,22) -> (78,4)
```

The `net_eth` runs above missed these paths because its stream inputs were
ports, which an out-of-context run does not time. `tb/net/eth_domain.sv`
therefore holds every eth-clocked cell of the image: the read sides of the two
record FIFOs, the status FIFO and the trace FIFO with their parameters in
`top`, the eth reset synchronizer, the eth settings crossing and `net_eth`.
The far clocks are constrained at their own rates by
`tb/net/eth_domain_clocks.py`. The ODDRX1F cells of `rgmii_tx` need I/O sites,
which an out-of-context run does not have, so the wrapper ends at their
inputs. The RGMII receive pins and the MDIO master run on the ctrl clock and
are not part of the domain.

Four changes were made, each at the cause of one of the paths:

1. Every input of `net_eth` passes through a `stream_slice`, so only the hop
   between the FIFO's read stage and this slice crosses the die. The slices
   stay closed until the cycle after reset, because a slice shows ready while
   it is reset (`tb_net` checks that no port is ready in reset).
2. `rec_ready` and `trace_ready` no longer take the accept through an adder
   and a carry-chain compare. Both outcomes are compared from registers and
   the accept only selects one. The rule is unchanged, cycle for cycle.
3. With a read stage, `async_fifo` gates the core's read port with a flop
   that the read reset clears at once, instead of the reset net itself. The
   proof task `gate` shows that the port opens and closes on the same cycles
   as before. The direct port keeps the reset net, because the FIFO proof
   runs on it, and pdr had not finished after 36 minutes with the flop. The
   unchanged model took 5.7 and 14.4 minutes of CPU time in two runs on the
   same loaded machine, so the slowdown is not exactly measured.
4. The eth side of the four FIFOs uses a new two-entry read queue
   (`READ_QUEUE`) whose entries load straight from the block RAM, so the
   network unit's ready no longer drives the enables of flops next to the
   RAM. Adding a `READ_SLICE` and a `READ_QUEUE` configuration to
   `tb_async_fifo` showed that a read stage let up to two words out after a
   write reset (10 and 9 failures). Both stages now hold their words while the
   read port is closed and drop them in a flush round.

The wrapper at 167 MHz (`SEED=N OOC_OUT=... bash tb/net/ooc.sh eth_domain`),
seeds 1 to 3:

| Run | Change | LUT4 | FF | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Critical path |
|---|---|---|---|---|---|---|---|
| 1 | before | 2,022 | 3,278 | 154.70 | 159.31 | 157.88 | trace FIFO RAM output into its read slice |
| 2 | changes 1 to 3 | 2,363 | 3,935 | 155.47 | 154.51 | 154.32 | record and trace FIFO RAM output into the read slice |
| 3 | read queue, entries as an array | 2,061 | 3,299 | 162.73 | 162.39 | 161.08 | status and trace FIFO RAM output into the queue, which yosys had made LUT RAM |
| 4 | read queue in flops, read stages hold and flush | 2,409 | 3,947 | 154.58 | 159.90 | 160.67 | FIFO or ring RAM output into its first flop |

`net_eth` alone, whose inputs now start at flops:

| Change | LUT4 | FF | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|---|---|---|---|---|---|
| input slices | 1,660 | 2,274 | 161.68 | 166.33 | 159.44 |
| and precompared ready | 1,653 | 2,274 | 178.95 | 172.53 | 169.95 |

The domain still misses 167 MHz out of context. After the changes every
seed ends on a block RAM output with no logic at all:

```
seed 1  clk-to-q 4.26  4.26 Source eth.packetizer.g_lane[0].ring.memory.0.3.DOB0
seed 1  routing  2.21  6.47 Net eth.packetizer.rec_read_data[126] (26,22) -> (48,7)
seed 3  clk-to-q 4.26  4.26 Source trace_fifo.mem.0.1.DOB1
seed 3  routing  1.96  6.22 Net trace_fifo.core_rd_data[19] (69,22) -> (68,2)
```

A DP16KD without its output register gives data 4.26 ns after the clock,
which leaves 1.73 ns at 167 MHz for the route to the first flop. The placer
puts the 21 block RAMs in a row away from the logic, so that route is 1.8 to
2.2 ns. The static placer of the full flow did worse (159.72, 141.62 and
127.11 MHz on the row 4 netlist). The remedy is the block RAM's output
register, which yosys does not infer for ECP5. It needs the RAMs instantiated
and a read two cycles deep in `async_fifo` and `net_ram`, and it has not been
done.

The full image with these changes (`make synth`, then seeds 1 to 3 of
`make pnr` side by side) synthesized to 32,582 LUT4, 42,027 flops, 73 DP16KD
and 55 PDPW16KD. Its place and route had not finished when this record was
written: after 53 minutes each seed was still in the static placer's strict
legalisation of 56,144 cells, on a machine with a load average near 30. The
eth figure of the image after the changes is therefore not known, and run 07
remains the last full-size result.

## Eth domain with the block RAM output register

The wrapper was timed again at 167 MHz on seeds 1 to 3, each seed a run of
its own side by side (`SEED=N OOC_OUT=... bash tb/net/ooc.sh eth_domain`).
Every eth-side block RAM is now a DP16KD instantiated with its output
register (`ebr_ram`). The record, trace and status FIFOs read through it
with `READ_REG`, and the packetizer's rings use the register in place of
their retiming flop, so no path of the domain starts at an unregistered RAM
output any more. Each step below fixed the worst path of the seed that
failed in the step before.

| Run | Commit | Change | LUT4 | FF | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Worst path of the failing seed |
|---|---|---|---|---|---|---|---|---|
| 4 | a61754c | before | 2,409 | 3,947 | 154.58 | 159.90 | 160.67 | FIFO or ring RAM output into its first flop |
| 5 | 1e82190 without the trace ring change | output registers, `READ_REG` | 3,086 | 4,352 | 175.81 | 175.53 | 162.23 | trace ring use: subtraction and compare carry chains into `trace_ready` (6.16 ns) |
| 6 | 1e82190 | trace ring use registered, room limits one lower | 3,120 | 4,363 | 178.51 | 185.56 | 150.47 | `READ_REG` entry flag select, port gate and the skid enable of net_eth's input slice, 3 LUTs with 1.73 and 2.09 ns routes (6.65 ns) |
| 7 | bc2066f | queue head valid in a flop | 3,089 | 4,363 | 177.78 | 181.92 | 179.50 | none |

Every run used 21 DP16KD, as before. Run 7 uses 680 LUT4 and 416 flops more
than run 4. The four-entry queues of the two record, the trace and the status
FIFO hold 648 entry flops more than the two-entry read queues did, and the
packetizer gave up 280 retiming flops. The worst paths of run 7 have no RAM
in them:

```
seed 1  packetizer trace queue head into dgram_count       5.62 ns, 6 LUT levels
seed 2  record FIFO r_far_ok into net_eth input slice CE   5.50 ns, 3 LUT levels
seed 3  packetizer lane_pick into dgram_count              5.57 ns, 11 logic steps
```

`trace_capture` alone, with the new frame-start admission of commit
f3642f3, reached 211.28 MHz against 200 MHz on seed 1 (1,328 LUT4, 1,071 FF).
Seeds 2 and 3 were not run for it.

The output register's placement in the real part was not checked. The
36-bit shape follows the pin order of yosys' own block RAM mapping (data
bits 17:0 on DOA, 35:18 on DOB), which the inferred RAMs of the image
already use. The full image was not placed and routed with these changes,
so the eth figure at full size is still that of run 07.

## Not checked

The rewritten trace matcher has not been placed with the rest of the image,
so its figure there is not known. The ODDRX1F cells of `rgmii_tx` were not
placed on the bank 2 pins, and the eth domain wrapper ends at their inputs.
The wrapper copies the FIFO parameters and connections of `top` by hand, so a
change to either must be made in both.
