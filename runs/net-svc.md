# Network services in the eth domain

`net_svc` (ARP and echo responder, loopback test generator and checker, and
the transmit arbiter) was added to `net_eth` between `udp_tx` and `mac_tx`.
The eth domain wrapper of `tb/net/ooc.sh` was timed at 167 MHz after each
change below, and the full-rate network run was repeated because the arbiter
now sits in the record path.

## Eth domain out of context

Each row is `SEED=N OOC_OUT=... bash tb/net/ooc.sh eth_domain` on the commit
named. The wrapper now carries the receive stream, `pause_active`, the
service bus and `run_enable` as ports, so none of the service logic is
removed as unused. Its source list also gained `rtl/pkg/pc_pkg.sv`, which
`ctrl_pkg` imports and without which the wrapper did not elaborate on main.

| Commit | Change | LUT4 | FF | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Worst path |
|---|---|---|---|---|---|---|---|
| main 2792c76 | before | 3,075 | 4,363 | 170.44 | 182.92 | 178.95 | |
| 5e34b25 | first complete `net_svc`, frames judged in three stages | 5,198 | 6,472 | 157.63 | | | echo length and checksum tests with adders, into the drop flag |
| d4ed977 | length and checksum tests as registered flags and equality compares | 5,149 | 6,457 | 152.98 | 153.26 | 153.82 | seed 1 the settings crossing through the packetizer into the framer (5.2 ns of routing), seed 2 a test frame position compare into the enable of the 144-bit header, seed 3 the test control through the arbiter's choice |
| c047890 | generator request, reply spacing and end-of-gap flag registered, header shifted on every byte | 5,223 | 6,460 | 167.87 | 163.40 | | seed 2 a reply request through the choice into the clear of the spacing counter |
| fcacc20 | spacing counter rests at 0 while a reply may go, reply builder with registered header and data flags | 5,235 | 6,462 | 169.66 | 164.99 | | the checker's two 32-bit frame number compares in one stage |
| f9df3bd | frame number compares registered apart | 5,220 | 6,464 | 167.93 | 167.59 | 169.61 | seed 1 the reply's load into the set and reset of its header, seed 2 the framer's item byte through the arbiter into the MAC |

Every row keeps 22 DP16KD, one more than before for the echo buffer. The
service logic costs 2,145 LUT4 and 2,101 flops in the wrapper. A synthesis of
`net_svc` alone with its hierarchy kept (`synth_ecp5 -noflatten` on d4ed977)
gave 838 LUT4 for the responder, 499 for the registers and counters, 386 for
the checker, 324 for the generator and 59 for the arbiter. Most of the
responder is the load and shift of its 42-byte reply header.

```
seed 1  Info: Max frequency for clock 'clk_eth': 167.93 MHz (PASS at 167.00 MHz)
seed 2  Info: Max frequency for clock 'clk_eth': 167.59 MHz (PASS at 167.00 MHz)
seed 3  Info: Max frequency for clock 'clk_eth': 169.61 MHz (PASS at 167.00 MHz)
```

All three seeds meet 167 MHz, seeds 1 and 2 with less than 1 MHz to spare.
Main reached 170.44, 182.92 and 178.95 MHz on the same seeds, so the service
logic costs the domain 2.5 to 15.3 MHz of its margin out of context. The
last worst paths are one-cycle paths with three to five LUT levels. The arbiter adds one LUT level between the framer's byte
and the MAC's FCS register, which is where seed 2 now ends.

`net_eth` alone (`SEED=1 bash tb/net/ooc.sh net_eth`) went from 177.90 MHz on
main (1,660 LUT4) to 137.97 MHz with the first version (3,756 LUT4), whose
worst path was the checker's frame judgement in one cycle, and to
173.13 MHz (3,787 LUT4) on 5e34b25 once the judgement took three stages. On
f9df3bd it reached 167.20 MHz (3,822 LUT4, 4,104 FF, 11 DP16KD), and seeds 2
and 3 were not run for it.

## Full-rate run

`tb/net/full_rate.sh` (32 blocks, 6.144 s simulated) was run on main, on
commit 5389c91, in which the arbiter first chose its owner two cycles before
the gap ends, and on f9df3bd, whose arbiter registers its choice flags. All
three ended `10 passed, 0 failed`, and every figure is the same:

| Figure | Main 2792c76 | 5389c91 and f9df3bd |
|---|---|---|
| Datagrams | 268,403 records (268,340 full), 9,154 trace, 32 status | same |
| Frames good / bad | 277,589 / 0 | same |
| Records checked, mismatches | 24,153,595, 0 | same |
| Shortest gap | 12 bytes | 12 bytes |
| Link use, average / while decoding | 545.1 / 722.3 Mb/s | same |
| Busiest millisecond | 772.2 Mb/s | same |
| Worst record latency | 0.135 ms | 0.135 ms |
| Record port held off | 0 and 0 cycles | same |
| Wall time | 732 s | 1,061 s and 1,322 s on a busier machine |

The run drives no received frame, so the arbiter only ever grants the
record path, and the run shows that this costs no cycle.

## Not covered

The full-rate run carries no ARP, echo or PAUSE traffic. In `make
synth` of the whole image the receive stream of `net_eth` is still tied to
zero until the receive path is connected, so the responder and checker are
removed there and the image count understates the service logic.
