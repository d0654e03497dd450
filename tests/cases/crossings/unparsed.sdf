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
        (INTERCONNECT u_core.result_tg_TRELLIS_FF_Q/Q u_algo.tg_sync_TRELLIS_FF_Q/M (2100:2400:2700))
        (INTERCONNECT g_link\[0\].u_link.fifo.read_pointer_TRELLIS_FF_Q/Q g_link\[0\].u_link.fifo.memory.0.0\$DPRAM_COMB0/A (300:350:400) (300:350:400))
        (INTERCONNECT g_link\[0\].u_link.fifo.memory.0.0\$DPRAM_COMB0/F g_link\[0\].u_link.fifo.read_data_TRELLIS_FF_Q_DI_LUT4_Z/A (1500:1700:1900) (1500:1700:1900))
        (INTERCONNECT g_link\[0\].u_link.replace_TRELLIS_FF_Q/Q g_link\[0\].u_link.fifo.read_data_TRELLIS_FF_Q_DI_LUT4_Z/B (200:250:300) (200:250:300))
        (INTERCONNECT g_link\[0\].u_link.fifo.read_data_TRELLIS_FF_Q_DI_LUT4_Z/F g_link\[0\].u_link.fifo.read_data_TRELLIS_FF_Q/DI (104:113:122) (104:113:122))
        (INTERCONNECT ttc_clk\$tr_io/O u_clocks.u_core_pll/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT u_clocks.u_core_pll/CLKOS u_clocks.u_core_pll/CLKFB (640:713:786) (640:713:786))
        (INTERCONNECT u_clocks.u_core_pll/CLKOS \$gbuf\$machine_clk/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT u_clocks.u_core_pll/CLKOP \$gbuf\$core_clk/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT \$gbuf\$machine_clk/CLKO u_clocks.u_out_pll/CLKI (0:0:0) (0:0:0))
        (INTERCONNECT u_clocks.u_out_pll/CLKOS2 u_clocks.u_out_pll/CLKFB (606:655:704) (606:655:704))
        (INTERCONNECT u_clocks.u_out_pll/CLKOS \$gbuf\$out_frame_clk/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT \$gbuf\$machine_clk/CLKO u_timing.slot_marker_tg_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$machine_clk/CLKO u_timing.out_frame_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO u_core.u_store.marker_sync_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO u_core.result_tg_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO g_link\[0\].u_link.fifo.read_pointer_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO g_link\[0\].u_link.replace_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO g_link\[0\].u_link.fifo.read_data_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$out_frame_clk/CLKO u_algo.frame_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$out_frame_clk/CLKO u_algo.marker_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$out_frame_clk/CLKO u_algo.tg_sync_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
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
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$machine_clk)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$core_clk)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$out_frame_clk)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "EHXPLLL")
    (INSTANCE u_clocks.u_core_pll)
    )
  (CELL
    (CELLTYPE "EHXPLLL")
    (INSTANCE u_clocks.u_out_pll)
    )
)
