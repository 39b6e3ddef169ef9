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
        (INTERCONNECT u_src.addr_TRELLIS_FF_Q/Q u_src.addr_TRELLIS_FF_Q_DI_LUT4_Z/A (700:700:700) (700:700:700))
        (INTERCONNECT u_src.addr_TRELLIS_FF_Q_DI_LUT4_Z/F u_src.addr_TRELLIS_FF_Q/DI (700:700:700) (700:700:700))
        (INTERCONNECT u_src.addr_TRELLIS_FF_Q_1/Q u_src.addr_TRELLIS_FF_Q_1_DI_LUT4_Z/A (700:700:700) (700:700:700))
        (INTERCONNECT u_src.addr_TRELLIS_FF_Q_1_DI_LUT4_Z/F u_src.addr_TRELLIS_FF_Q_1/DI (700:700:700) (700:700:700))
        (INTERCONNECT u_src.loaded_TRELLIS_FF_Q/Q u_src.loaded_TRELLIS_FF_Q_DI_LUT4_Z/A (700:700:700) (700:700:700))
        (INTERCONNECT u_src.loaded_TRELLIS_FF_Q_DI_LUT4_Z/F u_src.loaded_TRELLIS_FF_Q/DI (700:700:700) (700:700:700))
        (INTERCONNECT u_resets.zero_LUT4_Z/F u_resets.u_b.catch_q_TRELLIS_FF_Q/M (700:700:700) (700:700:700))
        (INTERCONNECT u_src.loaded_TRELLIS_FF_Q/Q u_resets.u_b.catch_q_TRELLIS_FF_Q/LSR (700:700:700) (700:700:700))
        (INTERCONNECT u_resets.u_b.catch_q_TRELLIS_FF_Q/Q u_resets.u_b.line_TRELLIS_FF_Q/M (700:700:700) (700:700:700))
        (INTERCONNECT u_resets.u_b.line_TRELLIS_FF_Q/Q rst_b_TRELLIS_FF_Q/M (700:700:700) (700:700:700))
        (INTERCONNECT u_src.addr_TRELLIS_FF_Q/Q u_dst.addr_b_TRELLIS_FF_Q/M (700:700:700) (700:700:700))
        (INTERCONNECT rst_b_TRELLIS_FF_Q/Q u_dst.addr_b_TRELLIS_FF_Q/CE (700:700:700) (700:700:700))
        (INTERCONNECT u_src.addr_TRELLIS_FF_Q_1/Q u_dst.addr_b_TRELLIS_FF_Q_1/M (700:700:700) (700:700:700))
        (INTERCONNECT rst_b_TRELLIS_FF_Q/Q u_dst.addr_b_TRELLIS_FF_Q_1/CE (700:700:700) (700:700:700))
        (INTERCONNECT u_src.addr_TRELLIS_FF_Q/Q u_dst.copy_b_TRELLIS_FF_Q/M (700:700:700) (700:700:700))
        (INTERCONNECT rst_b_TRELLIS_FF_Q/Q u_dst.copy_b_TRELLIS_FF_Q/CE (700:700:700) (700:700:700))
        (INTERCONNECT u_src.addr_TRELLIS_FF_Q_1/Q u_dst.copy_b_TRELLIS_FF_Q_1/M (700:700:700) (700:700:700))
        (INTERCONNECT rst_b_TRELLIS_FF_Q/Q u_dst.copy_b_TRELLIS_FF_Q_1/CE (700:700:700) (700:700:700))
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
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_src.addr_TRELLIS_FF_Q_DI_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (150:170:190) (150:170:190))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_src.addr_TRELLIS_FF_Q)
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
    (INSTANCE u_src.addr_TRELLIS_FF_Q_1_DI_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (150:170:190) (150:170:190))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_src.addr_TRELLIS_FF_Q_1)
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
    (INSTANCE u_src.loaded_TRELLIS_FF_Q_DI_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (150:170:190) (150:170:190))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_src.loaded_TRELLIS_FF_Q)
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
    (INSTANCE u_resets.zero_LUT4_Z)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_resets.u_b.catch_q_TRELLIS_FF_Q)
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
    (INSTANCE u_resets.u_b.line_TRELLIS_FF_Q)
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
    (INSTANCE rst_b_TRELLIS_FF_Q)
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
    (INSTANCE u_dst.addr_b_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (215:241:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_dst.addr_b_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (215:241:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_dst.copy_b_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (215:241:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_dst.copy_b_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (215:241:268))
    )
    )
)
