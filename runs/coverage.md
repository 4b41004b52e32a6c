# Line coverage of the RTL

The line coverage of the design files in `flow/rtl.f` was measured with
Verilator 5.046 (`--coverage-line`) over every testbench, at commit 2435475.
Over the 3,969 lines that carry a coverage point, 3,836 were executed, so
the total is 96.6% against the release threshold of 90%. Three files are
below 90% on their own: `sensor_port.sv`, `sensor_ctrl.sv` and `det_emit.sv`.

## Running it

You run the measurement with

```
TOP_SET=release bash scripts/coverage.sh --commit HEAD
```

Without `--commit` the script measures the work tree as it is. With it, the
commit is exported into `build/coverage/tree` first, so that edits in
progress by others do not enter the run. `TOP_SET=ci` (the default) runs
only the short set of the top-level bench.

The script rebuilds every bench into its own folder under `build/coverage/`
with the build line of its own script and `--coverage-line` added, runs at
most three jobs at once (`COVERAGE_JOBS`, with `COVERAGE_BUILD_JOBS` build
threads each, 4 by default) and gives every run its own data file in
`build/coverage/dat/`. The top-level cases go through `tb/top/run.py`
itself, loaded as a module with its build folder moved to
`build/coverage/top`. `scripts/coverage_report.py` then merges the data with
`verilator_coverage`, prints the table below and ends with `N passed,
N failed`. A run fails when it ends without its closing line or leaves no
data file, and the total fails below `--threshold` (90 by default).

Two details differ from the benches' own scripts:

* The lane bench is a C++ program that never writes coverage, so a module
  bound into `lane_tb_top` writes it from a `final` block.
* The Icarus runs, the lint steps, the SDRAM model self-test and the three
  planted-fault cases of the lane script are not run, because they either
  cannot give Verilator coverage or run no design line that another case
  does not.

Every file that a bench reads is instrumented, the benches and models as
well as the design, so that each bench runs as it does without coverage.
Only the files of `flow/rtl.f` are counted. The lines of `tb/` reach the
merged data but no total. Up to the commit of the next section, files under `tb/`
were left out (see Bench models instrumented).

## Runs

| Bench | Runs | Closing lines |
| --- | --- | --- |
| top level (release set) | 7 | baseline 25/1, sdram_stall 25/1, sensor_stop 25/3, sensor_fault 26/2, sensor_reset 23/5, overrun 24/2, domain_resets 31/2 |
| lane | 16 cases | every case 0 failed |
| clock crossings | 6 FIFO, 3 register port | 123/0 and 344/0 each |
| control | SPI at 10 and 1 MHz | 261/0 each |
| stream slice | 1 | 4/0 |
| network, trace capture | 2 | 10/0 each |
| SDRAM | relay depths 0 to 3 | 10/0 each |
| sensor path, calibration | 2 | 24/0, 8/0 |
| corner turn | all tests, seed 1 | 34/0 |

Closing lines are given as passed/failed. The failures of the top-level
cases are the known ones listed in the top-level testbench document (the
conditioning matrix before the first frame, the recovery after a sensor
event, the frame map after a sensor or sdram reset, the overrun records).
They do not fail the coverage check, because the runs reached their end and
wrote their data.

## Result

```
rtl/sensor/sensor_ctrl.sv 83.5%: lines 177-178, 181-186, 188-193, 204, 210
rtl/detector/det_emit.sv 82.4%: lines 68, 75-76
rtl/top/sensor_port.sv 56.2%: lines 68-81, 86-91, 97-112
PASS total line coverage 96.6% (3836 of 3969 lines), threshold 90%
50 passed, 0 failed
```

