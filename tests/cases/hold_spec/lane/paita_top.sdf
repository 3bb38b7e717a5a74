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
        (INTERCONNECT lane_clk_p\$tr_io/O \$gbuf\$lane_clk/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT \$gbuf\$lane_clk/CLKO lane_p\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$lane_clk/CLKO pair_0/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$lane_clk/CLKO pair_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT lane_p\$tr_io/O lane_p\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT lane_p\$tr_io\$IOL/INDD lane_p\$tr_io\$IOL/DI (100:100:100) (100:100:100))
        (INTERCONNECT lane_p\$tr_io\$IOL/RXDATA0 pair_0/DI (1200:1200:1200) (1200:1200:1200))
        (INTERCONNECT lane_p\$tr_io\$IOL/RXDATA1 pair_1/DI (1200:1200:1200) (1200:1200:1200))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE lane_clk_p\$tr_io)
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$lane_clk)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE lane_p\$tr_io)
  )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE lane_p\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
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
    (INSTANCE pair_0)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:300:300) (300:300:300))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (100:100:100) (50:50:50))
      (SETUPHOLD (negedge DI) (posedge CLK) (100:100:100) (50:50:50))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE pair_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:300:300) (300:300:300))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (100:100:100) (50:50:50))
      (SETUPHOLD (negedge DI) (posedge CLK) (100:100:100) (50:50:50))
    )
  )
)
