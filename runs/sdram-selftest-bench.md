# SDRAM self-test benches

The self-test bench (`tb/sdramtest`) was run on the reduced array in CI form
and once at full size, with `sdram_test`, `sdram_port_mux`, `sdram_test_regs`
and `sdram_ctrl` as they stand on the self-test branch at commit dc50ec0
(the later commits up to c451d6b change only the top level).

## Full size

Two Verilator processes ran side by side on one core each, with 8,192 rows
and 512 columns (2,097,152 bursts per device) and the real power-up wait.

```
  PASS good A elapsed cycles: 237204704 cycles, within 1% of 237970058
  PASS good devices with slice traffic both devices in parallel: done seen 237204711 cycles after the start, devices 237204704 and 237204706, within 1% of 237970058
  PASS DQ5 stuck at 1 A first failure and error count: phase 2 address 80000000 written 00000001 read 00000021 errors 58720468, expected 2 000000 00000001 00000021 58720468
  PASS bad cell, bit 7 stuck at 0 B first failure and error count: phase 5 address 80bffbfb written ffffffff read ffffff7f errors 3, expected 5 bffbfb ffffffff ffffff7f 3
```

| Set | Result | Device cycles | Derived | Wall time | Memory |
|---|---|---|---|---|---|
| good, slice traffic | 13 passed, 0 failed | 237,204,704 and 237,204,706 | 237,970,058 (0.32% above) | 741 s | 1.68 GB |
| DQ5 stuck at 1 on A, bad cell on B | 13 passed, 0 failed | 237,204,666 and 237,204,668 | | 721 s | 1.68 GB |

Both devices wrote all 16,777,216 words and the model counted no violation
during the tests. The fault set resets the sdram domain before it plants the
faults and again after the case. With the real power-up wait each reset
leaves the devices without refresh for longer than the model allows, so the
model counted four refresh-interval violations per device outside the test,
as the SDRAM controller chapter says it must for any sdram reset.

The run script failed to add up these two runs, because the script was
edited while it ran. The sums above were read from the two logs. The suite
was then run again at commit 71fd255 (self-test RTL unchanged, request-order
check added) and ended with `30 passed, 0 failed` and exit status 0, with
2,097,152 x 12 + 107 = 25,165,931 requests per device in order, 237,204,701 and
237,204,703 device cycles in the good set, and 851 s and 874 s of wall time.

## Reduced array

16 rows and 64 columns per bank, 512 bursts per device: 152 passed, 0 failed
in 2.6 s after a build of about 140 s. With the request-order check added
afterwards, 183 passed, 0 failed (commit b8bb3e6).

The first run failed seven checks, every one of them a fault of the bench and
not of the self-test.

| Symptom | Cause | Fix |
|---|---|---|
| A2 stuck at 0 counted 10,280 errors against 10,256 predicted | the fault was planted while the controller still had rows open from the previous case, so the first accesses reached the open rows without the fault | reset the sdram domain and plant after power-up |
| SDRAM A counted 4 violations in the good run after the BA0 case | bank state left by the bank fault | reset after every fault case |
| one unsupported mode word on SDRAM B | the BA1 fault was planted when `init_done` rose, while the mode set was still in the relay stages | wait 16 cycles after `init_done` |
| done seen before the device cycles in the parallel check | the bench measured from its second start write | measure from the first |
| a start against a run start read refused and aborted together | the aborted result of the previous round is kept by a refused start, as specified | reset between rounds |

The BA0 case counted 9,691 errors where a reference without the controller's
schedule predicts 10,256. A bank line fault is therefore checked for its mask
and a non-zero count only.

## Planted faults in the bench's own checks

`tb/sdramtest/faults.sh` was run once over its eleven rows before the
request-order check existed: 10 passed, 1 failed. The row march-up, which
makes the descending elements of March C- walk upwards, was missed, because
the aliasing faults of the bench give the same error counts in either
direction. The request-order check was added, and march-up alone was run
again.

```
fault march-up: running the reduced array, 'good A request order' must fail
  FAIL good A request order: 6203 requests, 2048 out of order, expected 6203
fault march-up: caught
```

| Run | Caught | Missed |
|---|---|---|
| eleven rows, commit 74d4dfb | 10 | march-up |
| march-up, commit b8bb3e6 | 1 | none |

The other ten rows were not run again after the request-order check was
added.

## Not covered

The bench drives the register block in the sdram domain, so the window 11
crossing, the SPI port and the `CONTROL` register are outside it. A run start
after a test, which must use nothing that the test overwrote, is a matter
of the corner turn and is not checked here. Aborts and resets fall at a
random point of the march only. The SDRAM controller testbench was run again
with the changed model at `RELAY=1` and its model self-test (32 passed,
0 failed), not at the other relay depths, and the corner-turn benches that
use the model were not run.
