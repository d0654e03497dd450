// Pair engine unit testbench, driven by engine_check.py
`timescale 1ns/1ps
module tb_pair_engine;
  import gt_pkg::*;

  localparam int ENGINE = 2;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  bcast_ctl_t    bc_ctl;
  object_t [7:0] bc_obj;
  red_ctx_t      red;
  logic [1:0]    bank_writable;
  reg_req_t      reg_req;
  reg_rsp_t      reg_rsp;
  mask_wr_t      mask_wr;
  logic [4:0]    cond;

  always #7 clk = !clk;

  // The netlist is synthesized with ENGINE = 2 and has no parameter left.
`ifdef GATE
  pair_engine dut (.*);
`else
  pair_engine #(.ENGINE(ENGINE)) dut (.*);
`endif

  int unsigned cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  int log_file;

  // Host, one register access at a time in the background
  typedef struct {
    bit          we;
    logic [19:0] addr;
    logic [31:0] data;
  } access_t;

  access_t host_queue[$];
  bit      host_busy = 0;

  initial begin : host
    access_t access;
    int      waited;
    reg_req = '0;
    wait (!rst);
    forever begin
      @(posedge clk);
      #1;
      if (host_busy) begin
        waited++;
        if (reg_rsp.ack) begin
          $fdisplay(log_file, "REG %0d %05x %0d", access.we, access.addr, reg_rsp.err);
          reg_req.req = 1'b0;
          host_busy = 0;
        end else if (waited > 64) begin
          $fdisplay(log_file, "REG %0d %05x timeout", access.we, access.addr);
          reg_req.req = 1'b0;
          host_busy = 0;
        end
      end else if (host_queue.size() > 0) begin
        access = host_queue.pop_front();
        reg_req = '{req: 1'b1, we: access.we, addr: access.addr, wdata: access.data};
        host_busy = 1;
        waited = 0;
      end
    end
  end

  // Event runs
  int            delay;
  int            red_late;
  int            red_early;
  int            desc_write_at;
  int            mask_late;
  int            event_count = 0;
  logic [63:0]   objects [][8][12];
  logic          banks [];
  logic [7:0]    goods [];
  logic [3:0]    mask_valids [];
  logic [11:0]   masks [][4];
  bcast_ctl_t    ctl_history [3];
  object_t [7:0] obj_history [3];

  task automatic run_events(input int n);
    bcast_ctl_t    store_ctl;
    object_t [7:0] store_obj;
    int            k, t, g;
    int            total;
    int            red_at;

    total = 63 * (n - 1) + 160;
    red_at = 88 + red_late - red_early;
    for (int c = 0; c < total; c++) begin
      @(posedge clk);
      #1;

      // store output at t, delayed by the core's registers
      k = c / 63;
      t = c % 63;
      store_ctl = '0;
      store_obj = '0;
      if (k < n && t < 60) begin
        store_ctl = '{active: 1'b1, pass: 3'(t / 12), index: 4'(t % 12),
                      bank: banks[k], tag: 2'(event_count + k)};
        for (int coll = 0; coll < 8; coll++)
          store_obj[coll] = objects[k][coll][t % 12];
      end
      if (k < n && t == 0)
        $fdisplay(log_file, "S %0d %0d", event_count + k, cycle);
      bc_ctl = delay == 0 ? store_ctl : ctl_history[delay - 1];
      bc_obj = delay == 0 ? store_obj : obj_history[delay - 1];
      for (int s = 2; s > 0; s--) begin
        ctl_history[s] = ctl_history[s - 1];
        obj_history[s] = obj_history[s - 1];
      end
      ctl_history[0] = store_ctl;
      obj_history[0] = store_obj;

      // pass matrices must be held at t = 87, seen only in the RTL
