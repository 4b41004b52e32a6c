# SDRAM bus release after a read

The bus release row of the SDRAM I/O budget assumes that the controller
drives `dq` again only from the first word of the following write, 1.5
periods after device edge 10 of the read (CL + BL - 1). The controller turned
its output enable on one edge earlier. Its read window was loaded with 11 and
the enable came on when the window reached 0, 11 edges after the read reached
the pins, while the earliest write reaches the pins 12 edges after the read.
From then on the pins drove the held word of the last write. On the budget's
own figures that edge is 0.5 periods after device edge 10:

    3.75 + 2.0 tCO - 3.5 tCO - 5.4 tHZ - 0.5 = -3.65 ns

so the pins could drive while the device still drove the last read word.
Both images use relay stages (`SDRAM_A_RELAY = 1`, `SDRAM_B_RELAY = 2` in
`top.sv`), and the relays delay the enable and the command alike, so the
fault was the same at every depth.

## How it was seen

A probe bench around `tb/sdram/sdram_tb.sv` (not committed) logged the pin
edges at `RELAY` 0, 1 and 2. At `RELAY=0`, seed 1:

```
READ at pins 50276250 ps, device edge 50280000 ps
model's last read word from device edge 50355000 ps (READ edge + 10)
enable on 50358750 ps (READ at pins + 11 edges, last word edge + 3750 ps)
earliest WRITE after a READ: 12 device edges
```

The enable turned off on the edge on which the read reached the pins, not one
cycle later as the SDRAM chapter said.

The model now takes the host's enables on `host_oe` and flags an enable seen
on any edge from a read up to half a period plus tHZ (5.4 ns) past edge
CL + BL - 1. On the controller before the fix the bench ended
`36 passed, 28 failed`, with every violation on edge 11:

```
sdram: cycle 97204: bus release after read violation: host drives dq ffffffff on edge 11 after a read
sdram: 2508 violations, 15728 words written
sdram:   bus release after read: 2508
3 passed, 7 failed
```

## Fix

The read window is loaded with 12 (`READ_TO_WRITE`), so the enable, the
WRITE and its first word leave their registers on the same edge. The
read-to-write distance stays 12 cycles and no other output moves. The probe
then showed the enable on 11,250 ps after the last word's edge, and at
`RELAY=1` a WRITE was on the pins on the same edge in 1,391 of the turn-ons.

| | Enable on, edges after READ at pins | Margin on the budget's figures | Bench (model self-test and four relay depths) | Out of context, seeds 1 to 3 (MHz) | LUT4 |
|---|---|---|---|---|---|
| Before | 11 | -3.65 ns | 36 passed, 28 failed | 193.42, 199.80, 183.15 | 976 |
| After | 12 | 3.85 ns | 64 passed, 0 failed | 184.03, 191.20, 192.01 | 962 |

With the enable one more cycle late as a check of the bench, 335 read words
of the random back-to-back test differed from the reference and 7 of the 10
tests failed at `RELAY=0`.

## Not checked

The margin rests on the assumed ECP5 I/O figures and on taking the fabric
enable's clock-to-pad time as no shorter than the 2.0 ns of an I/O register.
No routed delay of the enable registers was read. The top-level bench leaves
`host_oe` unconnected, because it also runs on the netlist, so it does not
check the release. The full image was not placed and routed with the change.
