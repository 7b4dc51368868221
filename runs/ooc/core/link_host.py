# core_clk and link_clk targets, a third above 130 and 125 MHz
ctx.addClock("core_clk", 173)
ctx.addClock("link_clk", 167)
