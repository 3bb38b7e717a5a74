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
        (INTERCONNECT qspi_sck\$tr_io/O \$gbuf\$sck/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT \$gbuf\$sck/CLKO host_io\[0\]\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sck/CLKO shift/CLK (0:0:0) (0:0:0))
        (INTERCONNECT host_io\[0\]/O host_io\[0\]\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT host_io\[0\]\$IOL/INFF shift/DI (550:600:650) (550:600:650))
        (INTERCONNECT qspi_cs_n\$tr_io/O clear/A (500:525:550) (500:525:550))
        (INTERCONNECT clear/F host_io\[0\]\$IOL/LSR (300:325:350) (300:325:350))
        (INTERCONNECT clear/F shift/LSR (300:325:350) (300:325:350))
        (INTERCONNECT shift/Q host_io\[0\]\$IOL/TXDATA0 (650:700:750) (650:700:750))
        (INTERCONNECT shift/Q enable/A (100:125:150) (100:125:150))
        (INTERCONNECT enable/F host_io\[0\]\$IOL/TSDATA0 (150:200:250) (150:200:250))
        (INTERCONNECT host_io\[0\]\$IOL/IOLDO host_io\[0\]/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT host_io\[0\]\$IOL/IOLTO host_io\[0\]/IOLTO (50:50:50) (50:50:50))
      )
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
    (CELLTYPE "IOLOGIC")
    (INSTANCE host_io\[0\]\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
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
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (200:200:200))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (200:200:200))
      (SETUPHOLD (posedge LSR) (posedge CLK) (200:200:200) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (200:200:200) (0:0:0))
    )
  )
)
