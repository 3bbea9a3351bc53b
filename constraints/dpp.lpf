# Clock constraints of dpp_top. Pins and I/O standards are in pins.lpf,
# written by scripts/pinplan.py; nextpnr reads both, each with its own --lpf.

# reference, PLL inputs only
FREQUENCY PORT "ref_clk" 40 MHZ;

# PLL0
FREQUENCY NET "clk_proc" 80 MHZ;
FREQUENCY NET "clk_sdram" 100 MHZ;
FREQUENCY NET "clk_sdram_shift" 100 MHZ;

# PLL1
FREQUENCY NET "clk_eth_tx" 125 MHZ;

# RGMII receive clock from the PHY
FREQUENCY PORT "eth_rxc" 125 MHZ;

# ADC A, bank 6: bit clock on the edge clock, word clock from CLKDIVF
FREQUENCY PORT "adca_dco" 140 MHZ;
FREQUENCY NET "adca.word_clk" 40 MHZ;

# ADC B, bank 3
FREQUENCY PORT "adcb_dco" 140 MHZ;
FREQUENCY NET "adcb.word_clk" 40 MHZ;
