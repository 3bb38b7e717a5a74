FREQUENCY PORT "ref" 25 MHZ;
