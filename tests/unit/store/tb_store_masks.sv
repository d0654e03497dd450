// Removal mask deadlines of the object store, with the engines' mask writes
// driven on chosen cycles

module tb_store_masks;
  import gt_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #7 clk = !clk;

  link_obj_t            obj [NUM_LINKS];
  link_evt_t            evt [NUM_LINKS];
  logic                 slot_marker_tg = 1'b0;
  logic [NUM_REMOVALS-1:0] removals_enabled [2];
  mask_wr_t             mask_wr [NUM_ENGINES];
  bcast_ctl_t           bc_ctl;
  object_t [7:0]        bc_obj;
  red_ctx_t             red, clean;
  event_result_t        red_info;
  logic [1:0]           bank_writable;
  reg_rsp_t             reg_rsp;

  object_store dut (
    .clk,
    .rst,
    .obj,
    .evt,
    .link_healthy     ('0),
    .slot_marker_tg,
    .ec0_tg           (1'b0),
    .sent_tg          (1'b0),
    .sent_bank        (1'b0),
    .removals_enabled,
    .menu_refused     (1'b0),
    .mask_wr,
    .bc_ctl,
    .bc_obj,
    .red,
    .clean,
    .red_info,
    .bank_writable,
    .reg_req          ('0),
    .reg_rsp
  );

  // Cases, one event each: the engine cycle of the mask write (-1 for none)
  // and whether a second engine writes the same index in the same cycle.
  // Cycles are counted as the engines see them, one behind the store's
  // broadcast output. The events after the cases write no mask.
  localparam int CASES  = 16;
  localparam int EVENTS = CASES + 2;
  localparam int WRITE_T [CASES] = '{47, 55, 56, 57, 58, 59, 83, 84, 85, 86, 87, -1, 47, 84, 35, 47};
  localparam bit PAIR    [CASES] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 0, 0};

  int clean_last, red_last, pair_flag;
  int cycle = 0;
  int errors = 0;
  int checks = 0;
  int started = 0;
  int start_cycle [EVENTS];
  logic [1:0] event_tag [EVENTS];
  bit clean_seen [EVENTS];
  bit red_seen [EVENTS];

  task automatic fail(input string text);
    $display("FAIL: cycle %0d: %s", cycle, text);
    errors++;
  endtask

  function automatic int write_t(int k);
    return k < CASES ? WRITE_T[k] : -1;
  endfunction

  function automatic bit pair_of(int k);
    return k < CASES && PAIR[k];
  endfunction

  function automatic bit expect_clean(int k);
    return write_t(k) >= 0 && write_t(k) <= clean_last;
  endfunction

  function automatic bit expect_red(int k);
    return write_t(k) >= 0 && write_t(k) <= red_last;
  endfunction

  // the event whose context this is, if it comes exactly at t = offset
  function automatic int event_of(logic [1:0] tag, int offset);
    for (int k = 0; k < started && k < EVENTS; k++)
      if (event_tag[k] == tag && cycle == start_cycle[k] + 1 + offset)
        return k;
    return -1;
  endfunction

  initial begin
    if (!$value$plusargs("clean_last=%d", clean_last)) clean_last = 56;
    if (!$value$plusargs("red_last=%d", red_last)) red_last = 84;
    if (!$value$plusargs("pair_flag=%d", pair_flag)) pair_flag = 1;
    for (int n = 0; n < NUM_LINKS; n++) begin
      obj[n] = '0;
      evt[n] = '0;
    end
    removals_enabled[0] = 4'b0001;
    removals_enabled[1] = 4'b0001;
    for (int e = 0; e < NUM_ENGINES; e++)
      mask_wr[e] = '0;
    repeat (6) @(posedge clk);
    #1 rst = 1'b0;
    repeat (6) @(posedge clk);
    #1 slot_marker_tg = 1'b1;
    repeat (63 * (EVENTS + 2)) @(posedge clk);
    for (int k = 0; k < EVENTS; k++)
      if (!clean_seen[k] || !red_seen[k])
        fail($sformatf("event %0d: clean context %0sseen, reduction context %0sseen", k,
                       clean_seen[k] ? "" : "not ", red_seen[k] ? "" : "not "));
    $display("%0d events, %0d checks, %0d errors", EVENTS, checks, errors);
    if (errors == 0)
      $display("PASS");
    $finish;
  end

  // drive and check one cycle after each edge
  always @(posedge clk) begin
    #1;
    cycle++;

    if (bc_ctl.active && bc_ctl.pass == 3'd0 && bc_ctl.index == 4'd0) begin
      if (started < EVENTS) begin
        start_cycle[started] = cycle;
        event_tag[started]   = bc_ctl.tag;
      end
      started++;
    end

    // mask writes on removal index 0, from engine k mod 4 and its neighbour
    for (int e = 0; e < NUM_ENGINES; e++)
      mask_wr[e] = '0;
    for (int k = 0; k < started && k < EVENTS; k++)
      if (write_t(k) >= 0 && cycle == start_cycle[k] + 1 + write_t(k)) begin
        mask_wr[k % 4] = '{valid: 1'b1, tag: event_tag[k], index: 2'd0, coll_b: 3'd1, mask: 12'(k + 1)};
        if (pair_of(k))
          mask_wr[(k + 1) % 4] = '{valid: 1'b1, tag: event_tag[k], index: 2'd0, coll_b: 3'd1,
                                   mask: 12'(k + 2)};
      end

    // Clean context seen at t = 60, reduction context at t = 88. The store
    // reduces the slot before the first event too, which is let through.
    if (clean.start) begin
      int k;
      k = event_of(clean.tag, 60);
      if (k < 0) begin
        if (started <= EVENTS) fail($sformatf("clean context for tag %0d off t = 60", clean.tag));
      end else begin
        checks++;
        clean_seen[k] = 1'b1;
        if (clean.mask_valid[0] !== expect_clean(k))
          fail($sformatf("event %0d, mask at t = %0d: clean context has it %b, expected %b",
                         k, write_t(k), clean.mask_valid[0], expect_clean(k)));
      end
    end
    if (red.start) begin
      int k;
      bit flagged;
      string writes;
      k = event_of(red.tag, 88);
      if (k < 0) begin
        if (started > 1 && started <= EVENTS)
          fail($sformatf("reduction context for tag %0d off t = 88", red.tag));
      end else begin
        checks += 2;
        red_seen[k] = 1'b1;
        if (red.mask_valid[0] !== expect_red(k))
          fail($sformatf("event %0d, mask at t = %0d: reduction context has it %b, expected %b",
                         k, write_t(k), red.mask_valid[0], expect_red(k)));
        flagged = !expect_clean(k) || pair_of(k) && pair_flag != 0;
        writes = pair_of(k) ? " from two engines" : "";
        if (red_info.mask_error !== flagged)
          fail($sformatf("event %0d, mask at t = %0d%s: mask error %b, expected %b", k, write_t(k),
                         writes, red_info.mask_error, flagged));
      end
    end
  end

endmodule
