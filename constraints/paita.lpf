# clocks
FREQUENCY PORT "ref_clk" 25 MHZ;
FREQUENCY PORT "lane_clk_p" 160 MHZ;
FREQUENCY PORT "qspi_sck" 50 MHZ;

# reference clock and board reset, bank 7
LOCATE COMP "ref_clk" SITE "A4";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS25;
LOCATE COMP "board_reset_n" SITE "C4";
IOBUF PORT "board_reset_n" IO_TYPE=LVCMOS25 PULLMODE=UP;

# lanes, bank 6
# the lvds buffer of a positive port also takes its complement pad, and
# synthesis removes the _n ports from the netlist. nextpnr skips the _n
# lines, which are kept so that the pin check sees every ball.
LOCATE COMP "lane_clk_p" SITE "H2";
IOBUF PORT "lane_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_clk_n" SITE "G1";
IOBUF PORT "lane_clk_n" IO_TYPE=LVDS;
LOCATE COMP "lane_p[0]" SITE "G2";
IOBUF PORT "lane_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_n[0]" SITE "F1";
IOBUF PORT "lane_n[0]" IO_TYPE=LVDS;
LOCATE COMP "lane_p[1]" SITE "J4";
IOBUF PORT "lane_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_n[1]" SITE "J5";
IOBUF PORT "lane_n[1]" IO_TYPE=LVDS;
LOCATE COMP "lane_p[2]" SITE "J3";
IOBUF PORT "lane_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_n[2]" SITE "K3";
IOBUF PORT "lane_n[2]" IO_TYPE=LVDS;
LOCATE COMP "lane_p[3]" SITE "K2";
IOBUF PORT "lane_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_n[3]" SITE "J1";
IOBUF PORT "lane_n[3]" IO_TYPE=LVDS;
LOCATE COMP "lane_p[4]" SITE "H1";
IOBUF PORT "lane_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_n[4]" SITE "K1";
IOBUF PORT "lane_n[4]" IO_TYPE=LVDS;
LOCATE COMP "lane_p[5]" SITE "L4";
IOBUF PORT "lane_p[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_n[5]" SITE "L5";
IOBUF PORT "lane_n[5]" IO_TYPE=LVDS;

# quad-spi host port, bank 7
LOCATE COMP "qspi_sck" SITE "G3";
IOBUF PORT "qspi_sck" IO_TYPE=LVCMOS25;
LOCATE COMP "qspi_cs_n" SITE "F2";
IOBUF PORT "qspi_cs_n" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "qspi_io[0]" SITE "H4";
IOBUF PORT "qspi_io[0]" IO_TYPE=LVCMOS25 PULLMODE=UP SLEWRATE=FAST;
LOCATE COMP "qspi_io[1]" SITE "G5";
IOBUF PORT "qspi_io[1]" IO_TYPE=LVCMOS25 PULLMODE=UP SLEWRATE=FAST;
LOCATE COMP "qspi_io[2]" SITE "H5";
IOBUF PORT "qspi_io[2]" IO_TYPE=LVCMOS25 PULLMODE=UP SLEWRATE=FAST;
LOCATE COMP "qspi_io[3]" SITE "H3";
IOBUF PORT "qspi_io[3]" IO_TYPE=LVCMOS25 PULLMODE=UP SLEWRATE=FAST;
LOCATE COMP "irq_n" SITE "D2";
IOBUF PORT "irq_n" IO_TYPE=LVCMOS25;

# sram a, banks 0 and 1
LOCATE COMP "sram_a_clk" SITE "B11";
IOBUF PORT "sram_a_clk" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_cke_n" SITE "D11";
IOBUF PORT "sram_a_cke_n" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_ce_n" SITE "E11";
IOBUF PORT "sram_a_ce_n" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_we_n" SITE "B12";
IOBUF PORT "sram_a_we_n" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_adv_ld_n" SITE "C12";
IOBUF PORT "sram_a_adv_ld_n" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_oe_n" SITE "D12";
IOBUF PORT "sram_a_oe_n" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_zz" SITE "E12";
IOBUF PORT "sram_a_zz" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_bw_n[0]" SITE "A8";
IOBUF PORT "sram_a_bw_n[0]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_bw_n[1]" SITE "A10";
IOBUF PORT "sram_a_bw_n[1]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[0]" SITE "A12";
IOBUF PORT "sram_a_addr[0]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[1]" SITE "A13";
IOBUF PORT "sram_a_addr[1]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[2]" SITE "B13";
IOBUF PORT "sram_a_addr[2]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[3]" SITE "C13";
IOBUF PORT "sram_a_addr[3]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[4]" SITE "D13";
IOBUF PORT "sram_a_addr[4]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[5]" SITE "E13";
IOBUF PORT "sram_a_addr[5]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[6]" SITE "A14";
IOBUF PORT "sram_a_addr[6]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[7]" SITE "C14";
IOBUF PORT "sram_a_addr[7]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[8]" SITE "D14";
IOBUF PORT "sram_a_addr[8]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[9]" SITE "E14";
IOBUF PORT "sram_a_addr[9]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[10]" SITE "A15";
IOBUF PORT "sram_a_addr[10]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[11]" SITE "B15";
IOBUF PORT "sram_a_addr[11]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[12]" SITE "C15";
IOBUF PORT "sram_a_addr[12]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[13]" SITE "D15";
IOBUF PORT "sram_a_addr[13]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[14]" SITE "E15";
IOBUF PORT "sram_a_addr[14]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[15]" SITE "A16";
IOBUF PORT "sram_a_addr[15]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[16]" SITE "B16";
IOBUF PORT "sram_a_addr[16]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[17]" SITE "C16";
IOBUF PORT "sram_a_addr[17]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[18]" SITE "D16";
IOBUF PORT "sram_a_addr[18]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[19]" SITE "B17";
IOBUF PORT "sram_a_addr[19]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[20]" SITE "C17";
IOBUF PORT "sram_a_addr[20]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[0]" SITE "E7";
IOBUF PORT "sram_a_dq[0]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[1]" SITE "D7";
IOBUF PORT "sram_a_dq[1]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[2]" SITE "C6";
IOBUF PORT "sram_a_dq[2]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[3]" SITE "C7";
IOBUF PORT "sram_a_dq[3]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[4]" SITE "E8";
IOBUF PORT "sram_a_dq[4]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[5]" SITE "D8";
IOBUF PORT "sram_a_dq[5]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[6]" SITE "C8";
IOBUF PORT "sram_a_dq[6]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[7]" SITE "B8";
IOBUF PORT "sram_a_dq[7]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[8]" SITE "A7";
IOBUF PORT "sram_a_dq[8]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[9]" SITE "D9";
IOBUF PORT "sram_a_dq[9]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[10]" SITE "E9";
IOBUF PORT "sram_a_dq[10]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[11]" SITE "C9";
IOBUF PORT "sram_a_dq[11]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[12]" SITE "D10";
IOBUF PORT "sram_a_dq[12]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[13]" SITE "E10";
IOBUF PORT "sram_a_dq[13]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[14]" SITE "B9";
IOBUF PORT "sram_a_dq[14]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[15]" SITE "C10";
IOBUF PORT "sram_a_dq[15]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[16]" SITE "A9";
IOBUF PORT "sram_a_dq[16]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[17]" SITE "B10";
IOBUF PORT "sram_a_dq[17]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;

