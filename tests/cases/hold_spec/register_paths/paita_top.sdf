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
        (INTERCONNECT clk\$tr_io/O \$gbuf\$clk/CLKI (200:200:200) (200:200:200))
        (INTERCONNECT clk_other\$tr_io/O \$gbuf\$clk_other/CLKI (200:200:200) (200:200:200))
        (INTERCONNECT \$gbuf\$clk/CLKO source/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk/CLKO near/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk/CLKO far/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk/CLKO falling/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_other/CLKO foreign/CLK (0:0:0) (0:0:0))
        (INTERCONNECT source/Q near/DI (340:340:340) (340:340:340))
        (INTERCONNECT source/Q mix/A (100:100:100) (100:100:100))
        (INTERCONNECT near/Q mix/B (900:900:900) (900:900:900))
        (INTERCONNECT mix/F far/DI (200:200:200) (200:200:200))
        (INTERCONNECT source/Q falling/DI (2000:2000:2000) (2000:2000:2000))
        (INTERCONNECT source/Q foreign/DI (2000:2000:2000) (2000:2000:2000))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE clk\$tr_io)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE clk_other\$tr_io)
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_other)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE source)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (100:150:200) (100:150:200))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE near)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (100:150:200) (100:150:200))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (100:100:100) (80:80:80))
      (SETUPHOLD (negedge DI) (posedge CLK) (100:100:100) (80:80:80))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE mix)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (100:100:100) (100:100:100))
        (IOPATH B F (100:100:100) (100:100:100))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE far)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (100:150:200) (100:150:200))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (100:100:100) (80:80:80))
      (SETUPHOLD (negedge DI) (posedge CLK) (100:100:100) (80:80:80))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE falling)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (100:150:200) (100:150:200))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (negedge CLK) (100:100:100) (80:80:80))
      (SETUPHOLD (negedge DI) (negedge CLK) (100:100:100) (80:80:80))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE foreign)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (100:150:200) (100:150:200))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (100:100:100) (80:80:80))
      (SETUPHOLD (negedge DI) (posedge CLK) (100:100:100) (80:80:80))
    )
  )
)
