ctx.addClock("clk_tx", 167)
ctx.addClock("eth_rxc", 167)
ctx.addClock("clk", 107)
