# SDRAM controller out of context at 178 MHz

The controller `sdram_ctrl` with `RELAY=2` was placed and routed alone with
nextpnr-ecp5 0.11 (`--85k --package CABGA381 --speed 8 --out-of-context
--freq 178`) by `tb/sdram/timing.sh`. Out of context the pins have no I/O
cells, so the script removes the I/O register attribute, the clock ODDRX1F
and the tristate buffers after synthesis. The same script then places the
controller on real pins of banks 6 and 3 to check the I/O packing.

## Result

| Seed | Fmax (MHz) | Target (MHz) |
|---|---|---|
| 1 | 188.08 | 178 |
| 2 | 189.75 | 178 |
| 3 | 185.46 | 178 |

| Resource | Used |
|---|---|
| LUT4 (logic and carry) | 937 |
| Flip-flops | 732 |
| Distributed RAM (RAMW) | 16, the 32-word write buffer |
| I/O cells with registers (placed on pins) | 57 of 57 |

The critical path of seed 1 is 5.32 ns, 1.13 ns of logic in six levels and
3.79 ns of routing. It runs from the queue state through the check of the
incoming request against the open rows into the row-hit flag of a queue
entry (`queue_hit`).

```
Info: Max frequency for clock 'clk': 188.08 MHz (PASS at 178.00 MHz)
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

| Step | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| One-cycle scheduler | 89.10 | | |
| Decide and execute stages | 174.19 | 183.89 | 180.44 |
| Preparation limited to three requests | 190.19 | 179.86 | 195.81 |
| Library flip-flops for pins and relays | 188.08 | 189.75 | 185.46 |
| Release 1.2 work on main (a48be86), 976 LUT4, 735 flip-flops | 193.42 | 199.80 | 183.15 |
| Output enable on with the first write word, 962 LUT4, 735 flip-flops | 184.03 | 191.20 | 192.01 |

The last two rows differ by one constant, the length of the read window that
holds the output enable off (12 cycles instead of 11). No seed's worst path
passes through the window or the enable. Seed 1 of the last row ends in the
row-hit flag of a queue entry as in the result above (5.43 ns, seven levels,
3.73 ns of routing), and the spread between seeds is placement noise.

## Not checked

The runs are out of context, so the relay stages were not placed across the
die and the paths to the far pins of SDRAM B were not timed. nextpnr does not
time paths to and from pins, so the I/O budget in the SDRAM chapter is worked
by hand with assumed ECP5 figures. The routed delay of the 32 output-enable
registers to their pads is not in any report. The pin check used
`--lpf-allow-unconstrained` for the user-side ports of the controller, which
have no pins of their own in the image.

## Staged intake, not in release 1.0

Commit 11b5af2 (branch `sdramins`) takes an incoming request into a second
intake register, with its row lookup on the way in, and copies it into the
queue a cycle later. The controller alone then reached 196.85, 192.38 and
195.69 MHz on seeds 1 to 3 (977 LUT4, 773 flip-flops), and its worst path
moved to the decide stage (`same_bank` to `prepare_bank`, 5.08 ns). The
controller bench passed at every `RELAY` (62 passed, 0 failed), and raising
the request limit from five to six made 7 of its 10 tests fail, as a check of
the bench. The full-size run kept both lanes at 100% of their pace with
88.6% and 88.8% efficiency.

In the full image with it (candidate m of `runs/09-release.md`), the eth
clock missed on the committed seed, so release 1.0 keeps the controller
described above. The corner-turn slices with the staged intake are in
`runs/cornerturn-ooc.md`.
