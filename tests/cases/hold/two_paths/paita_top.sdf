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
        (INTERCONNECT clk\$tr_io/O \$gbuf\$clk/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT \$gbuf\$clk/CLKO source/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk/CLKO fast/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk/CLKO slow/CLK (0:0:0) (0:0:0))
        (INTERCONNECT source/Q fast/DI (20:25:30) (20:25:30))
        (INTERCONNECT source/Q gate/A (100:110:120) (100:110:120))
        (INTERCONNECT gate/F slow/DI (450:460:470) (450:460:470))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE clk\$tr_io)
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
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE source)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (100:110:120) (100:110:120))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE gate)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (80:90:100) (70:90:110))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE fast)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (100:110:120) (100:110:120))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (150:175:200))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (150:175:200))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE slow)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (100:110:120) (100:110:120))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (150:175:200))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (150:175:200))
    )
  )
)
