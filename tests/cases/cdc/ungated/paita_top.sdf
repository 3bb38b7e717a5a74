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
        (INTERCONNECT sync.stage_TRELLIS_FF_Q/Q sync.stage_TRELLIS_FF_Q_1/M (100:120:150) (100:120:150))
        (INTERCONNECT release.chain_TRELLIS_FF_Q/Q held/CE (300:350:400) (300:350:400))
        (INTERCONNECT record/Q held/DI (700:750:800) (700:750:800))
        (INTERCONNECT source_reset/Q merge/A (200:250:300) (200:250:300))
        (INTERCONNECT merge/F release.chain_TRELLIS_FF_Q/LSR (300:350:400) (300:350:400))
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
