# Full-rate network run

Trace capture, the trace crossing FIFO and `net_top` ran together in
Verilator at the full-size rates for 32 blocks, 6.144 s of simulated time.
Records were offered at 20 pulses per well per second in the lanes' pattern
(bursts for the first 144 ms of every 192 ms block, nothing in the rest),
1,024 wells were traced at 500 frames/s, and one status block was sent per
block. A C++ receiver decoded every frame at the RGMII pins and checked every
record, trace sample and status word. The stimulus and the checks are
described in the network chapter, under Full-rate run.

```sh
bash tb/net/full_rate.sh
```

The run took 640 s of wall time on one core on commit 01f2400 and ended
`10 passed, 0 failed`.

```
simulated 6.1441 s (768011000 eth cycles) in 640 s of wall time
datagrams: 268403 records (268340 full), 9154 trace, 32 status; 277589 frames good, 0 bad
checked: 24153595 records, 3130042 trace samples in 3072 frames (307 with bit 1, 62 with bit 2), 32 status blocks, 0 mismatches
record port held off: 0 and 0 cycles; trace FIFO full: 0 sensor cycles; capture counters frames 3072 skipped 0 cut 0; shortest gap 12 bytes
records offered: 24153595 (503.2 Mb/s of records), lane backlog high-water 100 and 98
link: 545.1 Mb/s average (budget 545.3), 722.3 Mb/s while the lanes decode (budget 722.6), 772.2 Mb/s in the busiest 1 ms
worst record latency 0.135 ms, limit 1000 ms
```

| Figure | Specification | Run |
|---|---|---|
| Records offered | 503.3 Mb/s | 503.2 Mb/s |
| Link use, average | 545.3 Mb/s | 545.1 Mb/s |
| Link use while the lanes decode | 722.6 Mb/s | 722.3 Mb/s |
| Link use, busiest millisecond | | 772.2 Mb/s |
| Worst record latency, offer to last byte at the pins | 1 s | 0.135 ms |
| Records lost | 0 | 0 of 24,153,595 |
| Trace frames delivered whole | 3,072 | 3,072, none skipped or cut by a full FIFO |
| Record datagrams full (90 records) | | 268,340 of 268,403 |

The link figures agree with the specification's arithmetic to 0.1%, so the
framing overhead and the trace share are as derived. The record port never
held a lane off, and the most records that waited in front of a lane was 100,
against the 512 of the record crossing FIFO in the top level. The worst
latency falls on the last records of each decode window. They wait for the
100 µs flush timeout, because the lane then goes quiet, and then for the link.

A first run on commit 55d35f7 spread each frame's lines evenly over the 2 ms
and used a run of 300 selected wells instead of 480. It also ended
`10 passed, 0 failed` over 32 blocks (663 s), with the same link figures
within 0.1 Mb/s and a worst latency of 0.136 ms. The tap was then changed to
the sensor's line pattern (384 wells and the LS slot, then blanking), which
packs the selected wells closer in time.

## Coverage before and after

| | Before | After |
|---|---|---|
| Longest load test of the eth path | 0.4 M eth cycles (3.2 ms) in `tb_net` | 768 M eth cycles (6.144 s) |
| Widest trace datagram from trace capture to the pins | 8 wells (top-level bench) | 480 wells (full-rate run), 384 wells (top-level `link_load`) |
| Trace flags from trace capture checked at the host | bit 2 in `sensor_fault` only (`tb_net` checks flags on trailers it makes itself) | bits 1 and 2 raised and checked, bit 0 checked clear |
| Load shape | uniform random gaps | the lanes' decode bursts and quiet periods |

## Not covered

The records and the status words are offered on the eth side, so the record
and status crossing FIFOs of the top level are not in the run. Trace capture
takes its tap from the bench, not from the sensor receiver. Trace flag bit 0
is never raised here, because the link always had room. The eth reset,
`cfg_enable` and the MDIO master are not exercised (the unit bench `tb_net`
covers them). The ctrl clock is not driven.
