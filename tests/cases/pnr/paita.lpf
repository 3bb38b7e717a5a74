FREQUENCY PORT "clk_a" 100 MHZ;
FREQUENCY PORT "clk_b" 50 MHZ;
FREQUENCY PORT "lane_clk_p" 160 MHZ;
FREQUENCY PORT "qspi_sck" 50 MHZ;
FREQUENCY PORT "sram_clk" 125 MHZ;
FREQUENCY PORT "sram_capture" 125 MHZ;
