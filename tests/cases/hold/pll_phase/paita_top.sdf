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
        (INTERCONNECT ref\$tr_io/O \$gbuf\$ref/CLKI (2000:2200:2400) (2000:2200:2400))
        (INTERCONNECT \$gbuf\$ref/CLKO pll/CLKI (0:0:0) (0:0:0))
        (INTERCONNECT pll/CLKOP pll/CLKFB (0:0:0) (0:0:0))
        (INTERCONNECT pll/CLKOP \$gbuf\$main/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT pll/CLKOS \$gbuf\$late/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT pll/CLKOS2 \$gbuf\$slow/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT \$gbuf\$main/CLKO launch/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$main/CLKO falling/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$late/CLKO capture/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$slow/CLKO other/CLK (0:0:0) (0:0:0))
        (INTERCONNECT launch/Q capture/M (20:20:20) (20:20:20))
        (INTERCONNECT launch/Q other/M (40:40:40) (40:40:40))
        (INTERCONNECT capture/Q falling/M (30:30:30) (30:30:30))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE ref\$tr_io)
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$ref)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "EHXPLLL")
    (INSTANCE pll)
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$main)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$late)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$slow)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE launch)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (100:100:100) (100:100:100))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE capture)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (100:100:100) (100:100:100))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (200:200:200))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (200:200:200))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE falling)
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (200:200:200))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (200:200:200))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE other)
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (200:200:200))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (200:200:200))
    )
  )
)
