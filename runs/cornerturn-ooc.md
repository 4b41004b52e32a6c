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
