FREQUENCY PORT "clk_src" 100 MHZ;
FREQUENCY PORT "clk_dst" 50 MHZ;
