# SDRAM self-test testbench

This bench runs the self-test of both devices as the image builds it. Each
device slot holds an `sdram_port_mux`, an `sdram_test`, an `sdram_ctrl` and
an `sdram_model`, with the relay depths of the top level (1 for SDRAM A, 2 for
SDRAM B). One `sdram_test_regs` serves both slots. The bench drives window
11's local bus in the sdram domain and `run_enable` as a level from the
control domain, so the register block's own synchronizer is in the path. A
slice model on each multiplexer issues random reads and writes of whole
bursts to bank 3 in the last walked row. It checks that every write pulls
eight words, that every read returns eight, that the port stays silent
while the test owns it, and that reads return what the slice wrote since
the test last took the port.

## Planted faults

The model takes its faults from variables that a bench sets at any time.
A pin fault acts on what the device sees and on what it drives, so a faulty
line corrupts writes and reads alike.

| Variable | Fault |
|---|---|
| `fault_dq_stuck0`, `fault_dq_stuck1` | DQ lines stuck at 0 or 1 (bit n = DQn) |
| `fault_dq_and`, `fault_dq_or` | two DQ lines shorted to a wired AND or OR |
| `fault_dqm_stuck0`, `fault_dqm_stuck1` | DQM lines stuck low (never masks) or high (always masks) |
| `fault_addr_stuck0`, `fault_addr_stuck1` | A0 to A12 stuck at 0 or 1 |
| `fault_addr_and`, `fault_addr_or` | two address lines shorted to a wired AND or OR |
| `fault_ba_stuck0`, `fault_ba_stuck1` | BA0, BA1 stuck at 0 or 1 |
| `fault_cell`, `fault_cell_addr`, `fault_cell_bit`, `fault_cell_value` | one bit of one word stuck at a value |

The bench plants a fault only after a power-up, when every bank is closed
and the mode register is set, because a row that is open before the plant
would bypass an address fault. It resets the sdram domain again after the
case, so that bank state left by a bank line fault does not reach the next
case. The faults are chosen so that the mode word (0x033) would be the same
on the faulty pins.

## Reference of the passes

For each device the bench walks the five passes in the order that the
self-test section of the SDRAM controller chapter gives, on a word array
that is seen through the same faults as the model. It predicts the error
count, the pass, address and both words of the first failure, and the DQ,
line and DQM masks. The masks of every fault are also written by hand from
the rules of that section, and the bench checks that the engine and the
reference both match them.

Two kinds of fault cannot be predicted word by word. A DQM stuck high turns
its lane off on reads, so the bus value is not known. A bank line fault
leaves rows open that the controller does not know of, so a read returns
what its schedule makes it return. For these the bench checks the masks,
that pass is clear and that errors were counted. A bank line fault also
makes the model count violations, which the bench prints but does not fail.

## Request order

Every request that a test sends is compared with the sequence of the passes
as the specification orders them, counted from the start: 16 requests on the
data lines, 3 on the byte masks, four for each line location, then the
march and the address-in-data pass at 12 requests per burst. A completed
test must send exactly that many (6,203 on the reduced array) and an
aborted one a prefix of them. This catches a change of order or direction
that leaves the data and the error counts the same.

## Cases

| Case | What is checked |
|---|---|
| registers | `SDT_SIZE` shows the walked row and column bits, unlisted offsets read 0, result registers ignore writes |
| good devices with slice traffic | both devices pass with 0 errors and clean masks, each `SDT_CYCLES` against the derived test time, done seen at most 64 cycles after the slower device, a second start during the march ignored, slice traffic before, through and after the test, no model violation |
| fourteen faults | each on one device while the other passes: DQ5 stuck at 1, DQ18 stuck at 0, DQ9 and DQ10 wired AND, DQ30 and DQ31 wired OR, DQM2 stuck high, DQM1 stuck low, A2 stuck at 0, A1 stuck at 1, A2 and A3 wired OR, A0 and A1 wired AND, BA0 stuck at 0, BA1 stuck at 1, a bad cell, a bad cell inside the data-line burst |
| refused start | with `run_enable` set: refused in `SDT_STATUS` and both device registers, no test starts, the slices keep the port, every other result unchanged |
| abort | `run_enable` set during the march: aborted and done, pass clear, requests in order up to the abort, both ports back within 300 cycles, slice traffic checked, and the start before it cleared refused |
| start against a run start | the start written from five cycles before to three cycles after `run_enable` rises: refused (0x10) or aborted (0x0A), never passed, port back with the slices |
| sdram reset in mid-test | asserted between clock edges during the march, a read of `SDT_STATUS_A` in the first cycle after release answered two cycles later with 0, every result 0, the test not resumed |
| start after reset | a start written in the first cycle after a reset runs a full test that passes |

The derived test time is the one of the specification's SDRAM self-test time
section. At full size `SDT_CYCLES` must be within 1% of 237,970,058. On the
reduced array the same arithmetic gives 112 cycles per burst with 1.3% for
refresh, and the bench allows the line passes (under 10,000 cycles) on top
of the 1% margin.

## Running it

```
bash tb/sdramtest/run.sh
SDRAMTEST_SIZE=full bash tb/sdramtest/run.sh
bash tb/sdramtest/faults.sh
```

The first command builds the reduced array (16 rows and 64 columns of each
bank, 512 bursts per device) and runs every case in about three seconds
after a two-minute build. The second builds the full device and runs two
sets in parallel: `good` (registers and good devices with slice traffic)
and `faults` (DQ5 stuck at 1 on SDRAM A and a bad cell on SDRAM B). Set
`CASES` to choose the sets (`ci`, `good`, `faults`, `lines`). Every run ends
with `N passed, N failed`, and a build failure, a missing source or a run
without its closing line counts as a failure.

`faults.sh` plants faults in copies of the self-test, its register block,
the multiplexer and the model, runs the reduced array on each and requires a
named check to fail. Set `FAULTS` to a list of row names to run some of them.

| Row | Planted fault | Check that must fail |
|---|---|---|
| refused-kept | an accepted start keeps refused | start clears refused |
| size-swapped | `SDT_SIZE` fields swapped | SDT_SIZE |
| window-alias | offset bits 11:6 not decoded | unlisted offsets read 0 |
| never-refused | a start is never refused | refused start |
| late-answer | the bus answers one cycle after the request | bus answers two cycles after the request |
| line-shifted | row lines marked one line too low | A1 stuck at 1 B located |
| march-up | the descending march elements walk upwards | good A request order |
| no-abort | `stop` ignored while running | abort |
| slow-cycles | `SDT_CYCLES` counts every second cycle | good A elapsed cycles |
| early-handover | the port changes owner with words still owed | slice traffic of the good case |
| faults-ignored | the model ignores planted DQ faults | DQ5 stuck at 1 A found |
