# Sensor units out of context at 200 MHz

The sensor-clock units were placed and routed alone with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 200`
after `synth_ecp5`, using `tb/sensor/run_ooc.sh datapath` (sensor_rx and
frame_cond) and `tb/sensor/run_ooc.sh calib`. The target is 200 MHz, a third
above the 150 MHz sensor clock. Both units now meet it on seeds 1 to 3.

## Result

| Unit | Seed | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | EBR | MULT18X18D |
|---|---|---|---|---|---|---|
| sensor_datapath | 1 | 220.56 | 2,532 | 2,102 | 1 | 4 |
| sensor_datapath | 2 | 208.77 | | | | |
| sensor_datapath | 3 | 224.87 | | | | |
| calib | 1 | 216.36 | 3,777 | 3,881 | 54 | 2 |
| calib | 2 | 216.73 | | | | |
| calib | 3 | 206.95 | | | | |

The cell counts are those of seed 1 (LUT4 and carry halves in `TRELLIS_COMB`). The
requirements estimate 3,400 LUTs, 6 RAMs and 4 multipliers for receive and
conditioning, and 3,500 LUTs, 54 RAMs and 6 multipliers for calibration.
Calibration needs two multipliers (the squares), not six.

The worst path of the datapath on seed 1 is the word extraction mux of
sensor_rx, and that of calibration on seed 1 is the forwarding address
compare of the joint histogram:

```
Info:   clk-to-q  0.40  0.40 Source rx.select_TRELLIS_FF_Q_4.Q
Info:      setup  0.00  4.53 Source rx.extracted_TRELLIS_FF_Q_65.M
Info: 1.13 ns logic, 3.41 ns routing

