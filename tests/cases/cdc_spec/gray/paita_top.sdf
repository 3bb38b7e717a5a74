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
        (INTERCONNECT \$gbuf\$clk_src/CLKO fifo.write_pointer_0/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_src/CLKO fifo.write_pointer_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_dst/CLKO fifo.write_pointer_sync.stage_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_dst/CLKO fifo.write_pointer_sync.stage_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_dst/CLKO fifo.write_pointer_sync.stage_TRELLIS_FF_Q_2/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_dst/CLKO fifo.write_pointer_sync.stage_TRELLIS_FF_Q_3/CLK (0:0:0) (0:0:0))
        (INTERCONNECT fifo.write_pointer_0/Q fifo.write_pointer_sync.stage_TRELLIS_FF_Q/M (1000:1000:1000) (1000:1000:1000))
        (INTERCONNECT fifo.write_pointer_1/Q fifo.write_pointer_sync.stage_TRELLIS_FF_Q_1/M (2000:2000:2000) (2000:2000:2000))
        (INTERCONNECT fifo.write_pointer_sync.stage_TRELLIS_FF_Q/Q fifo.write_pointer_sync.stage_TRELLIS_FF_Q_2/M (150:150:150) (150:150:150))
        (INTERCONNECT fifo.write_pointer_sync.stage_TRELLIS_FF_Q_1/Q fifo.write_pointer_sync.stage_TRELLIS_FF_Q_3/M (150:150:150) (150:150:150))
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
    (INSTANCE fifo.write_pointer_0)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:300:300) (300:300:300))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE fifo.write_pointer_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:300:300) (300:300:300))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE fifo.write_pointer_sync.stage_TRELLIS_FF_Q)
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
    (INSTANCE fifo.write_pointer_sync.stage_TRELLIS_FF_Q_1)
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
    (INSTANCE fifo.write_pointer_sync.stage_TRELLIS_FF_Q_2)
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
    (INSTANCE fifo.write_pointer_sync.stage_TRELLIS_FF_Q_3)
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
)