| File | Lines | Hit | Coverage |
| --- | ---: | ---: | ---: |
| rtl/pkg/pc_pkg.sv | 0 | 0 | no points |
| rtl/ctrl/ctrl_pkg.sv | 0 | 0 | no points |
| rtl/common/sync_bit.sv | 4 | 4 | 100.0% |
| rtl/common/reset_sync.sv | 3 | 3 | 100.0% |
| rtl/common/pulse_sync.sv | 8 | 8 | 100.0% |
| rtl/common/cdc_handshake.sv | 0 | 0 | no points |
| rtl/common/async_fifo.sv | 48 | 48 | 100.0% |
| rtl/common/stream_slice.sv | 13 | 13 | 100.0% |
| rtl/common/cdc_regport.sv | 69 | 69 | 100.0% |
| rtl/common/settings_xfer.sv | 28 | 28 | 100.0% |
| rtl/ctrl/spi_slave.sv | 52 | 48 | 92.3% |
| rtl/ctrl/regbus.sv | 57 | 55 | 96.5% |
| rtl/ctrl/regfile.sv | 97 | 95 | 97.9% |
| rtl/ctrl/reset_ctrl.sv | 42 | 42 | 100.0% |
| rtl/ctrl/det_param_xfer.sv | 19 | 19 | 100.0% |
| rtl/ctrl/ctrl_core.sv | 3 | 3 | 100.0% |
| rtl/sensor/ebr_sdp.sv | 0 | 0 | no points |
| rtl/sensor/ebr_table.sv | 13 | 13 | 100.0% |
| rtl/sensor/dsp_mult18.sv | 0 | 0 | no points |
| rtl/sensor/sensor_phy.sv | 4 | 4 | 100.0% |
| rtl/sensor/sensor_rx.sv | 258 | 250 | 96.9% |
| rtl/sensor/frame_cond.sv | 164 | 161 | 98.2% |
| rtl/sensor/sensor_datapath.sv | 0 | 0 | no points |
| rtl/sensor/clock_monitor.sv | 28 | 28 | 100.0% |
| rtl/sensor/sensor_recovery.sv | 48 | 47 | 97.9% |
| rtl/sensor/sensor_ctrl.sv | 79 | 66 | 83.5% |
| rtl/calib/calib_accum.sv | 85 | 85 | 100.0% |
| rtl/calib/calib.sv | 94 | 93 | 98.9% |
| rtl/trace/trace_cells_bb.sv | 0 | 0 | no points |
| rtl/trace/trace_list_ram.sv | 0 | 0 | no points |
| rtl/trace/trace_capture.sv | 256 | 253 | 98.8% |
| rtl/sdram/sdram_bit_reg.sv | 1 | 1 | 100.0% |
| rtl/sdram/sdram_relay.sv | 1 | 1 | 100.0% |
| rtl/sdram/sdram_pins.sv | 2 | 2 | 100.0% |
| rtl/sdram/sdram_ctrl.sv | 281 | 281 | 100.0% |
| rtl/cornerturn/ct_fifo.sv | 37 | 37 | 100.0% |
| rtl/cornerturn/ct_device.sv | 516 | 490 | 95.0% |
| rtl/cornerturn/ct_engine.sv | 335 | 323 | 96.4% |
| rtl/detector/det_mult.sv | 4 | 4 | 100.0% |
| rtl/detector/det_sdp_ram.sv | 8 | 8 | 100.0% |
| rtl/detector/det_emit.sv | 17 | 14 | 82.4% |
| rtl/detector/det_acs.sv | 165 | 164 | 99.4% |
| rtl/detector/det_traceback.sv | 69 | 69 | 100.0% |
| rtl/detector/det_record.sv | 80 | 76 | 95.0% |
| rtl/detector/det_pulse.sv | 295 | 287 | 97.3% |
| rtl/detector/det_lane.sv | 197 | 197 | 100.0% |
| rtl/net/net_ram.sv | 4 | 4 | 100.0% |
| rtl/net/rec_packetizer.sv | 204 | 202 | 99.0% |
| rtl/net/udp_tx.sv | 88 | 86 | 97.7% |
| rtl/net/mac_tx.sv | 52 | 51 | 98.1% |
| rtl/net/rgmii_tx.sv | 0 | 0 | no points |
| rtl/net/mdio_master.sv | 54 | 52 | 96.3% |
| rtl/net/net_eth.sv | 0 | 0 | no points |
| rtl/net/net_top.sv | 0 | 0 | no points |
| rtl/top/lb_stub.sv | 3 | 3 | 100.0% |
| rtl/top/sensor_port.sv | 80 | 45 | 56.2% |
| rtl/top/clock_gen.sv | 0 | 0 | no points |
| rtl/top/top.sv | 4 | 4 | 100.0% |
| total | 3969 | 3836 | 96.6% |

