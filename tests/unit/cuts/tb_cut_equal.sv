// Cut array against the array of an earlier revision on random traffic

module tb_cut_equal;
  import gt_pkg::*;

  logic          clk = 1'b0, rst = 1'b1;
  bcast_ctl_t    bc_ctl;
  object_t [7:0] bc_obj;
  red_ctx_t      red;
  logic [1:0]    bank_writable;
  reg_req_t      reg_req;
  reg_rsp_t      rsp, rsp_reference;
  logic [63:0]   cond, cond_reference;

  always #5 clk = ~clk;

  cut_array dut (.clk, .rst, .bc_ctl, .bc_obj, .red, .bank_writable, .reg_req, .reg_rsp (rsp), .cond);

  cut_array_reference reference (
    .clk, .rst, .bc_ctl, .bc_obj, .red, .bank_writable, .reg_req,
    .reg_rsp (rsp_reference), .cond (cond_reference)
  );

  longint cycles, limit, differences, met, resets, requests;

  // register words that let most objects pass, so that conditions are met
  function automatic logic [31:0] likely_word(logic [19:0] addr);
    logic [31:0] data;
    data = $urandom;
    if (addr[19:12] == 8'h02)
      case (addr[1:0])
        2'd0:    data = {16'hFFFF ^ (16'd1 << $urandom_range(0, 15)), 16'($urandom_range(0, 40))};
        2'd1:    data = {4'($urandom_range(8, 15)), 14'h1FFF, 14'h2000};
        default: data = {2'b00, 1'b1, 1'($urandom), 2'($urandom_range(0, 3)), 13'h0FFF, 13'h1000};
      endcase
    else if (addr[1:0] == 2'd0) begin
      data = '0;
      for (int l = 0; l < 4; l++)
        data[3 * l +: 3] = $urandom_range(0, 5) == 5 ? 3'($urandom_range(5, 7)) : 3'($urandom_range(0, 4));
      data[12] = $urandom_range(0, 7) != 0;
      if ($urandom_range(0, 3) == 0) data[20:13] = 8'($urandom);
    end else
      for (int n = 0; n < 8; n++)
        data[4 * n +: 4] = $urandom_range(0, 9) == 0 ? 4'($urandom) : 4'($urandom_range(0, 2));
    return data;
  endfunction

  function automatic logic [19:0] random_addr();
    logic [19:0] addr;
    int kind;
    addr = 20'($urandom);
    kind = $urandom_range(0, 9);
    if (kind < 6) addr[19:12] = 8'h02;
    else if (kind < 9) addr[19:9] = 11'h018;
    return addr;
  endfunction

  // stimulus
  // The broadcast follows the slot schedule with a phase jump now and then
  // and a random control word one cycle in a hundred. Resets last one
  // cycle in half of the cases, the shortest that the control stages see.
  initial begin
    int t, reset_left;
    if (!$value$plusargs("cycles=%d", limit)) limit = 1000000;
    bc_ctl = '0;
    bc_obj = '0;
    red = '0;
    bank_writable = '0;
    reg_req = '0;
    t = 0;
    reset_left = 4;
    while (cycles < limit) begin
      @(negedge clk);
      if (reset_left > 0) begin
        rst = 1'b1;
        reset_left--;
      end else begin
        rst = 1'b0;
        if ($urandom_range(0, 2999) == 0) begin
          reset_left = $urandom_range(0, 1) ? 1 : $urandom_range(2, 14);
          resets++;
        end
      end

      if ($urandom_range(0, 499) == 0) t = $urandom_range(0, 62);
      if (t < 60) bc_ctl = '{active: 1'b1, pass: 3'(t / 12), index: 4'(t % 12), bank: 1'b0, tag: 2'(cycles / 63)};
      else        bc_ctl = '{active: 1'b0, pass: 3'd5, index: 4'(t - 60), bank: 1'b0, tag: 2'(cycles / 63)};
      bc_ctl.bank = 1'((cycles / 63) / 3);
      if ($urandom_range(0, 99) == 0) bc_ctl = bcast_ctl_t'($urandom);
      for (int c = 0; c < 8; c++) bc_obj[c] = object_t'({$urandom, $urandom});

      red = '0;
      if (t == 60 || $urandom_range(0, 199) == 0) begin
        red = red_ctx_t'({$urandom, $urandom, $urandom});
        red.start = 1'b1;
        red.tag = bc_ctl.tag - 2'(t == 60);
        red.coll_good = $urandom_range(0, 3) == 0 ? 8'($urandom) : 8'hFF;
      end
      t = t == 62 ? 0 : t + 1;

      if (reg_req.req && (rsp.ack || $urandom_range(0, 31) == 0))
        reg_req = '0;
      else if (!reg_req.req && $urandom_range(0, 3) == 0) begin
        reg_req = '{req: 1'b1, we: $urandom_range(0, 15) != 0, addr: random_addr(), wdata: $urandom};
        if ($urandom_range(0, 3) != 0) reg_req.wdata = likely_word(reg_req.addr);
        requests++;
      end
      bank_writable = $urandom_range(0, 7) == 0 ? 2'($urandom) : ~{1'b0, bc_ctl.bank} & 2'b11;
    end
    $display("%0d cycles, %0d resets, %0d requests, %0d cycles with a condition met, %0d differences",
             cycles, resets, requests, met, differences);
    if (differences == 0 && met > 0) $display("PASS");
    else $fatal(1, "FAIL");
    $finish;
  end

  // comparison
  // The control stages that the LUT RAM feeds are compared as well, because
  // a wrong stage after a reset rarely reaches a condition.
  task automatic differ(string what);
    differences++;
    if (differences <= 10) $display("cycle %0d: %s", cycles, what);
  endtask

  always @(posedge clk) begin
    #1;
    cycles++;
    if (cond != 0) met++;
    if (cond !== cond_reference)
      differ($sformatf("cond %016h, reference %016h", cond, cond_reference));
    if (rsp !== rsp_reference)
      differ($sformatf("register answer %h, reference %h", rsp, rsp_reference));
    for (int k = 12; k <= 16; k++)
      if (dut.ctl[k] !== reference.ctl[k])
        differ($sformatf("ctl[%0d] %h, reference %h", k, dut.ctl[k], reference.ctl[k]));
    if (dut.red_delay[21:12] !== reference.red_delay[21:12])
      differ($sformatf("red_delay[21:12] %h, reference %h", dut.red_delay[21:12], reference.red_delay[21:12]));
  end

endmodule
