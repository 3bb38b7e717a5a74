FREQUENCY PORT "lane_clk_p" 160 MHZ;
FREQUENCY PORT "qspi_sck" 50 MHZ;
