FREQUENCY PORT "qspi_sck" 50 MHZ;
