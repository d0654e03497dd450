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
        (INTERCONNECT u_timing.slot_marker_tg_TRELLIS_FF_Q/Q u_core.u_store.marker_sync_TRELLIS_FF_Q/M (473:536:600) (473:536:600))
        (INTERCONNECT u_timing.out_frame_TRELLIS_FF_Q/Q u_algo.frame_sample_TRELLIS_FF_Q/M (950:1050:1150) (950:1050:1150))
        (INTERCONNECT u_timing.out_frame_TRELLIS_FF_Q/Q u_algo.marker_TRELLIS_FF_Q_DI_LUT4_Z/A (900:1000:1100) (900:1000:1100))
        (INTERCONNECT u_algo.frame_sample_TRELLIS_FF_Q/Q u_algo.marker_TRELLIS_FF_Q_DI_LUT4_Z/B (137:169:201) (137:169:201))
        (INTERCONNECT u_algo.marker_TRELLIS_FF_Q_DI_LUT4_Z/F u_algo.marker_TRELLIS_FF_Q/DI (104:113:122) (104:113:122))
        (INTERCONNECT u_core.result_tg_TRELLIS_FF_Q/Q u_algo.tg_sync_TRELLIS_FF_Q/M (2100:2400:2700) (2100:2400:2700))
        (INTERCONNECT g_link\[0\].u_link.fifo.read_pointer_TRELLIS_FF_Q/Q g_link\[0\].u_link.fifo.memory.0.0\$DPRAM_COMB0/A (300:350:400) (300:350:400))
        (INTERCONNECT g_link\[0\].u_link.fifo.memory.0.0\$DPRAM_COMB0/F g_link\[0\].u_link.fifo.read_data_TRELLIS_FF_Q_DI_LUT4_Z/A (1500:1700:1900) (1500:1700:1900))
        (INTERCONNECT g_link\[0\].u_link.replace_TRELLIS_FF_Q/Q g_link\[0\].u_link.fifo.read_data_TRELLIS_FF_Q_DI_LUT4_Z/B (200:250:300) (200:250:300))
        (INTERCONNECT g_link\[0\].u_link.fifo.read_data_TRELLIS_FF_Q_DI_LUT4_Z/F g_link\[0\].u_link.fifo.read_data_TRELLIS_FF_Q/DI (104:113:122) (104:113:122))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_timing.slot_marker_tg_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (240:254:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_core.u_store.marker_sync_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (215:241:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_timing.out_frame_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (240:254:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_algo.frame_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (215:241:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_algo.marker_TRELLIS_FF_Q_DI_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH B F (176:192:208) (176:192:208))
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_algo.marker_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (240:254:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_core.result_tg_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (240:254:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_algo.tg_sync_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (215:241:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE g_link\[0\].u_link.fifo.read_pointer_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (240:254:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE g_link\[0\].u_link.fifo.memory.0.0\$DPRAM_COMB0)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge WRE) (posedge WCK) (218:273:329) (0:0:0))
      (SETUPHOLD (negedge WRE) (posedge WCK) (218:273:329) (0:0:0))
      (SETUPHOLD (posedge WD) (posedge WCK) (0:0:0) (185:222:260))
      (SETUPHOLD (negedge WD) (posedge WCK) (0:0:0) (185:222:260))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE g_link\[0\].u_link.replace_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (240:254:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE g_link\[0\].u_link.fifo.read_data_TRELLIS_FF_Q_DI_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH B F (176:192:208) (176:192:208))
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE g_link\[0\].u_link.fifo.read_data_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (240:254:268))
    )
    )
)
