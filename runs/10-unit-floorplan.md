# Run 10: Regions by unit hierarchy

The floorplan of release 1.0 put cells into regions by name patterns on the
flattened netlist. ABC names many LUTs after signals of other units, so a
change of the corner turn moved cells of every unit between regions, and the
late-issue change of the read stage (c1350ec) gave a netlist that never left
the static placer's strict legalisation. This run puts cells into regions by
the unit hierarchy, finds the cause of the hang, and runs the full image with
c1350ec on four seeds.

## Cause of the hang

The netlist of c0e71f3 (candidate e with the carry-chain rule) was
synthesized again and packed, and every flip-flop whose `DI` is driven by a
LUT or carry cell was compared with its driver's region. nextpnr's packer
pairs such flip-flops with their driver (`22658 FFs paired with LUTs` in its
log). Exactly one pair lay in two regions that do not meet:

```
sensor_path.cond.skip_frame_..._CCU2C_B1$CCU2_COMB0                      region sensor (rows 2 to 50)
calibration.cond_valid_..._TRELLIS_FF_DI_Q_TRELLIS_FF_CE   (its DI only)  region calibration (rows 52 to 93)
```

The carry cell belongs to a chain of the conditioning unit, and the flip-flop
that takes its sum was named after a calibration signal. No bel satisfies
both regions, and the strict legaliser of the static placer retries a cluster
without a limit, so it never ends. Giving chains their region (c0e71f3)
could not help, because the chain was whole and the flip-flop paired with it
was not. The heap placer's error on `$nextpnr_CCU2C_1377` (run 09) came from
the netlist before the chain rule and was not examined again.

`flow/floorplan.py` now releases a flip-flop from its region when the cell
that drives its `DI` lies in another region. Run on the same c0e71f3 netlist
it released that one flip-flop, and the static placer (seed 1,
`--no-route`) then legalised all cells where it had stopped before:

```
Info: Strict legalising 63747 cells...
Info: HPWL after legalise: 533511.000000 (delta: 60221.968750)
```

That run was ended after legalisation. With the hierarchy of this run no
flip-flop is released (`floorplan: 0 flip-flops released from their region`
on every seed).

## Regions by hierarchy

`flow/synth.tcl` keeps the unit modules (`keep_hierarchy`) through
`synth_ecp5` and flattens afterwards, so every cell name starts with its
unit's instance path, and the floorplan matches that path. `make resources`
counts the netlist before flattening, and `scripts/check_regions.py`
compares each region with it after every place and route.

| Netlist | Design files | LUT4 | CCU2C | TRELLIS_FF |
|---|---|---|---|---|
| flattened before synthesis (release 1.0 flow) | 9ddb44b | 36,412 | 6,095 | 47,120 |
| units kept, flattened after synthesis | 9ddb44b | 36,767 | 6,193 | 47,277 |
| units kept, flattened after synthesis | c1350ec | 36,762 | 6,193 | 47,277 |

`make synth` of main and of f4dbc80, and of this branch with c1350ec. Keeping
the units costs 355 LUT4 and 98 carry cells, about 1 % of the logic.

Region counts of this run against the units (`check_regions.py`, packed
cells, the same on all four seeds):

```
region       synthesized   image  region  free chain feed  units
calibration         7632    7632    7632     0         64  calibration
lane0              23662   23662   23662     0        952  g_lane[0].detector
lane1              23662   23662   23662     0        952  g_lane[1].detector
network             4618    4618    4618     0        160  network
sensor             10141    9988    9988     0        378  sensor_path, sensor_io, sensor_monitor, trace
5 passed, 0 failed
```

The sensor units have 153 flip-flops more before flattening than in the
image, because flip-flops whose outputs leave `sensor_path` unused are removed
only after flattening.

