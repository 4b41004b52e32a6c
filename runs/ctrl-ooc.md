# Out-of-context timing of the ctrl unit and the dual-clock FIFO

`tb/ctrl/ooc.sh` synthesizes each unit with `synth_ecp5`, places and routes it
with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context`,
seed 1, and checks the routed maximum frequency of every clock against its
target. The clocks are constrained by `tb/ctrl/ooc_clocks.py` through
`--pre-pack`. `ctrl_core` is timed with the ctrl clock at 67 MHz, the far
domains at their own out-of-context targets and all ten window clocks at
200 MHz. The FIFO is timed with both clocks at 200 MHz, at 34 x 512 (block
RAM, the size of the pixel FIFO) and at 32 x 16 (distributed RAM).

## First FIFO run

The first version of `async_fifo` missed 200 MHz on the read clock at 512
words:

```
Info: Max frequency for clock 'wr_clk': 209.95 MHz (PASS at 200.00 MHz)
ERROR: Max frequency for clock 'rd_clk': 153.37 MHz (FAIL at 200.00 MHz)
```

The critical path ran from the synchronized far flags through the port
condition, `rd_valid`, the pop, the pointer increment and its carry chain
into the DP16KD address. The write side had the same shape through the full
compare.

The fix moves everything but the pop decision out of that path. The far
flags reach each port through one more register, which the flush round
tolerates like a longer synchronizer. The pointers are kept one step ahead in
registers, so the pop only selects the RAM address. The full and fill flags
are registered and compare against the far pointer of the previous cycle,
which can only understate the room and the contents. The FIFO testbench and
the planted pointer-clear fault were run again on the new version and gave
the same results as before.

## Results

| Unit | Clock | Target (MHz) | Before (MHz) | After (MHz) |
|---|---|---|---|---|
| fifo 34 x 512 | wr_clk | 200 | 209.95 | 265.39 |
| fifo 34 x 512 | rd_clk | 200 | 153.37 | 239.01 |
| fifo 32 x 16 | wr_clk | 200 | 259.20 | 292.31 |
| fifo 32 x 16 | rd_clk | 200 | 207.00 | 256.15 |
| ctrl_core | clk (ctrl) | 67 | | 120.26 |
| ctrl_core | det_clk | 117 | | 169.41 |
| ctrl_core | eth_clk | 167 | | 295.68 |
| ctrl_core | sensor_clk | 200 | | 376.79 |
| ctrl_core | lb_clk[0..9] | 200 | | 281.45 (slowest, window 7) |

```
ok: ctrl_core clk 120.26 MHz against 67 MHz
ok: fifo_34x512 rd_clk 239.01 MHz against 200 MHz
19 passed, 0 failed
```

| Unit | LUT4 | Flip-flops | Block RAM | Distributed RAM |
|---|---|---|---|---|
| ctrl_core | 1,745 | 5,580 | 0 | 0 |
| fifo 34 x 512 | 130 | 134 | 1 DP16KD | 0 |
| fifo 32 x 16 | 68 | 111 | 0 | 8 DPR16X4 |

Most flip-flops of `ctrl_core` are the detector parameter set, three times
931 bits (shadow and two banks).

The cross-domain paths that nextpnr reports are the held words of the
crossings and the inputs of the first synchronizer stages, from 0.86 to
3.97 ns routed. The longest are the answer words of the window ports through
the answer multiplexer of `regbus`, and each answer word is stable for at
least two ctrl cycles (40 ns) before `regbus` registers it. nextpnr does not
time these paths against a requirement, so they are listed here as measured.

## Not checked

Only seed 1 was run. The run before the last, with the same FIFO and an
earlier arrangement of the register file and bus, gave 126.15 MHz on the ctrl
clock and 223.02 MHz on the FIFO read clock, so results move by about 7%
between runs. The ctrl clock path of `ctrl_core` after routing was not
inspected. The units have not been timed inside the full design, where the
window ports sit next to their units and the margin will be smaller.
