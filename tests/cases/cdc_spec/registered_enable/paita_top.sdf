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
        (INTERCONNECT clk_src\$tr_io/O \$gbuf\$clk_src/CLKI (200:200:200) (200:200:200))
        (INTERCONNECT clk_dst\$tr_io/O \$gbuf\$clk_dst/CLKI (200:200:200) (200:200:200))
        (INTERCONNECT \$gbuf\$clk_src/CLKO request/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_src/CLKO bus_word_0/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_dst/CLKO host.request_sync.stage_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_dst/CLKO host.request_sync.stage_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_dst/CLKO enable_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_dst/CLKO enable_2/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_dst/CLKO capture_0/CLK (0:0:0) (0:0:0))
        (INTERCONNECT request/Q host.request_sync.stage_TRELLIS_FF_Q/M (500:500:500) (500:500:500))
        (INTERCONNECT host.request_sync.stage_TRELLIS_FF_Q/Q host.request_sync.stage_TRELLIS_FF_Q_1/M (150:150:150) (150:150:150))
        (INTERCONNECT host.request_sync.stage_TRELLIS_FF_Q_1/Q enable_1/DI (300:300:300) (300:300:300))
        (INTERCONNECT enable_1/Q enable_2/DI (300:300:300) (300:300:300))
        (INTERCONNECT enable_1/Q capture_0/CE (400:400:400) (400:400:400))
        (INTERCONNECT bus_word_0/Q capture_0/DI (800:800:800) (800:800:800))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE clk_src\$tr_io)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE clk_dst\$tr_io)
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_src)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_dst)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE request)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:300:300) (300:300:300))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE bus_word_0)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:300:300) (300:300:300))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE host.request_sync.stage_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:300:300) (300:300:300))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (50:50:50) (100:100:100))
      (SETUPHOLD (negedge M) (posedge CLK) (50:50:50) (100:100:100))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE host.request_sync.stage_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:300:300) (300:300:300))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (50:50:50) (100:100:100))
      (SETUPHOLD (negedge M) (posedge CLK) (50:50:50) (100:100:100))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE enable_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:300:300) (300:300:300))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (150:150:150) (0:0:0))
      (SETUPHOLD (negedge DI) (posedge CLK) (150:150:150) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE enable_2)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:300:300) (300:300:300))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (150:150:150) (0:0:0))
      (SETUPHOLD (negedge DI) (posedge CLK) (150:150:150) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE capture_0)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:300:300) (300:300:300))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (150:150:150) (0:0:0))
      (SETUPHOLD (negedge DI) (posedge CLK) (150:150:150) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (150:150:150) (0:0:0))
      (SETUPHOLD (negedge CE) (posedge CLK) (150:150:150) (0:0:0))
    )
  )
)
