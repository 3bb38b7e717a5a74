FREQUENCY PORT "clk" 100 MHZ;
FREQUENCY PORT "clk_other" 100 MHZ;
