# core_clk and out_clk targets, a third above 130 and 140 MHz
ctx.addClock("core_clk", 173)
ctx.addClock("out_clk", 187)
