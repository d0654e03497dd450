// algo_unit and out_link run in lockstep with those of an earlier commit under random input
`timescale 1ps / 1ps
module tb_lockstep;
  import gt_pkg::*;

  localparam int OUT = 56;
  localparam int CORE = 96;

  logic out_clk = 1, out_clk2x = 1, core_clk = 1;
  always #(OUT / 2) out_clk = !out_clk;
  always #(OUT / 4) out_clk2x = !out_clk2x;
  always #(CORE / 2) core_clk = !core_clk;

  logic          out_rst = 1, core_rst = 1;
  logic          out_frame = 0, out_dead = 0, out_start = 0, out_ls_end = 0;
  event_result_t result = '0;
  logic          result_tg = 0;
  reg_req_t      reg_req = '0;
  logic [1:0]    bank_writable = 2'b11;

  reg_rsp_t   reg_rsp, base_reg_rsp;
  logic [1:0] out_data, base_out_data;
  logic       out_clock, base_out_clock;
  logic       sent_tg, base_sent_tg, sent_bank, base_sent_bank;

  timing_top #(.SERIALIZER("FABRIC")) dut (.*);

  timing_top_base #(.SERIALIZER("FABRIC")) base (
    .out_clk, .out_clk2x, .out_rst, .out_frame, .out_dead, .out_start, .out_ls_end,
    .result, .result_tg, .core_clk, .core_rst, .reg_req, .bank_writable,
    .reg_rsp   (base_reg_rsp),
    .out_data  (base_out_data),
    .out_clock (base_out_clock),
    .sent_tg   (base_sent_tg),
    .sent_bank (base_sent_bank)
  );

  int frames_wanted = 20000;
  int differences = 0;
  int out_cycles = 0, frames = 0, short_frames = 0, out_resets = 0;
  int accept_bytes = 0, counter_answers = 0, bus_answers = 0;

  task automatic differ(string what, logic [63:0] got, logic [63:0] want);
    differences++;
    if (differences <= 10)
      $display("DIFF %s at %0t: %h against %h", what, $time, got, want);
  endtask

  // comparison, half a period after each edge
  always @(negedge out_clk) begin
    logic [13:0] now, was;
    now = {dut.algorithms.rec_begin, dut.algorithms.rec_valid, dut.algorithms.rec_last,
           dut.algorithms.rec_byte, dut.algorithms.rec_fresh, dut.algorithms.rec_bank,
           sent_tg, sent_bank};
    was = {base.algorithms.rec_begin, base.algorithms.rec_valid, base.algorithms.rec_last,
           base.algorithms.rec_byte, base.algorithms.rec_fresh, base.algorithms.rec_bank,
           base_sent_tg, base_sent_bank};
    if (!out_rst && now !== was)
      differ("record port", 64'(now), 64'(was));
    if (dut.algorithms.select_algo && dut.algorithms.rec_byte != 0)
      accept_bytes++;
  end

  always @(negedge out_clk2x)
    if (!out_rst && {out_data, out_clock} !== {base_out_data, base_out_clock})
      differ("line", 64'({out_data, out_clock}), 64'({base_out_data, base_out_clock}));

  always @(negedge core_clk)
    if (!core_rst && reg_rsp !== base_reg_rsp)
      differ("register port", 64'(reg_rsp), 64'(base_reg_rsp));

  // frame inputs, one machine period (three output cycles) per level
  // Most frames are 108 output cycles long, some are cut short to as little
  // as six, and a few output resets fall in the middle of a frame.
  initial begin
    @(negedge core_rst);
    repeat (5) @(posedge out_clk);
    out_rst <= 0;
    repeat (40) @(posedge out_clk);
    while (frames < frames_wanted) begin
      int length;
      length = $urandom_range(0, 7) == 0 ? 3 * $urandom_range(2, 35) : OUT_FRAME_CYCLES;
      short_frames += length != OUT_FRAME_CYCLES;
      frames++;
      out_frame  <= 1;
      out_dead   <= $urandom_range(0, 3) == 0;
      out_start  <= $urandom_range(0, 15) == 0;
      out_ls_end <= $urandom_range(0, 9) == 0;
      repeat (3) @(posedge out_clk);
      out_frame  <= 0;
      out_start  <= 0;
      out_ls_end <= 0;
      repeat (length - 3) @(posedge out_clk);
      if ($urandom_range(0, 199) == 0) begin
        repeat ($urandom_range(0, 100)) @(posedge out_clk);
        out_rst <= 1;
        out_resets++;
        repeat ($urandom_range(1, 12)) @(posedge out_clk);
        out_rst <= 0;
      end
    end
    $display("%0d frames, %0d cut short, %0d output resets, %0d output cycles", frames,
             short_frames, out_resets, out_cycles);
    $display("%0d algorithm bytes with an accept, %0d bus answers, %0d nonzero counter reads",
             accept_bytes, bus_answers, counter_answers);
    $display("%0d differences", differences);
    if (differences == 0 && accept_bytes > 1000 && counter_answers > 100)
      $display("PASS");
    else
      $display("FAILED");
    $finish;
  end

  always @(posedge out_clk) out_cycles <= out_cycles + 1;

  // event results, written at any core cycle
  always @(posedge core_clk)
    if ($urandom_range(0, 40) == 0) begin
      logic [255:0] bits;
      bits = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      result <= bits[$bits(event_result_t)-1:0];
      if ($urandom_range(0, 3) != 0)
        result_tg <= !result_tg;
    end

  // register bus, menu loads, counter and status reads
  task automatic bus(input bit we, input bit [19:0] addr, input bit [31:0] wdata);
    int waited = 0;
    @(posedge core_clk);
    reg_req <= '{req: 1'b1, we: we, addr: addr, wdata: wdata};
    do begin
      @(posedge core_clk);
      waited++;
    end while (!reg_rsp.ack && waited < 200);
    if (reg_rsp.ack) begin
      bus_answers++;
      if (!we && addr[19:12] == 8'h05 && reg_rsp.rdata != 0)
        counter_answers++;
    end
    reg_req <= '0;
  endtask

  function automatic bit [31:0] random_word(int word);
    bit [8:0] literal [4];
    for (int l = 0; l < 4; l++)
      literal[l] = {1'($urandom_range(0, 2) != 0), 1'($urandom), 7'($urandom_range(0, 99))};
    case (word)
      0: return {5'd0, literal[2], literal[1], literal[0]};
      1: return {8'd0, 8'($urandom), 7'd0, literal[3]};
      default: return $urandom_range(0, 5) == 0 ? $urandom : 32'($urandom_range(0, 400));
    endcase
  endfunction

  initial begin
    repeat (20) @(posedge core_clk);
    core_rst <= 0;
    repeat (20) @(posedge core_clk);
    for (int bank = 0; bank < 2; bank++)
      for (int a = 0; a < NUM_ALGOS; a++)
        for (int w = 0; w < 4; w++)
          bus(1, 20'h04000 + 20'(bank * 'h800 + 4 * a + w), random_word(w));
    forever begin
      int pick, a, w;
      pick = $urandom_range(0, 99);
      a = $urandom_range(0, NUM_ALGOS - 1);
      w = $urandom_range(0, 3);
      if (pick < 30) begin
        bus(1, 20'h04000 + 20'($urandom_range(0, 1) * 'h800 + 4 * a + w), random_word(w));
      end else if (pick < 85) begin
        bus(0, 20'h05000 + 20'(4 * a + $urandom_range(0, 3)), 0);
      end else if (pick < 95) begin
        bus(0, 20'h06000 + 20'($urandom_range(0, 3)), 0);
      end else if (pick < 98) begin
        bank_writable <= 2'($urandom);
      end else if ($urandom_range(0, 20) == 0) begin
        core_rst <= 1;
        repeat ($urandom_range(1, 6)) @(posedge core_clk);
        core_rst <= 0;
      end
    end
  end

  initial begin
    #(longint'(OUT) * 120 * frames_wanted);
    $display("FAIL timeout");
    $display("FAILED");
    $finish;
  end

endmodule
