FREQUENCY PORT "lane_clk_p" 160 MHZ;
