# Slices with the SDRAM self-test, out of context

The self-test adds `sdram_port_mux` between each corner-turn slice and its
controller and an `sdram_test` engine beside it. Both are now in the slice
wrapper `flow/ooc/ct_slice_ooc.sv`, with the test's start and stop as inputs
and its results folded into one output flop so that synthesis keeps them.
Each run below is `CT_OOC_OUT=dir UNITS=... SEEDS=n JOBS=1 bash
flow/ooc_cornerturn.sh` at the 178 MHz target.

## First version

The first version reached 161.16 MHz on slice A, seed 1. Its worst path ran
from the registered stop through the test's word generator into the carry
chain of the word ring's count (6.20 ns, 4.35 ns of it routing):

```
Info:   clk-to-q  0.40  0.40 Source test_stop_LUT4_B_Z_TRELLIS_FF_CE.Q
Info:      logic  0.18  2.92 Source engine.generate_word_LUT4_Z.F
Info:      setup  0.00  6.20 Source engine.hand_over_LUT4_Z_D_LUT4_Z_B_TRELLIS_FF_Q.DI
```

The ring and queue room flags were made registers, judged one place short
from the last cycle's counts. The path then moved onto the controller's
request: synthesis folded the slice's accept into the controller's, so that
`cmd_ready` passed through the slice's accept gate and the selected valid
before the controller's accept (163.45 MHz, 6.12 ns). Keeping the selected
valid and write flag as nets of their own gave 165.21 MHz, with the
multiplexer's word count now last on the path after the accept.

The multiplexer and the test now book a taken request one cycle after it is
taken, so `cmd_ready` drives one flop in each, and the test presents a
request at most every second cycle. The worst path moved to the test's
sequence counters behind the word generator (151.68 MHz), so the sequence now
runs ahead into a four-entry staging queue and the generator only takes from
it.

## Results

| Step | Slice A seed 1 (MHz) | Worst path |
|---|---|---|
| release 1.1 (dbc8624) | 174.52 | `controller.head_cas_ready` to `entry_act_ready`, 5.74 ns |
| first version | 161.16 | test stop to the ring count, 6.20 ns |
| registered room flags | 163.45 | `cmd_ready` through the slice's accept to the controller, 6.12 ns |
| kept selected nets | 165.21 | test to the multiplexer's word count, 6.05 ns |
| requests booked a cycle late | 151.68 | test sequence counters behind the generator, 6.59 ns |
| staged sequence | 174.06 | `controller.same_bank` to `exec_row`, 5.74 ns |

The last design was also placed on seed 2 and slice B on seeds 1 and 2:

| Unit | This design s1 / s2 (MHz) | Release 1.1 s1 / s2 (MHz) | Worst path of each seed |
|---|---|---|---|
| slice A | 174.06 / 171.73 | 174.52 / 175.90 | `controller.same_bank` to `exec_row` (5.74 ns); `controller.incoming` to `queue_hit` (5.82) |
| slice B | 171.79 / 175.56 | 174.46 / 175.01 | `controller.incoming` to `queue_hit` (5.82 ns); pixel queue EBR clock-to-out to the slice's skid word (5.70) |

No worst path passes through the multiplexer or the test. The controller's
own paths lose up to 4.2 MHz on some seeds, which is within the spread that
release 1.1 showed between seeds (150.11 to 175.90 MHz), but the added cells
beside the controller may take part in it. Seed 3 was not run, and the
whole image was not placed with the self-test, so the 2.4% margin of the
sdram clock in the image is not yet confirmed.

With the last design slice A synthesizes to 3,598 LUT4, 282 CCU2C,
165 DPR16X4 and 3,587 flip-flops, and slice B to 3,594 LUT4, 282 CCU2C,
165 DPR16X4 and 3,681 flip-flops, self-test included.

## Whole image, seed 2

The image with the self-test (commit dc50ec0 design files, `make pnr`, seed 2)
missed the sdram clock, where release 1.1 reached 143.00 MHz on the same seed:

```
ERROR: Max frequency for clock           '$glbnet$clk_sdram': 125.98 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock             '$glbnet$clk_eth': 134.81 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock             '$glbnet$clk_det': 110.47 MHz (PASS at 87.50 MHz)
Info: Max frequency for clock '$glbnet$clk50$TRELLIS_IO_IN': 82.96 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock           '$glbnet$lb_clk[1]': 158.08 MHz (PASS at 150.01 MHz)
```

The worst path is the release of SDRAM B's reset, from slice B's release
flop (55,53) through the inverter of `device_rst_n[1]`, placed at (36,85)
beside lane 1's context FIFO, to the controller's clock enable register at
(114,57) (7.94 ns, 7.08 ns of it routing). The test and multiplexer of each
device had taken the same inverted reset, which raised its reset loads from
570 to 889 flip-flops. They are now released by a synchronizer of their own
(319 loads each, checked in the synthesized netlist of commit b1a0d3d, where
the controllers' nets are back to 570). The image has not been placed again
with this change, so the sdram clock of the image is open.