Info:   clk-to-q  0.40  0.40 Source hist_joint.stage_addr_TRELLIS_FF_Q_15.Q
Info: 1.06 ns logic, 3.56 ns routing
```

## What limited the clock and what fixed it

The first datapath run reached 135.3 MHz. An ECP5 EBR without its output
register has a clock-to-output time of 4.1 ns, so every table read that fed
logic in the same cycle failed. Yosys does not map a read register into the
EBR output register, so `ebr_sdp` instantiates PDPW16KD with
`REGMODE = "OUTREG"`, and `ebr_table` builds the larger tables from it with a
registered bank select and a registered write port.

The crosstalk products were the next limit at 173 MHz: a combinational
MULT18X18D alone takes 3.07 ns. `dsp_mult18` uses the DSP input and output
registers, which nextpnr times as a registered multiplier. The squares of the
column moments use the same wrapper.

The remaining datapath paths were control decodes with long routes: the
maximum over seven lane end slots, the sync code compare feeding the slot
registers, the round constant `1 << (sh - 1)`, the slip enables, the lock
counters, and the pixel port enable. Each was moved a cycle earlier into a
register, or the enable was simplified so that data registers load every
cycle. The 32-bit variable shift now takes two registered steps (by 8, 16
or 24, then by 0 to 7). The last change split the receiver state machine
into an alignment machine and a frame machine, after seed 2 failed at
174.9 MHz on the enable of the common state register.

In calibration the read-modify-write loop limited the clock. The address
compares for forwarding are now made two cycles before the add, every
source but the previous update is selected a cycle before the add, and only
a 2:1 choice remains in the one-cycle loop. The taps, the table issue and the
table writes are registered, and the 32 banks of the joint histogram are
selected in three registered steps (pairs, fours, then eight), because the
54 EBRs spread over the die. Groups of eight and then of four in one step
still failed on one seed of three (193.0 and 199.3 MHz).

| Step | datapath (MHz) | calib (MHz) | Worst path after the step |
|---|---|---|---|
| First run | 135.3 | 131.3 | EBR output into logic |
| Offset table registered twice in fabric | 148.3 | | word offset maximum |
| Word offset maximum registered | 158.0 | | bus read mux after EBR |
| Sync code decoded a cycle ahead | 164.9 | | round constant |
| Round constant precomputed | 170.4 | | sequencer state to enables |
| Sequencer one cycle later | 173.2 | | combinational MULT18X18D |
| Registered DSP, PDPW16KD with OUTREG | 188.4 | 155.7 | training compares, forwarding mux |
| Slip decisions registered, 2:1 add loop | 187.3 | 183.4 | pixel port enable, bank decode |
| Port enable simplified, writes registered | 204.1 | 193.0 | calibration tap to table address |
| Taps and issue registered, squares in DSP | 204.1 | 206.7 | joint histogram bank select |
| Joint bank select in groups of four | | 212.0 (seed 2: 199.3) | joint histogram bank select |
| Reads returned through a registered OR, bank select in three registered steps | 204.1 | 216.4 | forwarding compare of the joint histogram |
| Lock counters and shift split (seeds 1, 2, 3) | 218.5, 174.9, 212.0 | | receiver state enable (seed 2) |
| Two receiver state machines (seeds 1, 2, 3) | 220.6, 208.8, 224.9 | | word extraction mux |

## Checks made with each change

After every RTL change the sensor testbench (`tb/sensor/run.sh`, 18 passed,
0 failed) and the calibration testbench (`tb/sensor/run_calib.sh`, 8 passed,
0 failed) were run. Removing the farthest forwarding source, or the
forwarding from the previous update, made the calibration bench fail with
wrong bins in both histograms, so the window of the final pipeline is
covered.

## The PHY

The PHY cannot be timed out of context, because its cells sit in the I/O
ring. `tb/sensor/run_phy_place.sh` places it with the sensor pins of
`constraints/pins.lpf` and a 300 MHz constraint on `sensor_clk`. All seven
DELAYF and IDDRX2F cells went into IOLOGIC sites on the left edge, and the
derived 150 MHz clock met timing:

```
Info: IOLOGIC component phy.g_lane[6].input_delay connected to PIO Bel X0/Y41/PIOA
Info: Max frequency for clock '$glbnet$sclk': 302.85 MHz (PASS at 150.01 MHz)
```

## Not checked

The input timing of the LVDS lanes against the forwarded clock is not
analysed, because nextpnr has no input delay constraints. The taps that centre
each lane must come from an eye scan on the board. `sensor_ctrl` on the ctrl
clock was placed out of context at its 67 MHz target only on seed 1
(229.41 MHz). The full design was not built here, because the shared
synthesis script does not yet read the ECP5 cell declarations that these units
instantiate.

## First FS check

The receiver now compares each sample lane's word in the first FS slot
after an alignment with FS one bit late and one bit early, and moves a lane
that is one bit off (sensor chapter, First FS check). The first version of
the change missed 200 MHz on every seed (174.92, 167.56 and 175.41 MHz,
`tb/sensor/run_ooc.sh datapath`). Its worst path ran from the realignment
decision through the one-bit move of the slip and word offset into the
slip register, and on the other seeds through the OR of the twelve lane
flags into the frame sequencer.

Four changes brought it back:

* The move, the check that it stays in range and the decision are
  registered at `tick[1]`, the slot phase before the alignment machine acts.
* The FS compares are made on each extracted word and delayed beside it,
  so that no second 12-bit word mux hangs on each lane's depth select, and
  their OR is registered before the frame sequencer reads it.
* The word offsets of training are taken from the end slots a cycle ahead,
  because the offset register now also takes the moved offsets.
* The sum of each lane's slip and the common slip is registered before the
  word select. A slip changes only at `tick[2]` and the next `tick[0]` uses
  the old select in either case, so no slip takes effect a slot later.

| Design | LUT4 | TRELLIS_FF | Fmax s1 / s2 / s3 (MHz) |
|---|---|---|---|
| release 1.0 (commit 9ddb44b) | 2,398 | 2,796 | 223.86 / 208.16 / 213.31 |
| first FS check, first version | | | 174.92 / 167.56 / 175.41 |
| first FS check, commit e4b8142 | 2,651 | 2,996 | 213.86 / 207.34 / 215.52 |

The cell counts are those of the synthesis of seed 1. `sensor_ctrl`, which
now counts the realignments, reached 226.86 MHz against 67 MHz on seed 1
(`tb/sensor/run_ooc.sh ctrl`). The sensor bench passed with 45 passed, 0
failed after the change, with the same recovery of 5.15 test frames. Its
sensor model sends zeros on the sample lanes in the FS slot, so the check
leaves every lane alone there. A copy of the bench with FS on every lane,
not committed, moved lane 2 after its saved tap was moved by 67 steps and
all six sample lanes after the sync lane's tap was moved by 67 steps, lost
one frame more than a plain restart each time, and needed no realignment at
the restart after them. The fall-back to a new eye scan on a second miss was
not run.
