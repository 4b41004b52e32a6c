# Receive path out of context

`net_rx` was placed and routed alone with `bash tb/net/ooc.sh net_rx` on seed
1, at 167 MHz on both of its clocks (`clk_rx` and `clk_eth`), a third above
125 MHz. The IDDRX1F and DELAYG cells need I/O sites, which an
out-of-context run does not have, so the run compiles
`tb/net/rgmii_rx_pins_ooc.sv` in place of `rtl/net/rgmii_rx_pins.sv`. It
takes each pin into a fabric flop and keeps the fabric register of the real
module, so everything behind the pins is timed as it is built.

| Clock | Fmax (MHz) | Target (MHz) |
|---|---|---|
| clk_rx | 213.36 | 167 |
| clk_eth | 207.04 | 167 |

| LUT4 | FF | TRELLIS_DPR16X4 | CCU2C |
|---|---|---|---|
| 1,138 | 1,028 | 6 | 198 |

The run was made on the commit that added the out-of-context unit. Seeds 2
and 3 were not run, and the path from the pins into the IDDRX1F cells is not
timed here (nextpnr does not time I/O registers against their pins).

## Eth domain wrapper with the new ports

`net_eth` gained the receive stream, `pause_active` and the service port,
which the wrapper `tb/net/eth_domain.sv` ties off. Its run had stopped in
slang since `ctrl_pkg` began to import the project package, so the package
was added to the run's sources. `bash tb/net/ooc.sh eth_domain` at 167 MHz:

| Tree | LUT4 | FF | Seed 1 (MHz) | Seed 2 (MHz) |
|---|---|---|---|---|
| main (2792c76), package added | 3,075 | 4,363 | 170.44 | not run |
| this branch (39e668e) | 3,071 | 4,363 | 164.37 (FAIL) | 177.30 |

The worst path of the failing seed runs from the packetizer's trace queue
into `dgram_count`, the same path as the seed 1 limit of run 7 in the
network record, and no receive logic is on it. `net_eth` alone reached
189.75 MHz on seed 1 (1,687 LUT4, 2,005 FF).
