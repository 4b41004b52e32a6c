# Run 17: release 1.2 with early compares and synchronous resets in logic

Run 16 left the release 1.2 image missing the sdram clock on the slice's
lost count and the sensor clock inside one calibration histogram, and the
static placer's strict legalisation ended on about half of the seeds. This
run placed and routed two netlists with the floorplan of commit 5899c61
(sensor, network and calibration regions), the static placer on two threads
and router1, on a machine of 15 cores that also ran the test suites.

## Run H, commit 497f534: early compares

Changes, each from a worst path of run G:

- `calib_accum`: every forwarding compare is formed a cycle early from the
  registers one place back, in two halves; the match takes the two flags
  and the valid.
- `sdram_test`: the request valid is one LUT of flops (`issue_ok`).
- `sdram_ctrl`: the pending and held burst counts are formed with and
  without a write request before the accept selects one.
- `ct_slice`: the read pointer against commit compare is a flop
  (`ptr_apart`) formed from the next values of both pointers.

Each early flag has a simulation check against the expression it stands
for; planting a wrong early value in each of the three (calibration, slice,
self-test) stopped its bench with the check's message.

Placement: seeds 1, 6 and 7 left the strict legalisation; seeds 2 to 5
stayed in it for more than 40 minutes and seeds 8 and 9 for more than 20,
and were stopped. The heap placer (seeds 2 and 3, also with
`--placer-heap-cell-placement-timeout 20000`) stopped with no legal place
for one flip-flop:

```
ERROR: Unable to find legal placement for cell 'calibration.sum0.storage.padded_write_TRELLIS_FF_Q_35' of type 'TRELLIS_FF' after 10001 attempts
ERROR: Unable to find legal placement for cell 'g_lane[1].detector.u_acs.chosen8_TRELLIS_FF_Q_28' of type 'TRELLIS_FF' after 10001 attempts
```

Both flops have a synchronous reset on the LSR input: the first shares
`calibration.clearing` with 35 others, the second is the only flop on its
LSR net. nextpnr holds all eight flip-flops of a logic tile to one clock
and one LSR net, so each such net needs tiles of its own. The netlist had
195 synchronous reset nets on 1,908 flip-flops, 158 of them on 8 flops or
fewer.

Routing of seeds 1 and 6 was slow: their last progress lines, after about
3 h 40 min of routing, show 4,767 and 48,220 arcs left, and both were then
stopped by the 14,400 s limit. No routed figure of run H exists.

## Run I, commit 06b83fa: synchronous resets in logic

`flow/synth.tcl` runs synth_ecp5 up to the flip-flop mapping, legalizes
the flip-flops without the synchronous reset cells (`dfflegalize`), and
then maps the rest. 60 LSR nets remain, all asynchronous; LUT4 rose from
44,833 to 46,122 and the flip-flops stayed at 55,785. The netlist smoke
test maps the flip-flops the same way (29 passed, 0 failed, 627 records
against 627 expected, 0 wells differ).

Placement: seeds 2, 3 and 4 left the strict legalisation within minutes.
Seed 1 stopped after about 80 minutes of it with nextpnr's "Unable to find
legal placement for all cells", and seed 5 was stopped after 100 minutes
in it. Routing took 65 minutes on seed 2 and about 125 on seed 3; seed 4
had about 72,900 arcs left after 120 minutes of routing and was stopped
at landing.

Seed 2 (committed), `scripts/pnr_report.py`:

```
  clock ctrl     60.24 MHz against   50.00 MHz  PASS
  clock det     105.97 MHz against   87.50 MHz  PASS
  clock eth     123.98 MHz against  125.00 MHz  FAIL
  clock sdram   121.32 MHz against  133.33 MHz  FAIL
  clock sensor  148.02 MHz against  150.01 MHz  FAIL
  clock rx      167.42 MHz against  125.00 MHz  PASS
  hold: 0.327 ns (sensor) to 0.408 ns worst slack, every clock PASS
```

Seed 3:

