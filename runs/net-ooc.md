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

## Not checked

The rewritten trace matcher has not been placed with the rest of the image,
so its figure there is not known. The ODDRX1F cells of `rgmii_tx` were not
placed on the bank 2 pins.
