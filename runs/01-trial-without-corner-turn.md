# Trial place and route before the corner turn

The whole top level was synthesized and placed and routed once at full size
before the corner-turn engine existed, to see the full device early. A
placeholder stood in for `ct_engine`: it mixes every input into a few
registers and drives every output from them, so no unit was trimmed. The
placeholder was not committed and its own paths do not count. The run used
the frozen pin table, `flow/timing.lpf` (50 MHz and 300 MHz inputs, every
other clock derived by nextpnr), `synth_ecp5 -nowidelut` and
`nextpnr-ecp5 --placer static --seed 1`. Synthesis took 3 minutes and place
and route 24 minutes.

## Figures

| Resource | Used | Device |
|---|---|---|
| TRELLIS_COMB | 42,013 | 83,640 (50%) |
| TRELLIS_FF | 35,802 | 83,640 (42%) |
| DP16KD | 114 | 208 (54%) |
| MULT18X18D | 76 | 156 (48%) |
| I/O | 151 | 365 |
| EHXPLLL | 3 | 4 |

| Clock | Placer estimate | Routed | Target |
|---|---|---|---|
| ctrl | 71.2 MHz | 97.1 MHz | 50 MHz |
| det | 74.5 MHz | 90.6 MHz | 87.5 MHz |
| eth | 92.6 MHz | 102.6 MHz | 125 MHz, failed |
| sdram | 99.0 MHz | 112.2 MHz | 133.3 MHz, failed |
| sensor | 128.3 MHz | 124.1 MHz | 150 MHz, failed |

nextpnr printed no hold or min-time violation.

## Causes

The eth path (9.75 ns) and the det path (11.0 ns) both start at a crossing
FIFO's block RAM. A DP16KD without its output register delivers data 4.26 ns
after the clock, and the path then ran through the consumer's control logic:

```
clk-to-q 4.26  trace_fifo.mem.0.1
route    2.36  trace_fifo.mem.0.1 -> trace_fifo.r_port ...
route    0.81  network.eth.packetizer.trace_push ...
```

```
clk-to-q 4.26  g_lane[0].input_fifo.mem.0.0
route    1.31  -> g_lane[0].detector.take_header ...
route    2.15  g_lane[0].detector.take_header -> ...
route    1.58  -> g_lane[0].detector.sample_count ... (clock enable)
```

The sdram path started at a context FIFO's RAM as well, but ended in the
placeholder, so it says nothing about the real engine. The sensor path
(8.06 ns) is the trace capture list matcher, which also missed 200 MHz out of
context (165.9 to 182.4 MHz).

## Fix

Every crossing FIFO's read port now feeds a `stream_slice`, a full-rate skid
buffer whose outputs leave flops, so the block RAM path ends there. The trace
matcher is open and goes into the next run.

## Checked and not checked

`scripts/pnr_report.py` first read this log as a pass, because nextpnr pads
the clock names in its "Max frequency" lines with spaces. The pattern was
fixed and the report now fails this run, as it must.
