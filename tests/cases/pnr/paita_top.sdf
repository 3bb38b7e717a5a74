(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT lane_clk_p\$tr_io/O \$gbuf\$lane_clk_p/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT \$gbuf\$lane_clk_p/CLKO lane_p\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$lane_clk_p/CLKO lane_p\[1\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$lane_clk_p/CLKO word/CLK (0:0:0) (0:0:0))
        (INTERCONNECT lane_p\[0\]\$tr_io/O lane_p\[0\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT lane_p\[0\]\$tr_io\$IOL/INDD lane_p\[0\]\$tr_io\$IOL/DI (100:100:100) (100:100:100))
        (INTERCONNECT lane_p\[1\]\$tr_io/O lane_p\[1\]\$tr_io\$IOL/PADDI (300:300:300) (300:300:300))
        (INTERCONNECT lane_p\[1\]\$tr_io\$IOL/INDD lane_p\[1\]\$tr_io\$IOL/DI (100:100:100) (100:100:100))
        (INTERCONNECT lane_p\[0\]\$tr_io\$IOL/RXDATA0 word/M (900:1000:1100) (900:1000:1100))
        (INTERCONNECT lane_p\[1\]\$tr_io\$IOL/RXDATA0 word/DI (900:1000:1100) (900:1000:1100))
        (INTERCONNECT qspi_sck\$tr_io/O \$gbuf\$qspi_sck/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT \$gbuf\$qspi_sck/CLKO shift/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$qspi_sck/CLKO out/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$qspi_sck/CLKO drive/CLK (0:0:0) (0:0:0))
        (INTERCONNECT host_io\[0\]/O shift/M (4000:4250:4500) (4000:4250:4500))
        (INTERCONNECT qspi_cs_n\$tr_io/O clear/A (5000:5250:5500) (5000:5250:5500))
        (INTERCONNECT clear/F shift/LSR (300:300:300) (300:300:300))
        (INTERCONNECT clear/F out/LSR (300:300:300) (300:300:300))
        (INTERCONNECT shift/Q out/DI (400:450:500) (400:450:500))
        (INTERCONNECT shift/Q drive/DI (400:450:500) (400:450:500))
        (INTERCONNECT out/Q host_io\[0\]/I (200:225:250) (200:225:250))
        (INTERCONNECT drive/Q enable/A (100:125:150) (100:125:150))
        (INTERCONNECT qspi_cs_n\$tr_io/O enable/B (5000:5250:5500) (5000:5250:5500))
        (INTERCONNECT enable/F host_io\[0\]/T (100:125:150) (100:125:150))
        (INTERCONNECT sram_clk\$tr_io/O \$gbuf\$sram_clk/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT sram_capture\$tr_io/O \$gbuf\$sram_capture/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT \$gbuf\$sram_clk/CLKO sram_a_address_reg/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sram_clk/CLKO sram_a_address\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sram_capture/CLKO sram_a_data\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT sram_a_address_reg/Q sram_a_address\$tr_io\$IOL/TXDATA0 (400:450:500) (400:450:500))
        (INTERCONNECT sram_a_address\$tr_io\$IOL/IOLDO sram_a_address\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT sram_a_data\$tr_io/O sram_a_data\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT \$gbuf\$sram_clk/CLKO sram_b_address_reg/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sram_clk/CLKO sram_b_address\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sram_capture/CLKO sram_b_data\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT sram_b_address_reg/Q sram_b_address\$tr_io\$IOL/TXDATA0 (400:450:500) (400:450:500))
        (INTERCONNECT sram_b_address\$tr_io\$IOL/IOLDO sram_b_address\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT sram_b_data\$tr_io/O sram_b_data\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT clk_a\$tr_io/O \$gbuf\$clk_a/CLKI (200:200:200) (200:200:200))
        (INTERCONNECT clk_b\$tr_io/O \$gbuf\$clk_b/CLKI (200:200:200) (200:200:200))
        (INTERCONNECT \$gbuf\$clk_a/CLKO toggle/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO record/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO source_reset/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_b/CLKO sync.stage_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_b/CLKO sync.stage_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_b/CLKO held/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_b/CLKO release.chain_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT toggle/Q sync.stage_TRELLIS_FF_Q/M (400:450:500) (400:450:500))
        (INTERCONNECT sync.stage_TRELLIS_FF_Q/Q sync.stage_TRELLIS_FF_Q_1/M (400:450:500) (400:450:500))
        (INTERCONNECT sync.stage_TRELLIS_FF_Q_1/Q held/CE (300:350:400) (300:350:400))
        (INTERCONNECT record/Q held/DI (700:750:800) (700:750:800))
        (INTERCONNECT source_reset/Q merge/A (200:250:300) (200:250:300))
        (INTERCONNECT merge/F release.chain_TRELLIS_FF_Q/LSR (300:350:400) (300:350:400))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE lane_clk_p\$tr_io)
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$lane_clk_p)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE lane_p\[0\]\$tr_io)
  )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE lane_p\[0\]\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
        (IOPATH CLK INDD (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge DI) (posedge CLK) (100:100:100) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE lane_p\[1\]\$tr_io)
  )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE lane_p\[1\]\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
        (IOPATH CLK INDD (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge DI) (posedge CLK) (100:100:100) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE word)
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (200:200:200))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (200:200:200))
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (200:200:200))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (200:200:200))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE qspi_sck\$tr_io)
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$qspi_sck)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE qspi_cs_n\$tr_io)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE host_io\[0\])
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE clear)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (150:175:200) (150:175:200))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE enable)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (150:175:200) (150:175:200))
        (IOPATH B F (150:175:200) (150:175:200))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shift)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:325:350) (300:325:350))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (100:100:100) (200:200:200))
      (SETUPHOLD (negedge M) (posedge CLK) (100:100:100) (200:200:200))
      (SETUPHOLD (posedge LSR) (posedge CLK) (200:200:200) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (200:200:200) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE out)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:325:350) (300:325:350))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (negedge CLK) (100:100:100) (200:200:200))
      (SETUPHOLD (negedge DI) (negedge CLK) (100:100:100) (200:200:200))
      (SETUPHOLD (posedge LSR) (negedge CLK) (200:200:200) (0:0:0))
      (SETUPHOLD (negedge LSR) (negedge CLK) (200:200:200) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE drive)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:325:350) (300:325:350))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (negedge CLK) (100:100:100) (200:200:200))
      (SETUPHOLD (negedge DI) (negedge CLK) (100:100:100) (200:200:200))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sram_clk\$tr_io)
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$sram_clk)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sram_capture\$tr_io)
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$sram_capture)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE sram_a_address_reg)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:325:350) (300:325:350))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sram_a_address\$tr_io)
  )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE sram_a_address\$tr_io\$IOL)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sram_a_data\$tr_io)
  )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE sram_a_data\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE sram_b_address_reg)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:325:350) (300:325:350))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sram_b_address\$tr_io)
  )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE sram_b_address\$tr_io\$IOL)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sram_b_data\$tr_io)
  )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE sram_b_data\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE clk_a\$tr_io)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE clk_b\$tr_io)
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_a)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_b)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE toggle)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (250:275:300) (250:275:300))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE record)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (250:275:300) (250:275:300))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE source_reset)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (250:275:300) (250:275:300))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE merge)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (100:120:150) (100:120:150))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE sync.stage_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (250:275:300) (250:275:300))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (150:175:200))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (150:175:200))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE sync.stage_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (250:275:300) (250:275:300))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (150:175:200))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (150:175:200))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE held)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (250:275:300) (250:275:300))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (100:125:150) (0:0:0))
      (SETUPHOLD (negedge DI) (posedge CLK) (100:125:150) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (100:125:150) (0:0:0))
      (SETUPHOLD (negedge CE) (posedge CLK) (100:125:150) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE release.chain_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (250:275:300) (250:275:300))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (200:250:300) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (200:250:300) (0:0:0))
    )
  )
)