`ifndef GATE
      if (c >= 87 && (c - 87) % 63 == 0 && (c - 87) / 63 < n) begin
        g = event_count + (c - 87) / 63;
        for (int p = 0; p < 5; p++)
          for (int i = 0; i < 12; i++)
            $fdisplay(log_file, "M %0d %0d %0d %03x", g, p, i, dut.rows[p][i]);
      end
`endif

      // reduction context at t = 88
      red = '0;
      if (c >= red_at && (c - red_at) % 63 == 0 && (c - red_at) / 63 < n) begin
        k = (c - red_at) / 63;
        red.start      = 1'b1;
        red.tag        = 2'(event_count + k);
        red.bank       = banks[k];
        red.coll_good  = goods[k];
        red.mask_valid = mask_valids[k];
        for (int r = 0; r < 4; r++) begin
          red.mask[r]      = masks[k][r];
          red.mask_coll[r] = 3'(r);
        end
      end

      // condition bits from t = 92, still held just before the next update
      if (c >= 92 && (c - 92) % 63 == 0 && (c - 92) / 63 < n)
        $fdisplay(log_file, "C %0d %05b", event_count + (c - 92) / 63, cond);
      if (c >= 154 && (c - 154) % 63 == 0 && (c - 154) / 63 < n)
        $fdisplay(log_file, "H %0d %05b", event_count + (c - 154) / 63, cond);

      // a descriptor write into the bank of the first event, for the
      // schedule check's own test
      if (event_count == 0 && c == desc_write_at) begin
        bank_writable = 2'b11;
        host_queue.push_back('{1'b1, {10'h004, banks[0], 2'(ENGINE), 4'd0, 3'd3}, 32'd0});
      end

      if (mask_wr.valid)
        $fdisplay(log_file, "W %0d %0d %0d %0d %03x", cycle + mask_late, mask_wr.tag, mask_wr.index,
                  mask_wr.coll_b, mask_wr.mask);
    end
    event_count += n;
  endtask

  initial begin : main
    string       stimulus, log_name, command;
    int          file, n, code;
    logic [19:0] addr;
    logic [31:0] data;
    logic [3:0]  value;

    if (!$value$plusargs("stim=%s", stimulus)) $fatal(1, "no +stim");
    if (!$value$plusargs("log=%s", log_name)) $fatal(1, "no +log");
    if (!$value$plusargs("delay=%d", delay)) delay = 0;
    if (delay < 0 || delay > 3) $fatal(1, "delay must be 0 to 3");

    // A late or early reduction context breaks the engine's schedule on
    // purpose, for the schedule check's own test.
    if (!$value$plusargs("red_late=%d", red_late)) red_late = 0;
    if (red_late < 0 || red_late > 40) $fatal(1, "red_late must be 0 to 40");
    if (!$value$plusargs("red_early=%d", red_early)) red_early = 0;
    if (red_early < 0 || red_early > 40) $fatal(1, "red_early must be 0 to 40");
    if (!$value$plusargs("desc_write_at=%d", desc_write_at)) desc_write_at = -1;

    // Mask writes logged late stand for an engine whose masks leave later,
    // for the mask deadline's own test.
    if (!$value$plusargs("mask_late=%d", mask_late)) mask_late = 0;
    if (mask_late < 0 || mask_late > 40) $fatal(1, "mask_late must be 0 to 40");
    file = $fopen(stimulus, "r");
    if (file == 0) $fatal(1, "cannot open %s", stimulus);
    log_file = $fopen(log_name, "w");
    $fdisplay(log_file, "D %0d", delay);

    bc_ctl = '0;
    bc_obj = '0;
    red = '0;
    bank_writable = '0;
    for (int s = 0; s < 3; s++) begin
      ctl_history[s] = '0;
      obj_history[s] = '0;
    end
    repeat (8) @(posedge clk);
    #1;
    rst = 1'b0;

    forever begin
      code = $fscanf(file, "%s", command);
      if (code != 1) $fatal(1, "stimulus ends without X");
      case (command)
        "Q": while (host_queue.size() > 0 || host_busy) @(posedge clk);
        "B": begin
          code = $fscanf(file, "%h", value);
          @(posedge clk);
          #1;
          bank_writable = value[1:0];
        end
        "W": begin
          code = $fscanf(file, "%h %h", addr, data);
          host_queue.push_back('{1'b1, addr, data});
        end
        "R": begin
          code = $fscanf(file, "%h", addr);
          host_queue.push_back('{1'b0, addr, 32'd0});
        end
        "V": begin
          code = $fscanf(file, "%d", n);
          objects = new[n];
          banks = new[n];
          goods = new[n];
          mask_valids = new[n];
          masks = new[n];
          for (int k = 0; k < n; k++) begin
            logic [11:0] m0, m1, m2, m3;
            logic [7:0]  good;
            code = $fscanf(file, "%s %h %h %h %h %h %h %h", command, value, good, mask_valids[k],
                           m0, m1, m2, m3);
            if (code != 8 || command != "E") $fatal(1, "bad event record");
            banks[k] = value[0];
            goods[k] = good;
            masks[k][0] = m0;
            masks[k][1] = m1;
            masks[k][2] = m2;
            masks[k][3] = m3;
            for (int coll = 0; coll < 8; coll++)
              for (int i = 0; i < 12; i++)
                code = $fscanf(file, "%h", objects[k][coll][i]);
          end
          run_events(n);
        end
        "X": begin
          $fdisplay(log_file, "END");
          $fclose(log_file);
          $finish;
        end
        default: $fatal(1, "unknown stimulus command %s", command);
      endcase
    end
  end

endmodule
