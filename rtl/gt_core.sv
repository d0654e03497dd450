// Core domain: object store, slot control, four pair engines and the cut array.
// The store broadcasts each event to the engines and the cut array through one
// more register stage and hands the cut array a clean context and the engines
// a reduction context. The condition bits, sampled four cycles after the
// reduction context, are packed with the event's flags into the result that
// the output domain reads. Register requests for the core are split here
// between the global registers, the engines and the cut array.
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

  // register routing
  logic     sel_global, sel_cut;
  logic [NUM_ENGINES-1:0] sel_engine;
  reg_req_t global_req, cut_req;
  reg_req_t engine_req [NUM_ENGINES];
  reg_rsp_t global_rsp, cut_rsp;
  reg_rsp_t engine_rsp [NUM_ENGINES];

  always_comb begin
    sel_global = reg_req.addr[19:8] == 12'h000;
    sel_cut    = reg_req.addr[19:12] == 8'h02 || reg_req.addr[19:9] == 11'h018;
    for (int e = 0; e < NUM_ENGINES; e++)
      sel_engine[e] = reg_req.addr[19:10] == 10'h004 && reg_req.addr[8:7] == e[1:0];

    global_req     = reg_req;
    global_req.req = reg_req.req && sel_global;
    cut_req        = reg_req;
    cut_req.req    = reg_req.req && sel_cut;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      engine_req[e]     = reg_req;
      engine_req[e].req = reg_req.req && sel_engine[e];
    end
  end

  // Unrouted requests inside the core's ranges answer err at once.
  logic     stray_ack;
  reg_rsp_t merged_rsp;

  always_ff @(posedge clk) begin
    if (rst)
      stray_ack <= 1'b0;
    else
      stray_ack <= reg_req.req && !stray_ack && !sel_global && !sel_cut && sel_engine == '0;
  end

  always_comb begin
    merged_rsp = '0;
    if (global_rsp.ack) merged_rsp = global_rsp;
    if (cut_rsp.ack)    merged_rsp = cut_rsp;
    for (int e = 0; e < NUM_ENGINES; e++)
      if (engine_rsp[e].ack) merged_rsp = engine_rsp[e];
    if (stray_ack) begin
      merged_rsp.ack = 1'b1;
      merged_rsp.err = 1'b1;
    end
  end

  assign reg_rsp = merged_rsp;

  logic menu_refused;
  assign menu_refused = merged_rsp.ack && merged_rsp.err && reg_req.we && (sel_cut || sel_engine != '0);

  // removals enabled per bank, seen on their way to the engines
  logic [1:0] removal_op    [2][NUM_ENGINES*NUM_PASSES];
  logic       removal_on    [2][NUM_ENGINES*NUM_PASSES];
  logic [NUM_REMOVALS-1:0] removals_enabled [2];

  logic [4:0] snoop_op;

  assign snoop_op = 5'(reg_req.addr[8:7]) * 5'(NUM_PASSES) + 5'(reg_req.addr[6:3]);

  // Not reset, because it mirrors descriptor memories that keep their
  // contents through a core reset.
  initial begin
    for (int b = 0; b < 2; b++)
      for (int k = 0; k < NUM_ENGINES*NUM_PASSES; k++) begin
        removal_on[b][k] = 1'b0;
        removal_op[b][k] = '0;
      end
  end

  always_ff @(posedge clk) begin
    if (reg_req.req && reg_req.we && sel_engine != '0 && reg_req.addr[2:0] == 3'd0
                 && 32'(reg_req.addr[6:3]) < NUM_PASSES && bank_writable[reg_req.addr[9]]) begin
      removal_on[reg_req.addr[9]][snoop_op] <= reg_req.wdata[8] && reg_req.wdata[7:6] != 2'd0;
      removal_op[reg_req.addr[9]][snoop_op] <= reg_req.wdata[10:9];
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      removals_enabled[b] = '0;
      for (int k = 0; k < NUM_ENGINES*NUM_PASSES; k++)
        if (removal_on[b][k])
          removals_enabled[b][removal_op[b][k]] = 1'b1;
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
    .rst              (rst),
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
    .bank_writable    (bank_writable),
    .reg_req          (global_req),
    .reg_rsp          (global_rsp)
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
      if (rst)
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
      .rst           (rst),
      .bc_ctl        (g_unit[e].ctl),
      .bc_obj        (g_unit[e].objects),
      .red           (store_red),
      .bank_writable (bank_writable),
      .reg_req       (engine_req[e]),
      .reg_rsp       (engine_rsp[e]),
      .mask_wr       (mask_wr[e]),
      .cond          (engine_cond[e])
    );
  end

  // cut array
  logic [NUM_CUTS-1:0] cut_cond;

  // The cut array takes the clean context at t = 60 and holds its conditions
  // from t = 80 until after the engines' conditions are sampled.
  cut_array u_cuts (
    .clk           (clk),
    .rst           (rst),
    .bc_ctl        (g_unit[NUM_ENGINES].ctl),
    .bc_obj        (g_unit[NUM_ENGINES].objects),
    .red           (store_clean),
    .bank_writable (bank_writable),
    .reg_req       (cut_req),
    .reg_rsp       (cut_rsp),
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
    if (rst) begin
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
