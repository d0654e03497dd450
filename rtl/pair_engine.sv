// Pair correlation engine. Op p takes collections A and B from the broadcast
// during pass p, with the leg cuts applied as the objects are latched, and
// then streams the twelve B objects across twelve lanes, each holding one A
// object. The 144 pass bits of every op are held per event until the event's
// reduction, where link flags and clean masks are applied and the op's
// condition is formed. A removal op also sends its object mask to the store.
module pair_engine import gt_pkg::*; #(parameter int ENGINE = 0) (
  input  logic          clk,
  input  logic          rst,
  input  bcast_ctl_t    bc_ctl,
  input  object_t [7:0] bc_obj,
  input  red_ctx_t      red,
  input  logic [1:0]    bank_writable,
  input  reg_req_t      reg_req,
  output reg_rsp_t      reg_rsp,
  output mask_wr_t      mask_wr,
  output logic [4:0]    cond
);

  localparam int LANES = NUM_LANES;
  localparam int OPS   = NUM_PASSES;

  // Op descriptors, indexed by bank and op
  logic [20:0] desc_op    [16];
  logic [28:0] desc_lo    [16];
  logic [28:0] desc_hi    [16];
  logic [31:0] desc_leg_a [16];
  logic [13:0] desc_eta_a [16];
  logic [31:0] desc_leg_b [16];
  logic [13:0] desc_eta_b [16];
  logic [9:0]  desc_select [16];

  // The collection pick is a chain of four steps, which maps to one LUT4 a
  // bit where a tree of 2:1 selects takes five. Step 0 picks collection 0
  // or 1 by bit 0 of the collection number, or passes that bit on. Step k
  // then uses its input as the select between collections 2k and 2k + 1
  // when the collection is one of them, and passes it on otherwise. The
  // step controls are decoded as the op word is written.
  function automatic logic [4:0] pick_steps(logic [2:0] coll);
    return {coll[2:1] == 2'd3, coll[2:1] == 2'd2, coll[2:1] == 2'd1, coll[2:1] != 2'd0, coll[0]};
  endfunction

  function automatic object_t pick(object_t [7:0] objects, logic [4:0] steps);
    object_t chain;
    chain = steps[1] ? {$bits(object_t){steps[0]}} : (steps[0] ? objects[1] : objects[0]);
    for (int k = 1; k < 4; k++)
      chain = steps[k + 1] ? (chain & objects[2*k + 1] | ~chain & objects[2*k]) : chain;
    return chain;
  endfunction

  // register bus
  logic       bus_accept, bus_refused, bus_write;
  logic [3:0] bus_slot;
  logic [2:0] bus_word;

  assign bus_accept  = reg_req.req && !reg_rsp.ack;
  assign bus_refused = !reg_req.we || reg_req.addr[19:10] != 10'h004
                       || reg_req.addr[8:7] != 2'(ENGINE)
                       || !bank_writable[reg_req.addr[9]];
  assign bus_slot    = {reg_req.addr[9], reg_req.addr[5:3]};
  assign bus_word    = reg_req.addr[2:0];

  // Writes to ops 5 to 15 and to word 7 are acknowledged and dropped,
  // because a program image fills every word of the bank.
  assign bus_write   = bus_accept && !bus_refused && reg_req.addr[6:3] < 4'(OPS);

  always_ff @(posedge clk) begin
    reg_rsp <= '0;
    if (bus_accept) begin
      reg_rsp.ack <= 1'b1;
      reg_rsp.err <= bus_refused;
    end
    if (rst)
      reg_rsp <= '0;
  end

  // The descriptor write is registered first and lands one cycle after the
  // ack, so that the decode of the bus stage's request does not reach the
  // descriptor memories' write enables in the same cycle. Only a writable
  // bank is written, and no op reads it.
  logic [7:0]  desc_we;
  logic [3:0]  desc_slot;
  logic [31:0] desc_data;

  always_ff @(posedge clk) begin
    for (int w = 0; w < 8; w++)
      desc_we[w] <= bus_write && bus_word == 3'(w);
    desc_slot <= bus_slot;
    desc_data <= reg_req.wdata;
    if (rst)
      desc_we <= '0;
  end

  always_ff @(posedge clk) begin
    if (desc_we[0]) begin
      desc_op[desc_slot]     <= desc_data[20:0];
      desc_select[desc_slot] <= {pick_steps(desc_data[5:3]), pick_steps(desc_data[2:0])};
    end
    if (desc_we[1]) desc_lo[desc_slot]    <= desc_data[28:0];
    if (desc_we[2]) desc_hi[desc_slot]    <= desc_data[28:0];
    if (desc_we[3]) desc_leg_a[desc_slot] <= desc_data;
    if (desc_we[4]) desc_eta_a[desc_slot] <= desc_data[13:0];
    if (desc_we[5]) desc_leg_b[desc_slot] <= desc_data;
    if (desc_we[6]) desc_eta_b[desc_slot] <= desc_data[13:0];
  end

  // Broadcast register at the engine edge. Collections A and B are picked
  // on the way in, so that only two objects are registered. The select is
  // held as the step controls of the op word's collection fields and read
  // with the incoming pass and bank.
  bcast_ctl_t  bc_1;
  logic [9:0]  select_0;
  object_t     pick_a_0, pick_b_0, obj_a_1, obj_b_1;

  assign select_0 = desc_select[{bc_ctl.bank, bc_ctl.pass}];
  assign pick_a_0 = pick(bc_obj, select_0[4:0]);
  assign pick_b_0 = pick(bc_obj, select_0[9:5]);

  // bc_1 and red_1 are kept, because synthesis of the whole design would
  // otherwise merge the four engines' copies into one register with loads
  // across the die.
  (* keep *)
  always_ff @(posedge clk) begin
    bc_1 <= bc_ctl;
    if (rst)
      bc_1.active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    obj_a_1 <= pick_a_0;
    obj_b_1 <= pick_b_0;
  end

  typedef struct packed {
    logic [20:0] op_word;
    logic [31:0] leg_a;
    logic [13:0] eta_a;
    logic [31:0] leg_b;
    logic [13:0] eta_b;
  } op_desc_t;

  logic       latch_2;
  logic [2:0] pass_2;
  logic [3:0] index_2;
  logic       bank_2;
  logic [1:0] tag_2;
  op_desc_t   desc_2;
  object_t    obj_a_2, obj_b_2;

  always_ff @(posedge clk) begin
    latch_2 <= bc_1.active && bc_1.pass < 3'(OPS) && bc_1.index < 4'(LANES);
    pass_2  <= bc_1.pass;
    index_2 <= bc_1.index;
    bank_2  <= bc_1.bank;
    tag_2   <= bc_1.tag;
    obj_a_2 <= obj_a_1;
    obj_b_2 <= obj_b_1;
    if (rst)
      latch_2 <= 1'b0;
  end

  // The descriptor is read straight from its LUT RAM with the objects of
  // stage 2, without a register, because the bank of an event in flight is
  // never writable.
  logic [3:0] read_slot;

  assign read_slot = {bank_2, pass_2};
  assign desc_2    = '{desc_op[read_slot], desc_leg_a[read_slot], desc_eta_a[read_slot],
                       desc_leg_b[read_slot], desc_eta_b[read_slot]};

  // Leg cuts, evaluated as the objects are latched
  function automatic logic leg_pass(object_t o, logic [31:0] leg, logic [13:0] eta_max);
    logic signed [15:0] limit, eta;
    limit = $signed({2'b00, eta_max});
    eta   = 16'(o.eta);
    // |eta| <= eta_max as two carry chains, without the absolute value
    return o.valid && o.pt >= leg[15:0] && limit >= eta && limit + eta >= 0
           && leg[16 + o.quality];
  endfunction

  logic leg_a_2, leg_b_2;

  assign leg_a_2 = leg_pass(obj_a_2, desc_2.leg_a, desc_2.eta_a);
  assign leg_b_2 = leg_pass(obj_b_2, desc_2.leg_b, desc_2.eta_b);

  // pT normalized for the lanes, so that their first product needs no
  // normalizer of its own. A zero pT comes out as zero with shift 15.
  function automatic logic [19:0] normalize_pt(logic [15:0] pt);
    logic [3:0]  shift;
    logic [15:0] value;

    value    = pt;
    shift[3] = value[15:8] == 0;
    if (shift[3]) value = value << 8;
    shift[2] = value[15:12] == 0;
    if (shift[2]) value = value << 4;
    shift[1] = value[15:14] == 0;
    if (shift[1]) value = value << 2;
    shift[0] = !value[15];
    if (shift[0]) value = value << 1;
    return {shift, value};
  endfunction

  object_t    norm_a_2, norm_b_2;
  logic [3:0] shift_a_2, shift_b_2;

  always_comb begin
    norm_a_2 = obj_a_2;
    norm_b_2 = obj_b_2;
    {shift_a_2, norm_a_2.pt} = normalize_pt(obj_a_2.pt);
    {shift_b_2, norm_b_2.pt} = normalize_pt(obj_b_2.pt);
  end

  // The objects of a pass arrive in index order without gaps, so the B
  // stream is simply the latched B objects twelve cycles later, and the A
  // line holds objects 0 to 10 when object 11 arrives.
  object_t [LANES-1:1] line_a;
  logic    [LANES-1:1][3:0] line_shift_a;
  logic    [LANES-1:1] line_leg_a;

  always_ff @(posedge clk) begin
    line_a       <= {norm_a_2, line_a[LANES-1:2]};
    line_shift_a <= {shift_a_2, line_shift_a[LANES-1:2]};
    line_leg_a   <= {leg_a_2, line_leg_a[LANES-1:2]};
  end

  // The B line is a LUT RAM of 16 words, written every cycle and read 11
  // words behind the write into the stream register, which makes the same
  // twelve-cycle delay as a shift register. A word holds only what the
  // lanes read, with the exponent base already formed.
  typedef struct packed {
    logic [15:0]        pt;
    logic signed [13:0] eta;
    logic signed [12:0] phi;
    logic               charge;
    logic               charge_valid;
    logic [5:0]         base;
    logic               leg;
  } stream_t;

  (* ram_style = "distributed" *) stream_t line_b [16];
  stream_t    stream_b;
  logic [3:0] line_write;
  object_t    stream_object;

  always_ff @(posedge clk) begin
    line_b[line_write] <= '{norm_b_2.pt, norm_b_2.eta, norm_b_2.phi, norm_b_2.charge,
                            norm_b_2.charge_valid, 6'd46 - 6'(shift_b_2), leg_b_2};
    stream_b   <= line_b[line_write + 4'd5];
    line_write <= line_write + 4'd1;
    if (rst)
      line_write <= '0;
  end

  always_comb begin
    stream_object              = '0;
    stream_object.pt           = stream_b.pt;
    stream_object.eta          = stream_b.eta;
    stream_object.phi          = stream_b.phi;
    stream_object.charge       = stream_b.charge;
    stream_object.charge_valid = stream_b.charge_valid;
  end

  // Transfer to the lanes with the last object of the pass
  logic                     transfer;
  object_t [LANES-1:0]      load_a;
  logic    [LANES-1:0][3:0] load_shift_a;
  logic    [LANES-1:0]      load_leg_a;

  assign transfer     = latch_2 && index_2 == 4'(LANES - 1);
  assign load_a       = {norm_a_2, line_a};
  assign load_shift_a = {shift_a_2, line_shift_a};
  assign load_leg_a   = {leg_a_2, line_leg_a};

  // Op decode at transfer
  logic [2:0] coll_a_2, coll_b_2;
  logic [1:0] mode_2;
  logic       removal_2, on_2, dr2_2;

  assign coll_a_2  = desc_2.op_word[2:0];
  assign coll_b_2  = desc_2.op_word[5:3];
  assign mode_2    = desc_2.op_word[7:6];
  assign removal_2 = desc_2.op_word[8];
  assign on_2      = mode_2 != 2'd0;
  assign dr2_2     = removal_2 || mode_2 == 2'd1;

  // What the reduction needs of each op. Ops 0 and 1 of the next event are
  // latched before this event's reduction at t = 88, so they are copied
  // aside at the transfer of op 2, which comes again only at t = 100.
  typedef struct packed {
    logic       valid;
    logic [1:0] tag;
    logic [7:0] colls;
    logic [3:0] clean_a;
    logic [3:0] clean_b;
    logic       counts;
  } op_meta_t;

  op_meta_t meta [OPS];
  op_meta_t meta_held [2];
  logic [7:0] colls_2;

  assign colls_2 = 8'(1) << coll_a_2 | 8'(1) << coll_b_2;

  always_ff @(posedge clk) begin
    for (int p = 0; p < OPS; p++)
      if (transfer && pass_2 == 3'(p))
        meta[p] <= '{1'b1, tag_2, colls_2, desc_2.op_word[14:11], desc_2.op_word[18:15],
                     on_2 && !removal_2};
    if (transfer && pass_2 == 3'd2)
      meta_held <= meta[0:1];
    if (rst)
      for (int p = 0; p < OPS; p++) begin
        meta[p].valid <= 1'b0;
        if (p < 2)
          meta_held[p].valid <= 1'b0;
      end
  end

  // Per-op constants for the later stages, alternating between two sets
  // so that an op keeps them while the next one enters stage 0
  logic        set_0;
  logic        op_bank [2];
  logic [1:0]  op_tag [2];
  logic [1:0]  op_removal_index [2];
  logic [2:0]  op_coll_b [2];

  always_ff @(posedge clk)
    if (transfer) begin
      op_bank[!set_0]          <= bank_2;
      op_tag[!set_0]           <= tag_2;
      op_removal_index[!set_0] <= desc_2.op_word[10:9];
      op_coll_b[!set_0]        <= coll_b_2;
    end

  // Stream, stage 0
  logic                run_0;
  logic [3:0]          column_0;
  logic [2:0]          op_0;
  logic                on_0, dr2_0, mt_0, same_0, removal_0;
  logic [1:0]          charge_rule_0;

  always_ff @(posedge clk) begin
    if (transfer) begin
      run_0         <= 1'b1;
      column_0      <= '0;
      set_0         <= !set_0;
      op_0          <= pass_2;
      on_0          <= on_2;
      dr2_0         <= dr2_2;
      mt_0          <= !removal_2 && mode_2 == 2'd3;
      same_0        <= coll_a_2 == coll_b_2;
      // a removal op with mode 0 is off and writes no mask
      removal_0     <= removal_2 && on_2;
      charge_rule_0 <= desc_2.op_word[20:19];
    end else begin
      column_0   <= column_0 + 4'd1;
      if (column_0 == 4'(LANES - 1))
        run_0 <= 1'b0;
    end
    if (rst) begin
      run_0 <= 1'b0;
      set_0 <= 1'b0;
    end
  end

  // Control pipeline, stages 1 to 9. The column itself is not carried,
  // only whether it is the first or the last of the op.
  typedef struct packed {
    logic       run;
    logic       first;
    logic       last;
    logic       set;
    logic [2:0] op;
    logic       dr2;
    logic       mt;
    logic       removal;
  } stage_ctl_t;

  stage_ctl_t ctl_0;
  stage_ctl_t ctl [1:9];

  assign ctl_0 = '{run_0, column_0 == 0, column_0 == 4'(LANES - 1), set_0, op_0, dr2_0, mt_0,
                   removal_0};

  always_ff @(posedge clk) begin
    ctl[1] <= ctl_0;
    for (int s = 2; s <= 9; s++)
      ctl[s] <= ctl[s-1];
    if (rst)
      for (int s = 1; s <= 9; s++)
        ctl[s].run <= 1'b0;
  end

  // The window is read from the descriptor as the first column of an op
  // enters stage 8, and held for its twelve columns. The bank of a running
  // op is never writable, so it reads the same as at the transfer.
  logic [3:0]  window_slot;
  logic [28:0] lo_8, hi_8;

  assign window_slot = {op_bank[ctl[7].set], ctl[7].op};

  always_ff @(posedge clk)
    if (ctl[7].run && ctl[7].first) begin
      lo_8 <= desc_lo[window_slot];
      hi_8 <= desc_hi[window_slot];
    end

  // Lanes and their tables
  logic [LANES-1:0][9:0]  tc_addr, td_addr;
  logic [LANES-1:0][17:0] tc_data, td_data;
  logic [LANES-1:0][17:0] delay_in, delay_out;
  logic [LANES-1:0]       hit;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    pair_lane #(.LANE(i)) lane (
      .clk,
      .load(transfer),
      .a_in(load_a[i]),
      .a_shift_in(load_shift_a[i]),
      .a_leg_in(load_leg_a[i]),
      .b(stream_object),
      .b_base(stream_b.base),
      .b_leg(stream_b.leg),
      .b_index(column_0),
      .on_0(run_0 && on_0),
      .dr2_0,
      .same_0,
      .charge_rule_0,
      .mt_3(ctl[3].mt),
      .dr2_3(ctl[3].dr2),
      .dr2_4(ctl[4].dr2),
      .dr2_7(ctl[7].dr2),
      .lo_8,
      .hi_8,
      .delay_in(delay_in[i]),
      .delay_out(delay_out[i]),
      .tc_addr(tc_addr[i]),
      .td_addr(td_addr[i]),
      .tc_data(tc_data[i]),
      .td_data(td_data[i]),
      .hit(hit[i])
    );
  end

  // Each table block serves two lanes, and so does each delay line block.
  // Yosys puts eight entries in LUT RAM unless told otherwise, so the block
  // RAM is forced.
  for (genvar k = 0; k < LANES / 2; k++) begin : g_table
    (* ram_style = "block" *) logic [35:0] delay_line [8];
    logic [35:0] delayed;

    always_ff @(posedge clk) begin
      delay_line[line_write[2:0]] <= {delay_in[2*k+1], delay_in[2*k]};
      delayed <= delay_line[line_write[2:0] + 3'd5];
    end

    assign delay_out[2*k]   = delayed[17:0];
    assign delay_out[2*k+1] = delayed[35:18];

    engine_rom #(.INIT(lane_tables_pkg::TC_INIT)) tc (
      .clk,
      .addr0(tc_addr[2*k]), .addr1(tc_addr[2*k+1]),
      .data0(tc_data[2*k]), .data1(tc_data[2*k+1])
    );
    engine_rom #(.INIT(lane_tables_pkg::TD_INIT)) td (
      .clk,
      .addr0(td_addr[2*k]), .addr1(td_addr[2*k+1]),
      .data0(td_data[2*k]), .data1(td_data[2*k+1])
    );
  end

  // Pass matrix, one row of 12 columns per lane, shifted in column order.
  // The next event's op 0 is evaluated while this event is reduced at
  // t = 88, so op 0 is shifted into its own line and copied with its last
  // column. Ops 1 to 4 of the next event come from t = 98 on.
  logic [LANES-1:0] line_0 [LANES];
  logic [LANES-1:0] rows [OPS][LANES];
  logic [LANES-1:0] mask_acc;
  logic             last_9;

  assign last_9 = ctl[9].last;

  // Columns removed by a B mask are masked as the rows are reduced. The
  // rows have no clear of their own: a clear per column would give each
  // column of twelve flip-flops its own LSR net, which ties flip-flops of
  // twelve lanes into one tile.
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (ctl[9].run && ctl[9].op == 3'd0)
        line_0[i] <= {hit[i], line_0[i][LANES-1:1]};
      if (ctl[9].run && ctl[9].op == 3'd0 && last_9)
        rows[0][i] <= {hit[i], line_0[i][LANES-1:1]};
    end
    for (int p = 1; p < OPS; p++)
      if (ctl[9].run && ctl[9].op == 3'(p))
        for (int i = 0; i < LANES; i++)
          rows[p][i] <= {hit[i], rows[p][i][LANES-1:1]};
  end

  // Removal mask, sent with the last column
  always_ff @(posedge clk) begin
    mask_wr.valid <= 1'b0;
    if (ctl[9].run) begin
      mask_acc <= ctl[9].first ? hit : mask_acc | hit;
      if (last_9 && ctl[9].removal) begin
        mask_wr.valid  <= 1'b1;
        mask_wr.tag    <= op_tag[ctl[9].set];
        mask_wr.index  <= op_removal_index[ctl[9].set];
        mask_wr.coll_b <= op_coll_b[ctl[9].set];
        mask_wr.mask   <= ctl[9].first ? hit : mask_acc | hit;
      end
    end
    if (rst)
      mask_wr.valid <= 1'b0;
  end

  // Reduction
  red_ctx_t red_1;

  (* keep *)
  always_ff @(posedge clk) begin
    red_1 <= red;
    // The masks are kept for the start cycle only, the cycle whose
    // reduction is used.
    if (!red.start || rst)
      red_1.mask <= '0;
    if (rst)
      red_1.start <= 1'b0;
  end

  logic                        start_2, start_3;
  logic [OPS-1:0]              counts_1, counts_2, counts_3;
  logic [OPS-1:0][LANES-1:0]   removed_a_1, removed_b_1, removed_a_2, removed_b_2;
  logic [OPS-1:0][LANES-1:0]   row_any_3;
  logic [2*OPS-1:0]            clean_data;

  always_comb
    for (int p = 0; p < OPS; p++) begin
      op_meta_t m;
      m = p < 2 ? meta_held[p] : meta[p];
      counts_1[p] = m.valid && m.tag == red_1.tag && m.counts && (m.colls & ~red_1.coll_good) == 0;
      clean_data[p]       = (m.clean_a & line_write) != 0;
      clean_data[OPS + p] = (m.clean_b & line_write) != 0;
    end

  // Whether object i is removed for an op is read from a clean table of
  // 16 words, addressed by the four mask bits of object i. Word w holds, for
  // every op and side, whether w meets the op's clean select. We rewrite
  // one word a cycle with the B line's write counter, so the tables follow
  // the op descriptors 16 cycles behind. That is well inside the schedule,
  // because op 4 is latched more than 21 cycles before the reduction, or
  // its last column would miss it.
  for (genvar i = 0; i < LANES; i++) begin : g_clean
    (* ram_style = "distributed" *) logic [2*OPS-1:0] clean_table [16];
    logic [NUM_REMOVALS-1:0] removal_bits;
    logic [2*OPS-1:0]        removed;

    always_ff @(posedge clk)
      clean_table[line_write] <= clean_data;

    for (genvar r = 0; r < NUM_REMOVALS; r++) begin : g_removal
      assign removal_bits[r] = red_1.mask[r][i];
    end

    assign removed = clean_table[removal_bits];

    for (genvar p = 0; p < OPS; p++) begin : g_op
      assign removed_a_1[p][i] = removed[p];
      assign removed_b_1[p][i] = removed[OPS + p];
    end
  end

  always_ff @(posedge clk) begin
    start_2     <= red_1.start;
    counts_2    <= counts_1;
    removed_a_2 <= removed_a_1;
    removed_b_2 <= removed_b_1;
    if (rst)
      start_2 <= 1'b0;
  end

  always_ff @(posedge clk) begin
    start_3  <= start_2;
    counts_3 <= counts_2;
    for (int p = 0; p < OPS; p++)
      for (int i = 0; i < LANES; i++)
        // written as an AND, which keeps yosys from making the mask a
        // reset of its own, as every flip-flop of a tile shares one LSR
        row_any_3[p][i] <= |(rows[p][i] & ~removed_b_2[p]) && !removed_a_2[p][i];
    if (rst)
      start_3 <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start_3)
      for (int p = 0; p < OPS; p++)
        cond[p] <= counts_3[p] && |row_any_3[p];
    if (rst)
      cond <= '0;
  end

endmodule