```
  clock ctrl     62.98 MHz against   50.00 MHz  PASS
  clock det     108.20 MHz against   87.50 MHz  PASS
  clock eth     133.82 MHz against  125.00 MHz  PASS
  clock sdram   110.55 MHz against  133.33 MHz  FAIL
  clock sensor  150.11 MHz against  150.01 MHz  PASS
  clock rx      162.76 MHz against  125.00 MHz  PASS
  hold: 0.327 ns (sensor) to 0.408 ns worst slack, every clock PASS
```

On seed 3 only sdram misses: SDRAM B's write buffer (distributed RAM)
was placed at (53,45), its controller and output relay at (15,88):

```
Info: routing 4.27 4.67 Net sdram_b.buffer_read_ptr[3] (15,88) -> (53,45)
Info: routing 3.90 8.75 Net sdram_b.buffer.0.3_DO_3[0] (53,45) -> (11,89)
Info: setup 0.00 9.05 Source sdram_b.relay_out.g_stage[0].g_bit[19].bit_reg.d_TRELLIS_FF_Q.DI
```

`scripts/crossing_report.py --netlist` bounds 22 of 22 pairs on both
seeds. The run G
paths are gone (histogram match, lost count). The worst paths now:

```
sdram: SDRAM B's request ready, formed at (43,62) from the controller at (27,78), into the slice's accept and a CE
Info: routing 2.02 2.41 Net sdram_b.cmd_ready_..._Z[0] (27,78) -> (43,62)
Info: routing 1.99 4.58 Net sdram_b.cmd_ready_LUT4_Z_D[2] (43,62) -> (27,78)
Info: setup 0.00 8.24 Source corner_turn.b_wr_ready_..._TRELLIS_FF_Q_2.CE
eth: the eth crossing port's address register, by the control unit, through the network's register decode
Info: routing 1.80 2.19 Net lb_addr[165] (79,14) -> (100,17)
Info: routing 2.07 4.44 Net network.eth_lb_we_..._A[3] (100,17) -> (121,29)
Info: setup 0.00 8.07 Source network.eth_lb_we_..._TRELLIS_FF_Q.CE
sensor: the calibration's read request, from the registered decode to the joint histogram's issue register
Info: routing 2.87 6.76 Net calibration.read_req[2] (18,86) -> (63,71)
```

`runs/placement.png` is drawn from this seed.

## What this decides

- The synchronous reset nets were what the placers' legalisation stopped
  on; with them in logic three of five seeds legalised at once, against
  three of nine before. Two seeds still did not, so another tile-level
  conflict remains (clock nets or the 60 asynchronous LSR nets).
- On seed 2 three clocks miss by 9%, 0.8% and 1.3%, each on a register
  request or handshake that crosses from one unit to another in one cycle;
  on seed 3 eth and sensor meet and sdram misses by 17% on SDRAM B's
  controller, spread over the die as in run 16's run A. Next: a region or
  relay that holds SDRAM B's controller and buffer together; a
  register stage for the eth port's request inside the network; a
  registered read request per calibration table, which moves the table
  read bounds of the sensor chapter by a cycle (checked against the
  port's 58).
- Routing with router1 takes 65 to more than 120 minutes per seed on this
  netlist, so a run of four seeds needs about three hours.

## Other runs at these commits

- Each slice with its controller out of context at 178 MHz
  (`UNITS="slice_a slice_b" SEEDS="1 2 3" flow/ooc_cornerturn.sh`, commit
  497f534): slice A 174.49, 165.59 and 175.78 MHz, slice B 161.63, 172.44
  and 165.10 MHz (0 of 6). Late groups: the controller's `entry_act_ready`
  and `queue_hit`, the self-test's `next_op` and `ring_read_ptr`.
- Release coverage run (`TOP_SET=release scripts/coverage.sh --commit`) at
  c706f21: 98.0%, 6,270 of 6,397 lines, 59 passed, 0 failed. At 2de8815 the
  sensor bench did not build in the coverage run (its list lacked the link
  test), which is also why the release run of 5899c61 had no sensor data.
- CI (`.ci/run` in a fresh clone with an empty HOME) at 545d21e:
  `5877 passed, 2 failed` in 16 min 16 s, the two listed `sensor_fallback`
  checks.
