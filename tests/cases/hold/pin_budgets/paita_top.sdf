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
        (INTERCONNECT lane_clk_p\$tr_io/O \$gbuf\$lane/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT \$gbuf\$lane/CLKO lane_p\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$lane/CLKO lane_p\[1\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$lane/CLKO word/CLK (0:0:0) (0:0:0))
        (INTERCONNECT lane_p\[0\]\$tr_io/O lane_p\[0\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT lane_p\[0\]\$tr_io\$IOL/INDD lane_p\[0\]\$tr_io\$IOL/DI (100:100:100) (100:100:100))
        (INTERCONNECT lane_p\[1\]\$tr_io/O lane_p\[1\]\$tr_io\$IOL/PADDI (300:300:300) (300:300:300))
        (INTERCONNECT lane_p\[1\]\$tr_io\$IOL/INDD lane_p\[1\]\$tr_io\$IOL/DI (100:100:100) (100:100:100))
        (INTERCONNECT lane_p\[0\]\$tr_io\$IOL/RXDATA0 word/M (900:1000:1100) (900:1000:1100))
        (INTERCONNECT lane_p\[1\]\$tr_io\$IOL/RXDATA0 word/DI (900:1000:1100) (900:1000:1100))
        (INTERCONNECT qspi_sck\$tr_io/O \$gbuf\$sck/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT \$gbuf\$sck/CLKO shift/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sck/CLKO out/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sck/CLKO drive/CLK (0:0:0) (0:0:0))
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
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE lane_clk_p\$tr_io)
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$lane)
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
    (INSTANCE \$gbuf\$sck)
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
)