Verilator places line points in procedural code only. Continuous
assignments and instances carry none, so files made only of them show no
points and are left out of the total (`net_top.sv`, `net_eth.sv`,
`rgmii_tx.sv`, `clock_gen.sv`, `sensor_datapath.sv` and others). A branch
that a generate condition removes is not counted either. The report fails a
file with `always` blocks and no point unless it is instantiated nowhere in
the design. `cdc_handshake.sv` is that case: it is listed in `flow/rtl.f`,
but no unit instantiates it and no bench builds it.

## Lines not covered

| File | Lines | What they are | What would cover them |
| --- | --- | --- | --- |
| `top/sensor_port.sv` | 68-81, 86-91, 97-112 | register writes and reads of the sensor pins, the sensor configuration SPI and the PHY receive monitor, and the SPI shifter | a top-level case that writes `R_PINS`, `R_SPI_DIV` and `R_SPI_DATA`, reads them back and waits for a byte to shift out |
| `sensor/sensor_ctrl.sv` | 177-178, 181-186, 188-193, 204, 210 | the tap load command (bit 3), the counter clear (bit 5), the restore registers (`0x0006`, `0x0010` to `0x0016`) and their reads | a sensor bench step that loads taps at run time, clears the counters and writes and reads the restore registers |
| `sensor/sensor_rx.sv` | 121-125, 356, 364, 403 | tap load after a run-time load command, two alignment retrain exits and the state default | the tap load above and a lane whose framing code ends late |
| `detector/det_emit.sv` | 68, 75-76 | negative saturation of the shifted quadratic term and the clamp of a negative sum to 0 | a parameter set whose emission coefficients drive the sum below zero |
| `detector/det_pulse.sv` | 193-194, 447, 449, 489-490, 492, 519 | phase default, offset clamps, ratio and observed value saturation | extreme amplitudes or offsets in the lane vectors |
| `detector/det_record.sv` | 124-125, 158, 160 | phase default and the clamps of the 16-bit ratio | as above |
| `detector/det_acs.sv` | 363 | metric saturation | a long run of very unlikely samples |
| `cornerturn/ct_device.sv` | 529, 830-832, 862-874, 881-884, 895-897, 1052-1054 | the padding of a torn write-back, write-back header mismatches, a state default and one output skid case | a corner-turn test that tears a write-back and returns a wrong well or block number |
| `cornerturn/ct_engine.sv` | 309-310, 339, 350, 619, 628, 769-771, 773-775 | frames cut short or overlong, a dropped status, a descriptor collision, register reads `0x0009` to `0x000C` and `0x0010` | pixel streams with short and long frames, and a register sweep |
| `ctrl/spi_slave.sv` | 56, 58, 101-102 | read data outside the data phase and a write while the port is busy | an SPI access started while the previous one is pending |
| `ctrl/regbus.sv` | 104-105 | a request while one is held | as above |
| `ctrl/regfile.sv` | 88, 218 | `R_ETH_APPLY` read and write | one write and read of `R_ETH_APPLY` |
| `net/` files | `rec_packetizer.sv` 153-154, `udp_tx.sv` 115, 214, `mac_tx.sv` 102, `mdio_master.sv` 54-55 | records lost upstream, state defaults and the `ADDR_PHY` read | a lane that reports a lost record and a read of the PHY register |
| others | `frame_cond.sv` 306-308, `sensor_recovery.sv` 111, `calib.sv` 255, `trace_capture.sv` 555-557 | a frame skipped in conditioning, a state default, the enable read and a trace frame whose first word does not fit | targeted steps in the unit benches |

Most state `default` arms cannot be reached, because every encoding of the
state is named. They cost about 10 lines.

## Check of the check

The report was seen to fail on two bad inputs and pass again once they were
removed:

