# Clock constraints by domain

# ctrl: board oscillator
FREQUENCY PORT "clk50" 50 MHZ;

# sensor: forwarded clock, divided by two in CLKDIVF
FREQUENCY PORT "sensor_clk" 300 MHZ;

# rx: receive clock from the PHY, gigabit only
FREQUENCY PORT "rgmii_rxc" 125 MHZ;
