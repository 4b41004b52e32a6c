External interface timing
=========================

nextpnr-ecp5 does not time paths to and from pins, so each external interface
has a budget here. Figures marked *assumed* are not taken from a datasheet of
the part on the board or from a tool report, and must be confirmed when the
board is characterized.

Sensor link
-----------

Each sample lane runs at 600 Mb/s, so one unit interval (UI) is 1.667 ns.
Every lane passes through a DELAYF before its IDDRX2F. At training the
receiver's eye scan sweeps each lane's delay and sets the tap at the centre
of the lane's own eye, so the static skew between data and the forwarded
clock, on the sensor and on the board, is taken up by the tap, and skew of
whole bits by the bit slips and word offsets. A restart restores the taps
and slips of the last training without a scan. The ``TAP`` registers are
used only with the tap override (sensor chapter, Tap override).

What is left is the centring error of the scan, the drift of the eye since
the last training and the jitter.

=========================================  ==========  ==========================
Term                                       Value       Source
=========================================  ==========  ==========================
Unit interval                              1.667 ns    600 Mb/s
IDDRX2F window, setup plus hold            0.64 ns     0.32 ns each, the
                                                       high-speed I/O technical
                                                       note's example for a
                                                       centered GDDRX2 receiver
                                                       at 400 MHz
Centring error of the eye scan             ±0.05 ns    one tap of rounding and
                                                       one per eye edge, at the
                                                       assumed 25 ps step
Drift of the eye since the last training   ±0.15 ns    assumed
Clock and data jitter                      0.15 ns     assumed
Margin                                     0.48 ns     1.667 - 0.64 - 0.10 - 0.30 - 0.15
=========================================  ==========  ==========================

The sensor bench places every tap within 50 ps of its eye centre, which is
the centring term. The drift term stands for temperature and voltage
between trainings and is not taken from a datasheet. A drift of a whole UI
moves a lane by one bit and does not close the eye. The receiver finds such
a lane on the first FS after a restart and moves its slip (sensor chapter,
First FS check). Drift that eats the margin between two restarts shows as
bit errors and is not detected. Retrain to centre the taps again.

SDRAM
-----

The SDRAM budget (command setup and hold at the device, read capture with
CAS latency 3 and the relay stages) is derived in the SDRAM chapter. Its
tightest figure is the read setup margin of about 1.05 ns, which depends on
an assumed ECP5 clock-to-pad delay of 2.0 to 3.5 ns.

RGMII transmit
--------------

TXD and TX_CTL leave through ODDRX1F cells on the 125 MHz eth clock, and TXC
leaves through an ODDRX1F on the 90-degree output of ``eth_pll``. Data
therefore changes 2 ns before each TXC edge and 2 ns after it, which is the
delay the RGMII receiver expects when the PHY adds no internal delay of its
own. The PHY must be strapped for that mode.

======================================  =========  =====================================
Term                                    Value      Source
======================================  =========  =====================================
Data valid before and after each edge   2.0 ns     a quarter of 8 ns
Skew between ODDRX1F outputs            ±0.20 ns   assumed, same bank and clock tree
PLL phase error of CLKOS                ±0.10 ns   assumed
Board skew, TXC against TXD             ±0.10 ns   assumed
PHY setup requirement                   1.0 ns     RGMII version 2.0, without delay
PHY hold requirement                    0.8 ns     RGMII version 2.0, without delay
Setup margin                            0.6 ns     2.0 - 0.4 - 1.0
Hold margin                             0.8 ns     2.0 - 0.4 - 0.8
======================================  =========  =====================================

RGMII receive
-------------

RX_CTL and RXD[3:0] are taken by IDDRX1F cells on the rx clock, which comes
from ``rgmii_rxc`` on the primary clock pin ``PCLKT2_1`` (J19) with no PLL.
The clock reaches the I/O registers through the primary clock network, which
delays it against the data. Each data input and RX_CTL therefore passes a
DELAYG in its ``SCLK_CENTERED`` mode before its IDDRX1F. This is the
data sheet's configuration for a receiver whose clock arrives centred in the
data eye on a PCLK pin (GDDRX1_RX.SCLK.Centered), and the delay makes up
for the clock network. The PHY must place the RXC edges in the middle of the
eye. You set the PHY to add its internal receive clock delay through MDIO
after you release ``phy_rst_n``, and leave its transmit clock delay off,
because the image shifts TXC itself. The register that holds these delays
depends on the PHY, and the image does not write it.

======================================  =========  =========================================
Term                                    Value      Source
======================================  =========  =========================================
Data valid before and after each RXC    1.2 ns     RGMII version 2.0, transmitter with
edge at the PHY                                    internal delay (TsetupT, TholdT)
Board skew, RXC against RXD and RX_CTL  ±0.10 ns   assumed, matched traces
DELAYG against the clock network        ±0.30 ns   assumed, what the centred mode leaves
                                                   of the clock network delay
IDDRX1F setup at the pin, centred mode  0.50 ns    assumed
IDDRX1F hold at the pin, centred mode   0.50 ns    assumed
Setup margin                            0.30 ns    1.2 - 0.1 - 0.3 - 0.5
Hold margin                             0.30 ns    1.2 - 0.1 - 0.3 - 0.5
======================================  =========  =========================================

The data sheet's setup and hold figures for this configuration were not at
hand, so the three FPGA terms are assumed. The margin is thin and rests on
them. Without the DELAYG the data would reach the IDDRX1F a whole clock
network delay ahead of the clock, which eats the hold margin many times
over. Turning the PHY's delay off instead would put the edges on the data
transitions, which the centred mode cannot take either. If a board shows
errors, the DELAYG can be replaced by a DELAYF set from a register, as the
sensor lanes do, and its tap found by a scan on the loopback test.

A testbench of the receive path places the RXC edges at both ends of the
budget, 0.8 ns after a data change and 0.8 ns before the next one, which is
the valid window of the PHY less the board and delay terms. At 100 and
10 Mb/s the timing is looser, but the image does not decode those rates
(network chapter, Receive path).

Slow interfaces
---------------

The register port, the sensor configuration port and MDIO are sampled and
driven from the 50 MHz ctrl clock through two-flop synchronizers, so their
budgets are counted in ctrl cycles. The register port's arithmetic is in the
control chapter (SCK up to 10 MHz, read data ready one byte before it is
shifted). The sensor configuration port shifts one bit every two periods of
a divider (reset value 25, 1 MHz), and MDC runs at 2.5 MHz, so each leaves
at least 180 ns of setup and hold at the far device.