| Input | Closing line |
| --- | --- |
| `--threshold 101` | `FAIL total line coverage 96.6% ... threshold 101%`, `49 passed, 1 failed` |
| `build/coverage/dat/slice.dat` moved away | `FAIL slice: ran to its closing line (4 passed, 0 failed), no coverage data`, `49 passed, 1 failed` |
| data restored | `50 passed, 0 failed` |

## Not checked

Toggle and branch coverage were not measured. The netlist and four-state
runs of the top-level bench are not included. The whole run took 11 minutes
with three jobs.

## After the corner-turn split

`bash scripts/coverage.sh` (the short top-level set, `TOP_SET=ci`) was run on
the work tree of commit 31403b6, whose design files are those of the split
corner turn:

```
PASS total line coverage 96.7% (4540 of 4695 lines), threshold 90%
46 passed, 0 failed
```

Five files are below 90% on their own: `sensor_port.sv` (48.8%),
`ct_fifo.sv` (78.3%), `det_emit.sv` (82.4%), `det_status.sv` (85.5%) and
`sensor_ctrl.sv` (89.7%). The release set of the top-level bench was not part
of this run, so the figure is the lower of the two.

## Release 1.0

The release run of commit 9ddb44b (`runs/09-release.md`) ran
`TOP_SET=release bash scripts/coverage.sh --commit HEAD`, with every unit
bench and the whole release set of the top-level bench:

```
total                                      4723   4578   96.9%
PASS total line coverage 96.9% (4578 of 4723 lines), threshold 90%
51 passed, 0 failed
```

Five files are below 90% on their own: `sensor_port.sv` (56.2%),
`ct_fifo.sv` (78.3%), `det_emit.sv` (82.4%), `det_status.sv` (87.3%) and
`sensor_ctrl.sv` (89.7%). The pixel split's own bench is not part of the
run, so `ct_split.sv` is counted from the corner-turn and top-level benches.

## Release 1.1

The release run of commit dbc8624 (`runs/12-eight-states.md`, run B) ran the
same command with every unit bench, the lane bench at eight states and the
whole release set of the top-level bench:

```
total                                      4855   4709   97.0%
PASS total line coverage 97.0% (4709 of 4855 lines), threshold 90%
53 passed, 0 failed
```

Four files are below 90% on their own: `sensor_port.sv` (56.2%),
`ct_fifo.sv` (78.3%), `det_emit.sv` (82.4%) and `det_status.sv` (87.3%).

## Bench models instrumented

Until this section the script left every file under `tb/` out of the
instrumentation, because with the models instrumented the top-level bench
failed sensor training at commit 2435475
(`FAIL training: trained and aligned (00000052)`, receiver state 0). The
cause was in the IDDRX2F model of that commit, which kept the time of the
last data change in

```
always @(D) last_change = $time;
```

The block reads no signal, so Verilator took it as combinational logic
without inputs and ran it once at time 0. In the C++ of the plain build the
assignment sits in `_eval_initial` only, so `last_change` stayed 0 and the
model's 100 ps window of random samples around each edge never applied. The
coverage counter in the block made Verilator schedule it on every change of
`D` (`_act_sequent` in the coverage build). Only the coverage build then had
a live window, and the lane taps that the bench wrote put transitions inside
it. It was not a race between two processes. The same block compiled
differently with and without instrumentation.

The commit was built three ways with `tb/top/run.py --binary ... --case
baseline`, each stopped after training:

| Build of commit 2435475 | Training |
| --- | --- |
| without coverage, as committed | passed (`0000005e`) |
| without coverage, the block written `always @(posedge D or negedge D)` | failed (`00000052`) |
| with coverage of every file | failed (`00000052`) |

