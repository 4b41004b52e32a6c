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
(161 to 181 MHz).

The last version on three seeds:

| Seed | Fmax (MHz) | Target (MHz) |
|---|---|---|
| 1 | 167.81 | 200 |
| 2 | 182.38 | 200 |
| 3 | 165.86 | 200 |

The target is not met. The matcher can take one selected well per cycle, so
the decision to use the head entry feeds the choice of the next head in the
following cycle. That loop now holds only the selection of precomputed compare
results (an 8:1 mux of flops by the ring pointer, the frame start and arrival
overrides) and the consume gate, about five LUT levels, and its routing sets
the figure. The unit meets its real 150 MHz clock by 11% on the worst seed.
A further step would be to rotate the compare results at the early stage so
that the loop selects between two flops, at the cost of a longer early stage.
This was not tried.

## Not checked

No run placed these units with the rest of the image, and the ODDRX1F cells of
`rgmii_tx` were not placed on the bank 2 pins.
