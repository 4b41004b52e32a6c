# Eye scan in the sensor receiver

`sensor_rx` now finds the DELAYF tap at the centre of each lane's eye on
TRAIN, before the slip search, unless the tap override is set. The sensor
bench (`bash tb/sensor/run.sh`) and the datapath out of context
(`SEED=n bash tb/sensor/run_ooc.sh datapath`, seeds 1 to 3) were run on
commits 92c52a5 and 729a8c2, which carry the same RTL.

## The IDDRX2F model never made bit errors

The first scan found eyes exactly one unit interval wide on every lane, with
no bad tap at all. A print of the scan's error flags showed none even where
lane 0's transitions crossed the sampling edge (taps 51 to 58 with 300 ps of
skew), and only the moving word marked the edge:

```
DBG tap 54 err 0000000 hist0 f81 snap0 f81
DBG tap 55 err 0000000 hist0 fc0 snap0 f81
```

The IDDRX2F model stamped the time of every data change in `always @(D)`,
which Verilator 5.046 schedules as a combinational block, so the stamp stayed
at 0 and no sample was ever randomized. The earlier sensor and top-level
results therefore never showed that a wrong tap gives bit errors. The block
now names both edges. After the fix, the same taps show errors and the eyes
are 59 taps wide, as the model's 200 ps window gives:

```
DBG tap 51 err 0000001 hist0 f80 snap0 f81
DBG tap 55 err 0001001 hist0 fc1 snap0 f80
```

## Bench result

With the fix the restore-failure case failed in two ways. A scan that began while
frames were still arriving judged the first taps on pixel data, and lane 6
came out 57 ps from its centre. A passing sweep is now used only when the
sweep before it also passed. The same case then misaligned three lanes by one
word, because training timed the word offsets with the common slip left over
from the failed hunt. The common slip is now cleared when the scan starts.

The bench ends with `45 passed, 0 failed`. The scan ends 177.8 µs after the
sensor release, against 177.6 µs derived in the sensor chapter.

| Lane | Skew (ps) | Tap | Eye (taps) | From the centre (ps) |
|---|---|---|---|---|
| 0 | 300 | 88 | 59 | 1 |
| 1 | 4,232 | 64 | 59 | 1 |
| 2 | 1,100 | 56 | 59 | 1 |
| 3 | 28,522 | 92 | 59 | 1 |
| 4 | 700 | 72 | 59 | 1 |
| 5 | 46,482 | 40 | 59 | 1 |
| 6 | 5,038 | 32 | 59 | 7 |

The clock stop case committed its first frame 5.15 test frames after the
first good clock (5.16 before), and no restart in the recovery cases ran a
scan.

Each new check was seen to fail once on a planted fault in a copy of
`sensor_rx.sv`, then the copy was removed:

| Fault | Failed checks |
|---|---|
| Centre at the first tap of the run | 3, taps off centre |
| No hunt limit | 2, no return to the scan, then the watchdog |
| Hunt limit of eight slots | 12, among them "every restart restored the learned values, 3 scans" |
| First passing sweep used | 1, lane 6 off centre after the restore failure |
| No word-move edge | 2, in the case without jitter |

## Top level and CI

`python3 tb/top/run.py --case baseline` passes with the scan (27 passed,
0 failed, 4,804 records exact, worst latency 148.5 frame periods). The cases
sensor_stop (6,069 records exact) and sensor_reset (4,899 records exact)
pass. domain_resets fails its two known record checks after the sdram reset,
as before the change, and its 26 bench checks pass.
`python3 scripts/run_tests.py ci` gave 3,331 passed and 1 failed. The failure
is the model suite, which found no pytest in the Python first on the path.
Rerun with `/usr/bin` first on the path, it gave 31 passed, 0 failed.

## Timing out of context

| Step | Seed 1 (MHz) | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|
| Before the scan (Sensor units out of context at 200 MHz) | 220.56 | 208.77 | 224.87 | word extraction mux |
| First scan | 170.77 | 173.28 | 175.01 | run length compare to the best-run enable |
| Scan steps decoded a cycle ahead | 184.71 | 189.75 | 189.65 | aligner state to its own enable |
| Three-bit aligner state, scan start registered | 211.42 | 189.72 | 205.21 | dwell end to the 84 snapshot enables |
| Dwell decoded a cycle ahead | 223.86 | 208.16 | 213.31 | EBR read into the crosstalk multiplier |

The first two steps moved decodes that enable registers in all seven lanes a
cycle earlier, because their paths were about 4.3 ns of routing. The last
worst paths lie in `frame_cond`, as before the change. On seed 1 the
datapath uses 3,364 TRELLIS_COMB and 2,796 TRELLIS_FF, against 2,532 and
2,102 before. `sensor_ctrl`, which gained the override bit, the eye widths and
the receiver state, reaches 228.73 MHz against its 67 MHz target on seed 1
(`tb/sensor/run_ooc.sh ctrl`, 229.41 MHz before).

## Not checked

* The tap step of 25 ps is assumed. A real step below 18 ps would leave no
  eye with an edge on each side in the range.
* The preference for a run with an edge on each side is not covered. With a
  fault that drops it, the bench still passes, because the model's eyes are
  all of one width and a run cut off by an end of the range is never wider.
* The hunt limit was simulated with 2,048 slots only, not with the 262,144 of
  the full-size build.
* `sensor_phy` did not change, so `tb/sensor/run_phy_place.sh` was not run.
  The full image was not placed and routed with the scan.
