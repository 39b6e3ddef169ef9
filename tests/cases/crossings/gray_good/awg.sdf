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
        (INTERCONNECT u_fifo.wr_gray_TRELLIS_FF_Q_DI_LUT4_Z/F u_fifo.wr_gray_TRELLIS_FF_Q/DI (300:300:300) (300:300:300))
        (INTERCONNECT u_fifo.wr_gray_TRELLIS_FF_Q_1_DI_LUT4_Z/F u_fifo.wr_gray_TRELLIS_FF_Q_1/DI (300:300:300) (300:300:300))
        (INTERCONNECT u_fifo.wr_gray_TRELLIS_FF_Q/Q u_fifo.wr_gray_TRELLIS_FF_Q_DI_LUT4_Z/A (300:300:300) (300:300:300))
        (INTERCONNECT u_fifo.wr_gray_TRELLIS_FF_Q_1/Q u_fifo.wr_gray_TRELLIS_FF_Q_DI_LUT4_Z/B (300:300:300) (300:300:300))
        (INTERCONNECT u_fifo.wr_gray_TRELLIS_FF_Q/Q u_fifo.wr_gray_TRELLIS_FF_Q_1_DI_LUT4_Z/A (300:300:300) (300:300:300))
        (INTERCONNECT u_fifo.wr_gray_TRELLIS_FF_Q_1/Q u_fifo.wr_gray_TRELLIS_FF_Q_1_DI_LUT4_Z/B (300:300:300) (300:300:300))
        (INTERCONNECT u_fifo.wr_gray_TRELLIS_FF_Q/Q u_fifo.u_wr_to_rd.chain\[0\]_TRELLIS_FF_Q/M (300:300:300) (300:300:300))
        (INTERCONNECT u_fifo.wr_gray_TRELLIS_FF_Q_1/Q u_fifo.u_wr_to_rd.chain\[0\]_TRELLIS_FF_Q_1/M (300:300:300) (300:300:300))
        (INTERCONNECT u_fifo.stored_empty_TRELLIS_FF_Q_DI_LUT4_Z/F u_fifo.stored_empty_TRELLIS_FF_Q/DI (300:300:300) (300:300:300))
        (INTERCONNECT u_fifo.u_wr_to_rd.chain\[0\]_TRELLIS_FF_Q/Q u_fifo.u_wr_to_rd.chain\[1\]_TRELLIS_FF_Q/M (300:300:300) (300:300:300))
        (INTERCONNECT u_fifo.u_wr_to_rd.chain\[0\]_TRELLIS_FF_Q_1/Q u_fifo.u_wr_to_rd.chain\[1\]_TRELLIS_FF_Q_1/M (300:300:300) (300:300:300))
        (INTERCONNECT u_fifo.u_wr_to_rd.chain\[1\]_TRELLIS_FF_Q/Q u_fifo.stored_empty_TRELLIS_FF_Q_DI_LUT4_Z/A (300:300:300) (300:300:300))
        (INTERCONNECT u_fifo.u_wr_to_rd.chain\[1\]_TRELLIS_FF_Q_1/Q u_fifo.stored_empty_TRELLIS_FF_Q_DI_LUT4_Z/B (300:300:300) (300:300:300))
        (INTERCONNECT u_fifo.stored_empty_TRELLIS_FF_Q/Q u_fifo.stored_empty_TRELLIS_FF_Q_DI_LUT4_Z/C (300:300:300) (300:300:300))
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
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_fifo.wr_gray_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (215:241:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_fifo.wr_gray_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (215:241:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_fifo.wr_gray_TRELLIS_FF_Q_DI_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
        (IOPATH B F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_fifo.wr_gray_TRELLIS_FF_Q_1_DI_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
        (IOPATH B F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_fifo.u_wr_to_rd.chain\[0\]_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_fifo.u_wr_to_rd.chain\[0\]_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_fifo.stored_empty_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (215:241:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_fifo.u_wr_to_rd.chain\[1\]_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_fifo.u_wr_to_rd.chain\[1\]_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_fifo.stored_empty_TRELLIS_FF_Q_DI_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
        (IOPATH B F (176:192:208) (176:192:208))
        (IOPATH C F (176:192:208) (176:192:208))
      )
    )
    )
)
