# Sample lanes after a sensor restart

The top-level cases sensor_fault, sensor_stop and sensor_reset committed
frames again within ten frames of the restart, but every record after it
differed from the model and no raw trace sample matched a frame sent. The
sensor bench passed the same three restarts.

## Cause

The receiver was trained before the bench wrote its lane taps. The sensor
domain is released about 0.1 ms after power-up, while the taps are written
over SPI at about 1.28 ms and never loaded with the load command. Training
therefore ran with every DELAYF at tap 0, and `sensor_ctrl` saved slips and
word offsets that hold for tap 0. At the restart the tap loader loaded the
tap registers (21 to 63 steps), which moved lanes 1, 2 and 5 one bit later
against the sync lane. The common slip search aligned the sync lane, so
frames were committed, and the three data lanes stayed one bit off.

A copy of `sensor_rx` with prints, run in sensor_fault, showed it (times in
ps, taps and slips packed per lane with lane 0 lowest):

```
DBG 90522110 taps loaded 0
DBG 1310793806 trained slip 109660537 word 0 common 0 restore_en 0
DBG 4704162582 taps loaded 137680867155861
DBG 4704175910 restore slip 109660537 word 0
DBG 4709800326 trained slip 109660537 word 0 common 4 restore_en 1
```

With the bench skews, taps 0 give lane delays of 0.18, 2.54, 0.66, 5.12,
0.42, 1.90 and 3.03 bits, and the written taps give 0.50, 3.49, 1.49, 5.50,
0.50, 2.49 and 3.50 bits. Only lanes 1, 2 and 5 cross a bit boundary.

## Fix

`sensor_ctrl` now saves the taps in force with the alignment and drives
`tap_value` from them while it holds the sensor domain for a restart with
`restore_en` set. A written tap reaches the DELAYFs only with the load
command or at the release that starts a training. The saved tap reads back
in bits 14:8 of the saved alignment register.

The sensor bench gained two cases. In the first, the taps of lanes 1, 2 and
5 are rewritten 40 steps later after training, and the hold bit restarts
the domain with CLKDIVF back in its other phase. In the second, a retrain
takes the new taps. With the previous `sensor_ctrl` the first case failed
(`FAIL tap change: cut frame dropped, later frames bit-exact`, 8 frames
matching no frame sent), and `bash tb/sensor/run.sh` now ends with
`24 passed, 0 failed`. The DELAYF model had to delay each edge in its own
process, because with a delay above one bit it lost transitions.

## Results

| Case | Records before | Records after | Trace after the restart, before | Trace after |
|---|---|---|---|---|
| sensor_fault | 2,916 of 4,872, 384 wells differ | 4,872 of 4,872 | none matched | frame 113 (limit 117) |
| sensor_stop | 3,788 of 6,069, 384 wells differ | 6,069 of 6,069 | none matched | none matched |
| sensor_reset | 1,287 of 4,911, 384 wells differ | 3,083 of 4,911, 384 wells differ | none matched | frame 122 (limit 131) |

With `+clkdivf_restart_delay=1`, which brings the divider back in its other
phase, sensor_fault and sensor_stop give the same results (4,872 and 6,069
records exact, trace resumed at frame 113 and none matched), and
sensor_reset gives the same figures as in the table. `tb/sensor/run_ooc.sh datapath` still gives 220.56 MHz on seed 1,
and `tb/sensor/run_ooc.sh ctrl` gives 248.88 MHz against 67 MHz.

## Still failing

These failures remain in the three cases and lie outside the sensor path:

* The conditioning matrix applied before the first frame is not in force at
  that frame (`FAIL conditioning: applied matrix in force before the first
  frame`), as recorded for the top-level bench.
* A cut frame leaves a trace datagram with the samples taken before the
  cut (`FAIL trace: 2504 samples, 1 wrong` in sensor_fault, `2544 samples,
  1 wrong` in sensor_reset). They are wells 0, 5, 31 and 32 of frame 106,
  and wells 0, 5, 31, 32 and 100 of frame 120, exactly as sent.
* In sensor_stop every trace datagram after the stop fails
  (`FAIL trace: 3144 samples, 243 wrong`). Its first sample is well 0 of the
  right frame (657, 658 and so on), and every record is exact, so the raw
  samples are right and the other entries of the trace selection are not.
* In sensor_reset the corner turn numbers frames from 0 again after the
  reset (`next frame 12, 133 committed` at 5,104,045 ns). Block 0 reports
  128 valid frames although frame 120 was cut, no frame map fits the status
  counts, and the records are compared against the nominal map.

The cases baseline, sdram_stall, overrun and domain_resets were not run.
