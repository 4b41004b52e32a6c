# SDRAM controller out of context at 178 MHz

The controller `sdram_ctrl` with `RELAY=2` was placed and routed alone with
nextpnr-ecp5 0.11 (`--85k --package CABGA381 --speed 8 --out-of-context
--freq 178`) by `tb/sdram/timing.sh`. Out of context the pins have no I/O
cells, so the script removes the I/O register attribute, the clock ODDRX1F
and the tristate buffers after synthesis. The same script then places the
controller on real pins of banks 6 and 3 to check the I/O packing.

## Result

The figures are from commit 11b5af2, in which the incoming request is
staged for a cycle before it enters the queue.

| Seed | Fmax (MHz) | Target (MHz) |
|---|---|---|
| 1 | 196.85 | 178 |
| 2 | 192.38 | 178 |
| 3 | 195.69 | 178 |

| Resource | Used |
|---|---|
| LUT4 (logic and carry) | 977 |
| Flip-flops | 773 |
| Distributed RAM (RAMW) | 16, the 32-word write buffer |
| I/O cells with registers (placed on pins) | 57 of 57 |

The critical path of seed 1 is 5.08 ns, 1.31 ns of logic in five levels and
3.77 ns of routing. It is now in the decide stage, from the same-bank flags
of the queue entries through the choice of the request to prepare into
`prepare_bank`. Seeds 2 and 3 end on the same path at `exec_row`.

```
Info: Max frequency for clock 'clk': 196.85 MHz (PASS at 178.00 MHz)
timing: 57 I/O cells with registers, 57 expected
timing:   1 x MODE=IDDRX1_ODDRX1 OUTREG=- INREG=- ODDR=NONE
timing:   24 x MODE=IREG_OREG OUTREG=FF INREG=- ODDR=NONE
timing:   32 x MODE=IREG_OREG OUTREG=FF INREG=FF ODDR=NONE
```

## How it got there

The first version chose a command and updated the bank state in the same
cycle. Its path ran from the queue through a 13-bit row compare, the command
priority and the maximum of the wait counters into the counters, and it
reached 89 MHz. The scheduler was then split into a decide stage and an
execute stage, with bank hits, same-bank order and bank timer flags kept per
queue entry and the write buffer counted in whole bursts. That gave 174 to
184 MHz, with the choice of the request to prepare as the critical path.
Limiting preparation to the oldest three requests brought it to 180 to
196 MHz and raised the corner-turn efficiency from 82.6% to 83.9%.

Placing on pins then failed with `Failed to pack flipflop
'pins.dqm_q_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC`. Synthesis had
merged the four mask registers, which always hold the same value, into one
register driving four pads. The pin, relay and enable registers are now
library flip-flops (OFS1P3DX, IFS1P3DX, FD1S3AX), which synthesis does not
merge, and all 57 pins pack.

At 188 MHz alone the controller still missed 178 MHz when it was placed
beside a corner-turn slice, because its worst path spread out. That path ran
from the queue count and the executing command through the insertion point
of the incoming request and its row lookup into `queue_hit`,
`head_cas_ready` and the entry timer flags. The request now passes through a
second intake register (`staged`), which takes the row lookup, and it is
copied from there into every queue entry that is free after the shift. The
shift is steered by its own decoded flop (`exec_cas`), and every wait counter
carries the ready flag of the following cycle. The insertion therefore adds
one multiplexer level in front of the bank lookup and no compare.

| Step | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| One-cycle scheduler | 89.10 | | |
| Decide and execute stages | 174.19 | 183.89 | 180.44 |
| Preparation limited to three requests | 190.19 | 179.86 | 195.81 |
| Library flip-flops for pins and relays | 188.08 | 189.75 | 185.46 |
| Staged intake, insertion without a lookup | 196.85 | 192.38 | 195.69 |

## Not checked

The runs are out of context, so the relay stages were not placed across the
die and the paths to the far pins of SDRAM B were not timed. nextpnr does not
time paths to and from pins, so the I/O budget in the SDRAM chapter is worked
by hand with assumed ECP5 figures. The routed delay of the 32 output-enable
registers to their pads is not in any report. The pin check used
`--lpf-allow-unconstrained` for the user-side ports of the controller, which
have no pins of their own in the image.
