# Clock targets of the eth domain wrapper

# eth at a third above 125 MHz, the far sides of the crossings at their own rates
for net, mhz in (("clk_eth", 167.0), ("clk_det", 87.5),
                 ("clk_sdram", 133.33), ("sclk", 150.0), ("clk_ctrl", 50.0)):
    ctx.addClock(net, mhz)