A scratch edit of one `ct_engine` expression (`sdram_far_open` built with `&`
instead of `|`, not committed) was synthesized both ways. With the units kept
every cell of every other unit kept its name and count, and only the corner
turn changed (7,889 to 7,942 LUT4). With the release 1.0 flow the region
patterns matched different cells in every region:

| Region | Hierarchy, before and after | Name patterns, before and after | Pattern names kept |
|---|---|---|---|
| lane 0 | 19,702 and 19,702 | 19,106 and 19,197 | 16,829 |
| lane 1 | 19,702 and 19,702 | 19,169 and 19,105 | 16,983 |
| sensor | 9,379 and 9,379 | 8,913 and 8,906 | 5,967 |
| calibration | 7,510 and 7,510 | 7,374 and 7,375 | 6,540 |
| network | 4,238 and 4,238 | 4,705 and 4,708 | 3,734 |

Synthesized cells of each region's units, before packing.

The check was seen to fail on a bad input: the counts that the floorplan
wrote for the name-assigned c0e71f3 netlist, checked against the units of
this run, failed all five regions (`0 passed, 5 failed`, for example
`sensor_monitor TRELLIS_COMB: 878 in the image, 170 in the region`). Its own
cases (`tests/cases/regions/run.sh`) plant six faults and catch each. A seed
stopped by the wall-clock limit fails as well: `make pnr SEED=9
PNR_TIMEOUT=20` ended nextpnr before placement, and the seed failed with
`check_regions: cannot read the inputs` and no configuration written.

## Seeds

Every run used `make seeds` (static placer, seeds 1 to 4 side by side, no
allow-fail option, a wall-clock limit of 5,400 s per seed) on the design files
of c1350ec, with the floorplan at each step of this record. No seed hung:
strict legalisation of all 63,544 cells ended on every seed of every run.

| Clock | Target | Release 1.0 (run 09) | A: hierarchy, c1350ec | B: sensor reset root | C: roots with few free loads |
|---|---|---|---|---|---|
| sdram | 133.33 | 133.69, 142.29, 137.44, 149.50 | 143.51, 151.58, **130.06**, 143.08 | 143.84, 147.95, 142.80, 148.35 | 152.39, 150.85, 151.38, 147.86 |
| eth | 125 | **122.82**, 129.28, 143.93, **119.67** | 139.94, 138.35, 147.19, 130.91 | 141.24, 145.05, 138.26, 137.68 | 139.86, 148.57, 142.43, 139.74 |
| det | 87.5 | 94.75, 92.95, 97.15, 98.01 | 114.78, 94.49, 103.48, 103.66 | 109.18, 104.23, 106.38, 93.72 | 108.21, 105.63, 106.61, 106.12 |
| sensor | 150.01 | 158.25, 158.65, 155.11, 164.53 | **136.15**, **142.92**, **131.15**, **144.68** | 155.30, 158.33, **143.84**, 159.11 | 157.65, 153.30, 156.54, 152.86 |
| ctrl | 50 | 83.97, 79.29, 81.96, 85.12 | 80.06, 85.91, 79.41, 83.50 | 68.81, 66.42, 65.36, 68.15 | 74.99, 81.81, 83.21, 79.44 |
| worst hold slack (ns) | | 0.408, 0.327, 0.408, 0.327 | 0.408, 0.339, 0.327, 0.327 | 0.408, 0.339, 0.339, 0.339 | 0.408, 0.408, 0.408, 0.327 |
| seeds meeting every clock | | 2 and 3 | none | 1, 2 and 4 | all four |

Fmax after routing in MHz for seeds 1, 2, 3 and 4, as `scripts/pnr_report.py`
printed it, misses in bold. Step A ran the floorplan of f4dbc80. The flip-flop
rule of e8ca8aa releases nothing on this netlist and constrains the same
cells, and its counts were the ones checked for step A. Step B adds 100ffeb
and step C adds 30418a2.