# sram b, banks 2 and 3
LOCATE COMP "sram_b_clk" SITE "J19";
IOBUF PORT "sram_b_clk" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_cke_n" SITE "L20";
IOBUF PORT "sram_b_cke_n" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_ce_n" SITE "M20";
IOBUF PORT "sram_b_ce_n" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_we_n" SITE "L19";
IOBUF PORT "sram_b_we_n" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_adv_ld_n" SITE "M19";
IOBUF PORT "sram_b_adv_ld_n" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_oe_n" SITE "L16";
IOBUF PORT "sram_b_oe_n" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_zz" SITE "L17";
IOBUF PORT "sram_b_zz" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_bw_n[0]" SITE "E19";
IOBUF PORT "sram_b_bw_n[0]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_bw_n[1]" SITE "K20";
IOBUF PORT "sram_b_bw_n[1]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[0]" SITE "L18";
IOBUF PORT "sram_b_addr[0]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[1]" SITE "M18";
IOBUF PORT "sram_b_addr[1]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[2]" SITE "N16";
IOBUF PORT "sram_b_addr[2]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[3]" SITE "M17";
IOBUF PORT "sram_b_addr[3]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[4]" SITE "N18";
IOBUF PORT "sram_b_addr[4]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[5]" SITE "P17";
IOBUF PORT "sram_b_addr[5]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[6]" SITE "N17";
IOBUF PORT "sram_b_addr[6]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[7]" SITE "R16";
IOBUF PORT "sram_b_addr[7]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[8]" SITE "R17";
IOBUF PORT "sram_b_addr[8]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[9]" SITE "T16";
IOBUF PORT "sram_b_addr[9]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[10]" SITE "N19";
IOBUF PORT "sram_b_addr[10]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[11]" SITE "N20";
IOBUF PORT "sram_b_addr[11]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[12]" SITE "P19";
IOBUF PORT "sram_b_addr[12]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[13]" SITE "P18";
IOBUF PORT "sram_b_addr[13]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[14]" SITE "P20";
IOBUF PORT "sram_b_addr[14]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[15]" SITE "R20";
IOBUF PORT "sram_b_addr[15]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[16]" SITE "T20";
IOBUF PORT "sram_b_addr[16]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[17]" SITE "U20";
IOBUF PORT "sram_b_addr[17]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[18]" SITE "T19";
IOBUF PORT "sram_b_addr[18]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[19]" SITE "R18";
IOBUF PORT "sram_b_addr[19]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[20]" SITE "U19";
IOBUF PORT "sram_b_addr[20]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[0]" SITE "F17";
IOBUF PORT "sram_b_dq[0]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[1]" SITE "H18";
IOBUF PORT "sram_b_dq[1]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[2]" SITE "H17";
IOBUF PORT "sram_b_dq[2]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[3]" SITE "J17";
IOBUF PORT "sram_b_dq[3]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[4]" SITE "J16";
IOBUF PORT "sram_b_dq[4]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[5]" SITE "K16";
IOBUF PORT "sram_b_dq[5]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[6]" SITE "K17";
IOBUF PORT "sram_b_dq[6]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[7]" SITE "C20";
IOBUF PORT "sram_b_dq[7]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[8]" SITE "D19";
IOBUF PORT "sram_b_dq[8]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[9]" SITE "E20";
IOBUF PORT "sram_b_dq[9]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[10]" SITE "F19";
IOBUF PORT "sram_b_dq[10]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[11]" SITE "F20";
IOBUF PORT "sram_b_dq[11]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[12]" SITE "G20";
IOBUF PORT "sram_b_dq[12]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[13]" SITE "G19";
IOBUF PORT "sram_b_dq[13]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[14]" SITE "H20";
IOBUF PORT "sram_b_dq[14]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[15]" SITE "J18";
IOBUF PORT "sram_b_dq[15]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[16]" SITE "K18";
IOBUF PORT "sram_b_dq[16]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[17]" SITE "J20";
IOBUF PORT "sram_b_dq[17]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