The model has named both edges since the receiver learns its taps by an eye
scan (commit 2d459c0), so the window applies in every build and the scan
places the taps clear of it. The current bench built with coverage of every
file (`scripts/coverage.sh`'s build line, without the crossing checks) ran
baseline to `23 passed, 0 failed`, with training passed (`0000055e`). Its
two remaining watch blocks written as `@(x)`, on `param_bank` and on the
request toggles of the register windows, now name both edges too, so that
their scheduling does not depend on the build either. The script's top-level
build now also takes `tb/top/crossing_checks.sv` with `CROSSING_CHECKS`, as
`tb/top/run.py` does, so the coverage bench is the one that CI runs.

The lane step of the script made its vectors without the status counts that
the lane bench reads since commit ca1f873. In the first run of this section
every lane run ended `0 passed, 2 failed` at vector load
(`status.txt: missing`), which the report takes as a closing line. The script
and the lane bench of commit dbc8624 are the same in this respect, so the lane
lines of release 1.1's total can only have come from the top-level bench. That
run's lane logs were not kept, so this was not seen in them. The script now writes `status.txt` into every
vector folder with `tb/lane/status.py`, as `tb/lane/run.sh` does.

The control runs lacked the `+chain_len` plusarg that the control bench reads
since commit 7dc7efa, so each ended `280 passed, 2 failed` on its two reads of
`CHAIN_LEN`. The script now passes `+chain_len` with the value of
`PC_CHAIN_LEN`. Release 1.1's script has the same omission. The instrumented
control bench of the run below, started again by hand with `+chain_len=8`,
ended `282 passed, 0 failed`. The whole measurement has not been run again
with this change.

### Run with every file instrumented

`COVERAGE_JOBS=1 COVERAGE_BUILD_JOBS=1 TOP_SET=release bash
scripts/coverage.sh --commit HEAD` ran on commit d8410d3, which has the
status counts of the lane vectors but not yet the `+chain_len` plusarg of the
control runs. It took 3,057 s with one job. The release list of top-level
cases now also runs restore_bit_off and reset_eth_fifo.

```
total                                      4855   4732   97.5%
3 files below 90%
  rtl/cornerturn/ct_fifo.sv 78.3%: lines 91-103
  rtl/detector/det_emit.sv 82.4%: lines 68, 75-76
  rtl/top/sensor_port.sv 56.2%: lines 68-81, 86-91, 97-112
PASS total line coverage 97.5% (4732 of 4855 lines), threshold 90%
55 passed, 0 failed
```

| Bench | Runs | Closing lines |
| --- | --- | --- |
| top level | 9 | baseline 34/0, sdram_stall 33/0, sensor_stop 35/0, sensor_fault 36/0, sensor_reset 36/0, overrun 37/0, domain_resets 45/0, restore_bit_off 37/0, reset_eth_fifo 41/0 |
| lane | 18 cases | 15 to 19 passed, 0 failed each |
| clock crossings | 6 FIFO, 3 register port | 124/0 and 344/0 each |
| control | SPI at 10 and 1 MHz | 280/2 each (no `+chain_len`) |
| stream slice | 1 | 6/0 |
| network, trace capture | 2 | 10/0, 11/0 |
| SDRAM | relay depths 0 to 3 | 10/0 each |
| sensor path, calibration | 2 | 93/0, 8/0 |
| corner turn | all tests, seed 1 | 74/0 |

Every top-level case passed with the models instrumented, so the bench no
longer behaves differently under coverage. Against release 1.1's run the
total rose from 4,709 to 4,732 of the same 4,855 lines. The four files that
were below 90% then compare as follows:

| File | Release 1.1 | This run |
| --- | ---: | ---: |
| `top/sensor_port.sv` | 56.2% | 56.2% |
| `cornerturn/ct_fifo.sv` | 78.3% | 78.3% |
| `detector/det_emit.sv` | 82.4% | 82.4% |
| `detector/det_status.sv` | 87.3% | 100.0% |

`det_status.sv` gained from the lane runs, which now load their vectors.
`sensor_rx.sv` reaches 98.6% (480 of 487 lines) with the realignment on the
first FS, which restore_bit_off runs. Release 1.1's record keeps no other
per-file figures, so the remaining gain is not placed line by line.

What is counted: the lines with a Verilator line point in the files of
`flow/rtl.f`, from every run listed above. What is not counted: the lines of
`tb/`, continuous assignments and instances (Verilator places no line point
on them), branches that a generate condition removes, the Icarus, lint and
netlist runs, the three planted-fault cases of the lane script, the pixel
split's own bench, the relearn, bank, link, trace and held-reset cases of the
top-level release set other than those listed, and the seven-state build.
Toggle and branch coverage are not measured.
