ctx.addClock("link_clk", 187)
ctx.addClock("core_clk", 160)
