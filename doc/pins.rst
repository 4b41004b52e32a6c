Pin and bank plan
=================

The pin table of the LFE5U-85F-8BG381 is ``constraints/pins.lpf``. It gives
every top-level port one ``LOCATE COMP`` and one ``IOBUF PORT`` with its
``IO_TYPE``. The boards are built, so the table is frozen and every later
timing fix must be made in the fabric. Port names are the bit-blasted names
that yosys gives (``sdram_a_dq[0]``). Clock frequencies are kept with the
other timing constraints in ``flow/timing.lpf``, and the flow joins the two
files.

Balls, banks and pin functions were taken from the Trellis database of the
device (``ECP5/LFE5U-85F/iodb.json``). Its ``packages`` entry for CABGA381
maps each ball to a PIO row, column and site letter, and its ``pio_metadata``
list gives the bank and the dual function (``PCLKT7_1``, ``URC_GPLL0T_IN``)
of each PIO. The database has no separate package pin list, so the bank of a
ball is the bank that ``pio_metadata`` records for its PIO.

Bank arithmetic
---------------

======  =============  =====  ====  =====  =====  =========================
Bank    Edge           Balls  Used  Spare  VCCIO  Standards
======  =============  =====  ====  =====  =====  =========================
0       top, left      27     27    0      3.3 V  LVCMOS33
1       top, right     33     30    3      3.3 V  LVCMOS33
2       right, upper   34     23    11     3.3 V  LVCMOS33
3       right, lower   33     33    0      3.3 V  LVCMOS33
6       left, lower    33     24    9      3.3 V  LVCMOS33
7       left, upper    32     22    10     2.5 V  LVDS, LVCMOS25
8       bottom         13     0     13     n/a    configuration port
Total                  205    159   46
======  =============  =====  ====  =====  =====  =========================

Bank 7 counts the complement ball of each of its eight LVDS pairs as used.
Bank 8 holds the configuration port and is never used, so 192 balls are
available to the design and 159 are used.

The requirements place the second SDRAM on the bottom edge. On this package the
bottom edge has only bank 8, with 13 balls, and an x32 SDR SDRAM needs 57 (13
address, 2 bank address, 6 clock and command, 32 data, 4 masks). The package is
the external fact, so SDRAM B uses the two lower side banks. Banks 6 and 3 give
66 balls for 57 signals, which leaves 9 spare. SDRAM A uses banks 0 and 1,
which give 60 balls for 57 signals and leave 3 spare.

Interfaces
----------

==================================  ====  ==========  ========  ===========
Interface                           Pins  Banks       VCCIO     IO_TYPE
==================================  ====  ==========  ========  ===========
Sensor clock, sync and data pairs   16    7           2.5 V     LVDS
Sensor control                      6     7           2.5 V     LVCMOS25
SDRAM A                             57    0, 1        3.3 V     LVCMOS33
SDRAM B                             57    6, 3        3.3 V     LVCMOS33
RGMII, MDC, MDIO, PHY reset         15    2           3.3 V     LVCMOS33
Microcontroller SPI, IRQ, LEDs      7     2           3.3 V     LVCMOS33
50 MHz oscillator                   1     2           3.3 V     LVCMOS33
==================================  ====  ==========  ========  ===========

The interface chapter names the sensor standard LVDS25. The keyword that
nextpnr-ecp5 and the Trellis database accept for it is ``LVDS``, so the
table uses that. Each LVDS port is the true side of its pair and sits on an
A site. nextpnr places the complement on the B site of the same PIO, and that
ball carries no other port.

Sensor
~~~~~~

The clock is on ``PCLKT7_1`` so it reaches the edge clock of bank 7 directly.
The other seven pairs use the remaining A/B sites of the bank, and the six
control pins use C/D sites at the end of the bank away from the clock.

