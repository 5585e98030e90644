import os

# 4/3 of both clocks unless a run asks for other figures
ctx.addClock("sdram_clk", float(os.environ.get("SDRAM_OOC_MHZ", "213.33")))
ctx.addClock("core_clk", float(os.environ.get("CORE_OOC_MHZ", "160")))
