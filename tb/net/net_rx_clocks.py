# Clock targets of the receive path, a third above 125 MHz on both sides
for net, mhz in (("clk_rx", 167.0), ("clk_eth", 167.0)):
    ctx.addClock(net, mhz)