===================  ====  ==========  ======  ====================
Port                 True  Complement  PIO     Function
===================  ====  ==========  ======  ====================
``sensor_clk``       G3    F3          R44     ``PCLKT7_1``
``sensor_sync``      H4    G5          R41     ``GR_PCLK7_1``
``sensor_data[0]``   C1    D1          R38
``sensor_data[1]``   A2    B1          R35
``sensor_data[2]``   F4    E3          R20
``sensor_data[3]``   E4    D5          R17
``sensor_data[4]``   C4    B4          R14
``sensor_data[5]``   A4    A5          R11
===================  ====  ==========  ======  ====================

``sensor_rst_n``, ``sensor_en``, ``sensor_cfg_sck``, ``sensor_cfg_mosi``,
``sensor_cfg_miso`` and ``sensor_cfg_cs_n`` are on B5, C5, A3, B3, C3 and D3.

SDRAM A
~~~~~~~

The 21 clock, command and address pins take the balls nearest the middle of
the top edge (columns 56 to 80), so the relay stages from the controller stay
short. Bytes 0 and 1 take the outer balls of bank 0 and bytes 2 and 3 the
outer balls of bank 1, each with its mask in the same bank. The clock is on
D11. The three spare balls are A14, C14 and D14.

==========================  ===========================================  ====
Group                       Balls                                        Bank
==========================  ===========================================  ====
``addr[8:0]``               E10 B9 C10 A9 B10 A10 A11 B11 C11            0
clock, CKE and command      D11 E11 B12 C12 D12 E12                      1
``ba[1:0]``                 A12 A13                                      1
``addr[12:9]``              B13 C13 D13 E13                              1
byte 0                      A6 to E8, ``dqm[0]`` on E8                   0
byte 1                      D8 to D10, ``dqm[1]`` on D10                 0
byte 2                      E14 to C16, ``dqm[2]`` on C16                1
byte 3                      D16 to B20, ``dqm[3]`` on B20                1
==========================  ===========================================  ====

SDRAM B
~~~~~~~

The 9 spare balls of banks 6 and 3 are the bank 6 balls nearest the sensor
clock pair, measured in ball pitches from G3 or F3: G2, H2, F1, G1, J3, H1,
J4, J1 and J5 (distance 2.83 or less, the next ball being K3 at 3.0). No SDRAM
signal switches next to the sensor clock. Each data byte stays on one side
with its mask, so the command and address pins must be split between the
sides. Bank 6 has 24 balls left and bank 3 has 33. Bank 6 takes bytes 0 and 1
(18) and ``addr[12:7]`` (6), and bank 3 takes bytes 2 and 3 (18) with the
clock, command, bank address and ``addr[6:0]`` (15), which fills it.

==========================  ===========================================  ====
Group                       Balls                                        Bank
==========================  ===========================================  ====
clock, CKE and command      L20 M20 L19 M19 L16 L17                      3
``ba[1:0]``                 L18 M18                                      3
``addr[6:0]``               N16 M17 N18 P17 N17 P16 R16                  3
``addr[12:7]``              K3 K2 K1 K4 K5 L4                            6
byte 0                      L5 to L3, ``dqm[0]`` on L3                   6
byte 1                      L2 to P4, ``dqm[1]`` on P4                   6
byte 2                      R17 to T20, ``dqm[2]`` on T20                3
byte 3                      U20 to T17, ``dqm[3]`` on T17                3
==========================  ===========================================  ====

Because the two halves sit at columns 0 and 126 of the die, the controller must
keep every SDRAM B pin in an I/O register and give every bit the same relay
latency.

