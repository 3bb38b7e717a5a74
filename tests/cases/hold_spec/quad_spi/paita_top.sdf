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
        (INTERCONNECT qspi_sck\$tr_io/O \$gbuf\$qspi_sck/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT \$gbuf\$qspi_sck/CLKO sample/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$qspi_sck/CLKO send/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$qspi_sck/CLKO drive/CLK (0:0:0) (0:0:0))
        (INTERCONNECT qspi_io\$tr_io/O sample/DI (2000:2000:2000) (2000:2000:2000))
        (INTERCONNECT qspi_cs_n\$tr_io/O clear/A (1500:1500:1500) (1500:1500:1500))
        (INTERCONNECT clear/F sample/LSR (300:300:300) (300:300:300))
        (INTERCONNECT clear/F send/LSR (300:300:300) (300:300:300))
        (INTERCONNECT sample/Q send/DI (400:400:400) (400:400:400))
        (INTERCONNECT sample/Q drive/DI (400:400:400) (400:400:400))
        (INTERCONNECT send/Q qspi_io\$tr_io/I (600:600:600) (600:600:600))
        (INTERCONNECT drive/Q qspi_io\$tr_io/T (300:300:300) (300:300:300))
      )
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
    (INSTANCE qspi_io\$tr_io)
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE clear)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (150:150:150) (150:150:150))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE sample)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:300:300) (300:300:300))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (100:100:100) (50:50:50))
      (SETUPHOLD (negedge DI) (posedge CLK) (100:100:100) (50:50:50))
      (SETUPHOLD (posedge LSR) (posedge CLK) (200:200:200) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (200:200:200) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE send)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:300:300) (300:300:300))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (negedge CLK) (100:100:100) (50:50:50))
      (SETUPHOLD (negedge DI) (negedge CLK) (100:100:100) (50:50:50))
      (SETUPHOLD (posedge LSR) (negedge CLK) (200:200:200) (0:0:0))
      (SETUPHOLD (negedge LSR) (negedge CLK) (200:200:200) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE drive)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:300:300) (300:300:300))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (negedge CLK) (100:100:100) (50:50:50))
      (SETUPHOLD (negedge DI) (negedge CLK) (100:100:100) (50:50:50))
    )
  )
)
