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
    .link_healthy     (4'b0001),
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

  int clean_last, red_last, pair_flag, keep_lower;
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

  // A single write carries mask k + 1, a pair adds mask k + 2 from the
  // higher-numbered engine, on the other collection of link 0.
  function automatic logic [11:0] mask_of(int k, bit higher);
    return 12'(higher ? k + 2 : k + 1);
  endfunction

  function automatic logic [2:0] coll_of(int k, bit higher);
    return 3'((k + int'(higher)) % 2);
  endfunction

  function automatic bit kept_higher(int k);
    return pair_of(k) && keep_lower == 0;
  endfunction

  // mask bits and collection of a context that holds event k's mask
  task automatic compare_mask(input string point, input int k, input logic [11:0] mask, input logic [2:0] coll);
    checks++;
    if (mask !== mask_of(k, kept_higher(k)) || coll !== coll_of(k, kept_higher(k)))
      fail($sformatf("event %0d, mask at t = %0d%0s: %0s context has mask %03h of collection %0d, expected %03h of %0d",
                     k, write_t(k), pair_of(k) ? " from two engines" : "", point, mask, coll,
                     mask_of(k, kept_higher(k)), coll_of(k, kept_higher(k))));
  endtask

  // link 0 packet for the slot after the one being read
  // Its verdict is good, so the contexts carry the mask bits of its two
  // collections instead of zeros.
  int packet_step = -1;
  int packet_number = 1000;

  always @(posedge clk) begin
    #1;
    evt[0] = '0;
    obj[0] = '0;
    if (packet_step == 0) begin
      evt[0] = '{hdr_valid: 1'b1, trl_valid: 1'b0, crc_ok: 1'b0, event_number: 32'(packet_number)};
    end else if (packet_step >= 1 && packet_step <= 24) begin
      obj[0].valid = 1'b1;
      obj[0].coll  = packet_step > 12;
      obj[0].index = 4'((packet_step - 1) % 12);
    end else if (packet_step == 25) begin
      evt[0] = '{hdr_valid: 1'b0, trl_valid: 1'b1, crc_ok: 1'b1, event_number: 32'(packet_number)};
      packet_number++;
    end
    if (packet_step >= 0)
      packet_step = packet_step == 25 ? -1 : packet_step + 1;
    if (bc_ctl.active && bc_ctl.pass == 3'd0 && bc_ctl.index == 4'd0)
      packet_step = 0;
  end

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
    if (!$value$plusargs("keep_lower=%d", keep_lower)) keep_lower = 0;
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
    packet_step = 0;
    repeat (30) @(posedge clk);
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
        mask_wr[k % 4] = '{valid: 1'b1, tag: event_tag[k], index: 2'd0, coll_b: coll_of(k, 0),
                           mask: mask_of(k, 0)};
        if (pair_of(k))
          mask_wr[(k + 1) % 4] = '{valid: 1'b1, tag: event_tag[k], index: 2'd0, coll_b: coll_of(k, 1),
                                   mask: mask_of(k, 1)};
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
        if (expect_clean(k))
          compare_mask("clean", k, clean.mask[0], clean.mask_coll[0]);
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
        if (expect_red(k))
          compare_mask("reduction", k, red.mask[0], red.mask_coll[0]);
        checks++;
        if (red_info.link_good !== 4'b0001)
          fail($sformatf("event %0d: link verdicts %b, expected link 0 good", k, red_info.link_good));
        flagged = !expect_clean(k) || pair_of(k) && pair_flag != 0;
        writes = pair_of(k) ? " from two engines" : "";
        if (red_info.mask_error !== flagged)
          fail($sformatf("event %0d, mask at t = %0d%s: mask error %b, expected %b", k, write_t(k),
                         writes, red_info.mask_error, flagged));
      end
    end
  end

endmodule
