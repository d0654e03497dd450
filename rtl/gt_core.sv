// Core domain: object store, slot control, four pair engines and the cut array.
// The store broadcasts each event to the engines and the cut array through one
// more register stage and hands the cut array a clean context and the engines
// a reduction context. The condition bits, sampled four cycles after the
// reduction context, are packed with the event's flags into the result that
// the output domain reads. Register requests for the core pass through one
// register stage per unit, which decodes its own range.
module gt_core
  import gt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  link_obj_t            obj [NUM_LINKS],
  input  link_evt_t            evt [NUM_LINKS],
  input  logic [NUM_LINKS-1:0] link_healthy,

  input  logic                 slot_marker_tg,
  input  logic                 ec0_tg,
  input  logic                 sent_tg,
  input  logic                 sent_bank,

  output event_result_t        result,
  output logic                 result_tg,
  output logic [1:0]           bank_writable,

  input  reg_req_t             reg_req,
  output reg_rsp_t             reg_rsp
);

  // local resets and bank flags
  // Each unit gets its own registered copy of the reset and of the writable
  // bank flags, placed beside it, instead of one net across the die. All of
  // the core leaves reset on the same edge, one cycle after rst. A bank only
  // stops being writable on a swap request, which is itself a bus access, so
  // a copy one cycle late never lets a write through.
  localparam int UNITS = NUM_ENGINES + 2;
  localparam int CUT_UNIT = NUM_ENGINES;
  localparam int STORE_UNIT = NUM_ENGINES + 1;

  logic       unit_rst [UNITS];
  logic [1:0] unit_writable [UNITS];
  logic [1:0] bank_writable_store;

  for (genvar u = 0; u < UNITS; u++) begin : g_local
    logic rst_copy = 1'b1;

    (* keep *)
    always_ff @(posedge clk) rst_copy <= rst;

    assign unit_rst[u] = rst_copy;
  end

  for (genvar u = 0; u < STORE_UNIT; u++) begin : g_flags
    logic [1:0] writable_copy;

    (* keep *)
    always_ff @(posedge clk) writable_copy <= bank_writable_store;

    assign unit_writable[u] = writable_copy;
  end

  assign unit_writable[STORE_UNIT] = bank_writable_store;

  assign bank_writable = bank_writable_store;

  // register stages
  // The core's range is split on registered copies of the bus, one stage per
  // engine, one for the cut array, one for the global registers and one that
  // refuses addresses that no unit decodes.
  localparam int STAGES = NUM_ENGINES + 3;
  localparam int CUT_STAGE = NUM_ENGINES;
  localparam int GLOBAL_STAGE = NUM_ENGINES + 1;
  localparam int STRAY_STAGE = NUM_ENGINES + 2;

  reg_rsp_t    stage_rsp      [STAGES];
  logic [19:0] stage_addr     [STAGES];
  logic        stage_selected [STAGES];
  reg_req_t    stage_req      [STAGES];
  reg_rsp_t    unit_rsp       [STAGES];

  function automatic logic in_engine(logic [19:0] addr, int engine);
    return addr[19:10] == 10'h004 && addr[8:7] == 2'(engine);
  endfunction

  function automatic logic in_cuts(logic [19:0] addr);
    return addr[19:12] == 8'h02 || addr[19:9] == 11'h018;
  endfunction

  function automatic logic in_global(logic [19:0] addr);
    return addr[19:8] == 12'h000;
  endfunction

  function automatic logic in_core_unit(logic [19:0] addr);
    logic hit;
    hit = in_cuts(addr) || in_global(addr);
    for (int e = 0; e < NUM_ENGINES; e++)
      hit = hit || in_engine(addr, e);
    return hit;
  endfunction

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int UNIT = s < NUM_ENGINES ? s : s == CUT_STAGE ? CUT_UNIT : STORE_UNIT;

    reg_stage u_stage (
      .clk      (clk),
      .rst      (unit_rst[UNIT]),
      .up_req   (reg_req),
      .up_rsp   (stage_rsp[s]),
      .addr     (stage_addr[s]),
      .selected (stage_selected[s]),
      .unit_req (stage_req[s]),
      .unit_rsp (unit_rsp[s])
    );

    if (s < NUM_ENGINES) begin : g_select
      assign stage_selected[s] = in_engine(stage_addr[s], s);
    end else if (s == CUT_STAGE) begin : g_select
      assign stage_selected[s] = in_cuts(stage_addr[s]);
    end else if (s == GLOBAL_STAGE) begin : g_select
      assign stage_selected[s] = in_global(stage_addr[s]);
    end else begin : g_select
      assign stage_selected[s] = !in_core_unit(stage_addr[s]);
    end
  end

  assign unit_rsp[STRAY_STAGE] = '{ack: stage_req[STRAY_STAGE].req, err: 1'b1, rdata: '0};

  reg_rsp_t merged_rsp;

  always_comb begin
    merged_rsp = '0;
    for (int s = 0; s < STAGES; s++)
      if (stage_rsp[s].ack) merged_rsp = stage_rsp[s];
  end

  assign reg_rsp = merged_rsp;

  // refused menu writes, counted by the store
  logic [NUM_ENGINES:0] refused;
  logic                 menu_refused;

  for (genvar s = 0; s <= CUT_STAGE; s++) begin : g_refused
    always_ff @(posedge clk)
      refused[s] <= !unit_rst[s < NUM_ENGINES ? s : CUT_UNIT]
                    && unit_rsp[s].ack && unit_rsp[s].err && stage_req[s].we;
  end

  always_ff @(posedge clk)
    if (unit_rst[STORE_UNIT]) menu_refused <= 1'b0;
    else                      menu_refused <= refused != '0;

  // removals enabled per bank, seen on their way to the engines
  // Each engine's descriptor writes are watched at its own stage, with the
  // same bank flags that the engine checks.
  logic [NUM_REMOVALS-1:0] engine_removals [NUM_ENGINES][2];
  logic [NUM_REMOVALS-1:0] removals_enabled [2];

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_removal
    logic [1:0] removal_op [2][NUM_PASSES];
    logic       removal_on [2][NUM_PASSES];
    reg_req_t   request;
    logic [2:0] op;
    logic       removal_write;

    assign request       = stage_req[e];
    assign op            = request.addr[5:3];
    assign removal_write = request.req && request.we && request.addr[2:0] == 3'd0
                           && !request.addr[6] && 32'(op) < NUM_PASSES && unit_writable[e][request.addr[9]];

    // Not reset, because it mirrors descriptor memories that keep their
    // contents through a core reset.
    initial begin
      for (int b = 0; b < 2; b++)
        for (int k = 0; k < NUM_PASSES; k++) begin
          removal_on[b][k] = 1'b0;
          removal_op[b][k] = '0;
        end
    end

    always_ff @(posedge clk) begin
      if (removal_write) begin
        removal_on[request.addr[9]][op] <= request.wdata[8] && request.wdata[7:6] != 2'd0;
        removal_op[request.addr[9]][op] <= request.wdata[10:9];
      end
    end

    always_comb begin
      for (int b = 0; b < 2; b++) begin
        engine_removals[e][b] = '0;
        for (int k = 0; k < NUM_PASSES; k++)
          if (removal_on[b][k])
            engine_removals[e][b][removal_op[b][k]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      removals_enabled[b] = '0;
      for (int e = 0; e < NUM_ENGINES; e++)
        removals_enabled[b] |= engine_removals[e][b];
    end
  end

  // object store and slot control
  bcast_ctl_t    store_ctl;
  object_t [7:0] store_obj;
  red_ctx_t      store_red, store_clean;
  mask_wr_t      mask_wr [NUM_ENGINES];
  event_result_t red_info;

  object_store u_store (
    .clk              (clk),
    .rst              (unit_rst[STORE_UNIT]),
    .obj              (obj),
    .evt              (evt),
    .link_healthy     (link_healthy),
    .slot_marker_tg   (slot_marker_tg),
    .ec0_tg           (ec0_tg),
    .sent_tg          (sent_tg),
    .sent_bank        (sent_bank),
    .removals_enabled (removals_enabled),
    .menu_refused     (menu_refused),
    .mask_wr          (mask_wr),
    .bc_ctl           (store_ctl),
    .bc_obj           (store_obj),
    .red              (store_red),
    .clean            (store_clean),
    .red_info         (red_info),
    .bank_writable    (bank_writable_store),
    .reg_req          (stage_req[GLOBAL_STAGE]),
    .reg_rsp          (unit_rsp[GLOBAL_STAGE])
  );

  // The broadcast is registered once more here on its way across the die,
  // in one copy for each engine and one for the cut array. The copies are
  // kept, because synthesis would merge them into one register whose nets
  // crowd the middle of the die. The contexts are not registered, so that
  // consumers see them one cycle earlier against their broadcast, at t = 60
  // and t = 88 of their own count.
  for (genvar u = 0; u <= NUM_ENGINES; u++) begin : g_unit
    bcast_ctl_t    ctl;
    object_t [7:0] objects;

    (* keep *)
    always_ff @(posedge clk) begin
      if (unit_rst[u < NUM_ENGINES ? u : CUT_UNIT])
        ctl <= '0;
      else
        ctl <= store_ctl;
      objects <= store_obj;
    end
  end

  // engines
  logic [NUM_ENGINES-1:0][4:0] engine_cond;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    pair_engine #(.ENGINE (e)) u_engine (
      .clk           (clk),
      .rst           (unit_rst[e]),
      .bc_ctl        (g_unit[e].ctl),
      .bc_obj        (g_unit[e].objects),
      .red           (store_red),
      .bank_writable (unit_writable[e]),
      .reg_req       (stage_req[e]),
      .reg_rsp       (unit_rsp[e]),
      .mask_wr       (mask_wr[e]),
      .cond          (engine_cond[e])
    );
  end

  // cut array
  logic [NUM_CUTS-1:0] cut_cond;

  // The cut array takes the clean context at t = 60 and holds its conditions
  // from t = 83 until after the engines' conditions are sampled.
  cut_array u_cuts (
    .clk           (clk),
    .rst           (unit_rst[CUT_UNIT]),
    .bc_ctl        (g_unit[NUM_ENGINES].ctl),
    .bc_obj        (g_unit[NUM_ENGINES].objects),
    .red           (store_clean),
    .bank_writable (unit_writable[CUT_UNIT]),
    .reg_req       (stage_req[CUT_STAGE]),
    .reg_rsp       (unit_rsp[CUT_STAGE]),
    .cond          (cut_cond)
  );

  // condition vector and event result
  localparam int SAMPLE_DELAY = 4;

  logic [SAMPLE_DELAY:0] red_delay;
  event_result_t         info_hold;

  // The toggle is not reset: clearing it would look like a new result to
  // the output domain.
  initial result_tg = 1'b0;

  always_ff @(posedge clk) begin
    if (unit_rst[STORE_UNIT]) begin
      red_delay <= '0;
      result    <= '0;
    end else begin
      red_delay <= {red_delay[SAMPLE_DELAY-1:0], store_red.start};
      if (red_delay[SAMPLE_DELAY-1]) begin
        result            <= info_hold;
        result.cond       <= '0;
        result.cond[63:0] <= cut_cond;
        for (int e = 0; e < NUM_ENGINES; e++)
          result.cond[64 + 5*e +: 5] <= engine_cond[e];
        result.cond[87:84] <= info_hold.link_good;
        result.cond[88]    <= 1'b1;
        result_tg          <= !result_tg;
      end
    end
  end

  // event flags travel beside the reduction context
  always_ff @(posedge clk) begin
    if (store_red.start)
      info_hold <= red_info;
  end

endmodule