Ethernet, microcontroller and oscillator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk50`` is on C18 (``URC_GPLL0T_IN``), so it can feed the PLL directly. Its
complement ball D17 is left free. The RGMII and PHY management pins fill the
lower DQS group of bank 2 (C20 to K20), with ``rgmii_rxc`` on ``PCLKT2_1``
(J19). Release 1.2 uses the receive pins, which earlier releases left
unused, without moving any ball. ``rgmii_rxc`` reaches a primary clock net
from its PCLK pin and clocks the rx domain, and ``rgmii_rx_ctl`` (K19) and
``rgmii_rxd[3:0]`` (J20, K20, J18, K18) each pass a DELAYG into an IDDRX1F
in their own I/O cell on that clock. These five inputs must drive their
DELAYG directly, with no other load, because an input that feeds the I/O
logic has no path to the fabric. The receive inputs carry no attribute, as
before. The microcontroller port and the LEDs are on D18, E17, E18, F18, F17,
G18 and G16 in the upper group.

I/O attributes
--------------

==========================  =========================================
Ports                       Attributes
==========================  =========================================
SDRAM outputs and data      ``DRIVE=8 SLEWRATE=FAST``
RGMII transmit              ``DRIVE=8 SLEWRATE=FAST``
MDC, MDIO, PHY reset,       ``DRIVE=4 SLEWRATE=SLOW``
MISO, IRQ, LEDs
Sensor control outputs      ``SLEWRATE=SLOW``
LVDS inputs                 ``DIFFRESISTOR=100``
Other inputs                none
==========================  =========================================

Trellis can set ``DRIVE`` only on 3.3 V pins, and nextpnr warns and ignores it
elsewhere, so the 2.5 V outputs carry no ``DRIVE``. The on-chip 100 ohm
termination of the LVDS inputs assumes that the board has no termination
resistors of its own on the sensor pairs.

Checking the table
------------------

``scripts/check_pins.py`` reads the table, the top-level ports of
``rtl/top/top.sv`` (or a list given with ``--ports``) and the Trellis
database, prints one line per check and closes with ``N passed, N failed``.
It exits non-zero on any failure, and also when a file, the database or a
port declaration cannot be read. In the release run of release 1.1 (commit
dbc8624, ``runs/12-eight-states.md``) the check passed, and nextpnr placed
the 151 ports of the image on these balls (151 TRELLIS_IO on every seed).

.. code-block:: sh

   python3 scripts/check_pins.py --summary

======================================  ==================================================
Check                                   Rule
======================================  ==================================================
Statements                              every statement is a LOCATE, IOBUF or FREQUENCY
LOCATE                                  exactly one per port
IOBUF                                   exactly one per port, IO_TYPE is LVDS, LVCMOS25
                                        or LVCMOS33
Names                                   no constraint names a missing port
Balls                                   every site is a CABGA381 ball
Use                                     every ball carries one port, the B ball of an
                                        LVDS pair counting as used
LVDS                                    input, on an A site with a B ball in the package
VCCIO                                   one voltage per bank (LVDS and LVCMOS25 2.5 V,
                                        LVCMOS33 3.3 V)
Bank 8                                  unused
Attributes                              DRIVE only on LVCMOS33, legal values, no output
                                        attribute on an input
Plan                                    each interface on its banks and IO_TYPE above
Clock pins                              ``sensor_clk`` on ``PCLKT7_*``, ``clk50`` on
                                        ``URC_GPLL0T_IN``
SDRAM bytes                             each byte in one bank with its mask
Sensor clock                            no port on the nine bank 6 balls nearest it
======================================  ==================================================

``tests/test_pins.py`` runs the checker on the table against the ports of the
interface chapter, then on 14 broken copies (a pin moved to another bank, two
ports on one ball, an LVDS port on its B ball, a port on an LVDS complement,
a missing LOCATE, a missing IO_TYPE, a VCCIO conflict, a bank 8 pin, a ball
outside the package, an SDRAM pin beside the sensor clock, a byte split from
its mask, the oscillator off its PLL pin, DRIVE on a 2.5 V pin and a
misspelt statement). Each copy must fail on the check that it targets. When
``rtl/top/top.sv`` exists, the test also compares its ports with the
interface chapter. Last, it synthesizes a stub with every port, places it
with nextpnr-ecp5 and the table, and requires no warning and every port
placed.

.. code-block:: sh

   python3 tests/test_pins.py