The eth clock now meets on every seed of every run, at 130.91 to 148.57 MHz
(5 to 19 % of margin). Its worst paths are no longer the read stage's round
trip. On seed 1 of step A the worst eth path runs from a read-side flag
flip-flop at (59,9) through the record FIFO's pop at (123,35) into its fill
count, 7.15 ns with 6.03 ns of routing, against 8.14 ns for the round trip
of release 1.0.

Step A missed the sensor clock on every seed in one path, the sensor reset's
inverter at the top level, which drives the `LSR` pins of the sensor region
and of calibration (4,171 loads):

```
seed 3 (A): sensor_reset.rst_n (46,53) -> inverter (36,30) -> calibration.hist_joint... LSR (5,89)   0.86 ns logic, 6.76 ns routing
seed 1 (A): sensor_reset.rst_n (42,53) -> inverter (39,27) -> calibration.hist_joint... LSR (4,86)   0.86 ns logic, 6.48 ns routing
```

Nothing held the inverter, and the placer put it beside the trace FIFO, near
row 30, so the route to calibration's far corner crossed the sensor region
first. Step B holds such a reset root at the centre of the box around the
regions it resets (column 32, row 47 for this one). The sensor clock then met
on seeds 1, 2 and 4. Seed 3 still missed it by 4 %, on a path that uses the
same reset as data in the receiver:

```
seed 3 (B): sensor_reset.rst_n (45,47) -> inverter (32,47) -> sensor_path... LUT (3,9) -> sensor_path.rx.snapshot CE   0.75 ns logic, 6.20 ns routing
```

Step B also held the ctrl reset's inverter, which resets cells of the sensor
and network regions but mostly free corner-turn cells. The ctrl clock fell
to 65 to 69 MHz on a path from that inverter, held at (60,28), into the
planner at (42,72). Step C holds a root only when nine tenths of its loads lie
in regions, which leaves the ctrl reset free again. In step C the
ctrl clock was back at 74.99 to 83.21 MHz, and all four seeds met every clock
with hold slack of at least 0.327 ns:

```
committed seed 2: PASS, other seeds passing: 3 of 3
```

Seed 3 needed 1,923 s of routing, against 1,254 s for seed 2, because its last
few hundred arcs were congested.

The sensor clock keeps the least margin, 2 to 5 % in step C. Its worst path
is no longer the route to calibration but the sensor reset used as data in
the receiver, from the held inverter to a LUT in the receiver and on to a
clock enable:

```
seed 4 (C): sensor_reset.rst_n (45,50) -> inverter (33,48) -> sensor_path... LUT (13,11) -> sensor_path.rx.run_start CE   0.94 ns logic, 5.61 ns routing
```

The crossing report of the committed seed (2) found every one of the 16
clock-domain pairs below the faster period in steps B and C
(`16 passed, 0 failed`), and `ecppack --compress` packed seed 2 of step C
into 1,583,602 bytes (not committed).
Place and route of seed 2 took 529 s of annealing and 1,254 s of routing in
step C, against 788 s and 1,493 s in step A.

## Not checked

- The top-level bench, the unit benches other than those of the crossings
  (`cdc`, 3,243 passed) and the network (`net`, 26 passed), and the release
  set were not run on this branch. Its only design change is c1350ec, whose
  benches ran for run 09. Lint, docs, the region cases, `make -s pack
  regions` and the planted faults (5 of 5 caught) passed.
- The CI set was not run from a fresh clone.
- The c0e71f3 netlist with the flip-flop rule was placed up to legalisation
  only. The hang of that netlist under its own floorplan was not run again,
  it is the observation of run 09.
- The packed form of a `TRELLIS_DPR16X4` (one `TRELLIS_RAMW`, six
  `TRELLIS_COMB`) was read from the packer's output, not from its source. The
  region check matches it exactly on every unit of this netlist.
- Hold slack is without clock skew and fast corners, as in run 09.
- The region rectangles are those of release 1.0 and were not varied.
