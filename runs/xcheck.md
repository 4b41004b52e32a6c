# Four-state run

`tb/top/xcheck.sh` exports the elaborated RTL with Yosys and runs it in
Icarus with `tb/top/tb_xcheck.sv` (see the top-level testbench chapter,
Four-state run). Before this record it passed 26 of 28 checks: every control
output was clean, and both SDRAM data buses were X in every sample from the
start of the window to its end.

```
[115000 ns] sdram_a_dq: 960288 unknown bit samples, the last at 114998 ns
[115000 ns] FAIL sdram_a_dq  : unknown values
[115000 ns] sdram_b_dq: 960288 unknown bit samples, the last at 114998 ns
[115000 ns] FAIL sdram_b_dq  : unknown values
26 passed, 2 failed
```

## Cause

The suspected cause, that `write_verilog -noattr` drops the power-up value of
the SDRAM write data register, was wrong. The export keeps it
(`reg [31:0] core_dq = 32'd0;` in `top_export.v`). Probes of the exported
netlist found two faults, both at the first clock edge after power-up.

1. `reset_sync` had no power-up value, so `ctrl_rst_n` was X until the first
   ctrl clock edge. At that edge the `run_start` toggle of `pulse_sync`,
   which is never reset, was enabled by `src_rst_n && src_pulse` = X. Yosys
   turns the enable into a multiplexer, so the toggle took X and kept it.
   `run_start` in the sdram domain was then X, and with it the corner turn's
   `clear`, `cmd_valid` and, once the controllers ran, their request queues.
   In the RTL, an `if` on X takes the else branch, so only the export shows
   this. On the device the chain powers up at 0 anyway.
2. With the corner turn clean, `core_dq` still loaded X at the first sdram
   clock edge. Its reset-free load enable (`consume_word`) comes from `exec`,
   which only takes its reset value at that same edge. From `init_done` on
   the controller drives the bus from `core_dq` between writes, so `dq` was
   X until the first write, which never comes in this run.

## Fix

`reset_sync` now has a power-up value of 0, so every reset is asserted from
configuration. `core_dq` is reset with the controller instead of relying on
a power-up value. The bench now counts the samples with a bit at Z apart from
the unknown ones on the floating ports, samples those ports from 1 µs on
(every domain still in its power-up reset), and requires each SDRAM data bus
to be seen at Z before its controller runs and driven after.

| Run | Design | Bench | Passed | Failed | `sdram_*_dq` |
|---|---|---|---|---|---|
| 1 | main at 92631a4 | old | 26 | 2 | X from 40 µs to the end |
| 2 | `reset_sync` fixed | old | 26 | 2 | X, now only from `core_dq` |
| 3 | both fixes | old | 28 | 0 | clean |
| 4 | both fixes | new | 30 | 0 | Z from 1 µs, driven from 4.21 µs (A) and 4.22 µs (B) |
| 5 | main's `reset_sync.sv` and `sdram_ctrl.sv` | new | 26 | 4 | X from 4.21 µs, never driven defined |

Run 4:

```
[115000 ns] sdram_a_dq: 1286 samples with a bit at Z, 44328 with a bit driven, the first at 4213 ns
[115000 ns] sdram_b_dq: 1288 samples with a bit at Z, 44326 with a bit driven, the first at 4219 ns
[115000 ns] phy_mdio: 0 samples with a bit at Z, 45614 with a bit driven, the first at 1000 ns
30 passed, 0 failed
```

Run 5 is the planted fault for the new checks. It puts main's two files back
under the new bench, which then fails on X and on the missing drive of both
buses.

## Not checked

`phy_mdio` is a `tri1` in the bench, so its Z shows as 1 and the bench cannot
see it float. The run covers 115 µs after power-up and no domain reset. A
reset of one domain in mid-traffic is not part of the four-state run. The
FIFO proof (`formal/cdc/run.sh`) instantiates `reset_sync` and was run again
with the power-up value in place: prove and cover passed (2 passed, 0
failed).

## After the corner-turn split

`tb/top/xcheck.sh` was run again on commit 31403b6, with the split corner
turn: `30 passed, 0 failed` in 4 minutes, both SDRAM data buses at Z before
their controllers run and driven after. The script had read the last line of
the run for its verdict, which is vvp's note on `$finish`, so it exited with 1
on a passing run. It now takes the bench's own closing line. That check passes
on this run's log and fails on a log whose closing line has a failure and on
one with no closing line.

## Release 1.0

In the release run of commit 9ddb44b (`runs/09-release.md`), `tb/top/xcheck.sh`
gave `30 passed, 0 failed` in 238 s: 30,009 samples of 26 outputs over
115 µs after power-up, with no unknown value on a control output.

## Release 1.1

In the release run of commit dbc8624 (`runs/12-eight-states.md`, run B),
`tb/top/xcheck.sh` gave `30 passed, 0 failed` in 234 s with the eight-state
detector, with no unknown value on a control output.
