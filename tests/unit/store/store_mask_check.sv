// Engines' removal mask writes against the store's context points

module store_mask_check
  import gt_pkg::*;
(
  input logic                        clk,
  input logic                        rst,
  input mask_wr_t                    mask_wr [NUM_ENGINES],
  input logic [NUM_ENGINES-1:0]      engine_load,
  input logic [NUM_ENGINES-1:0][2:0] engine_op,
  input logic                        slot_start,
  input logic [1:0]                  read_slot,
  input logic                        clean_point,
  input logic                        reduce,
  input logic                        slot_cut
);

  // A write at the store's port is in mask_in a cycle later and in the
  // flags a cycle after that. Each context is built from the flags in the
  // cycle before its point, so a write must arrive three cycles before it.
  localparam int AHEAD = 3;
  localparam int NONE  = 1 << 30;

  typedef logic [1:0] tag_t;

  // op of each engine's mask in flight
  // The op is taken as the engine loads its mask register and held until
  // its next mask, at least one op of twelve cycles later, so the store may
  // see the write up to eleven cycles after the engine sent it.
  logic [2:0] sent_op [NUM_ENGINES];

  always_ff @(posedge clk)
    for (int e = 0; e < NUM_ENGINES; e++)
      if (engine_load[e])
        sent_op[e] <= engine_op[e];

  // disturbed slots
  // A marker off the count or a store reset cuts a slot short, and its
  // records are flagged. Every tag live at that time and the tags of the
  // next two slots are left unchecked.
  logic [6:0]       window;
  logic [3:0]       disturbed;

  // tag state, from the tag's slot start to its reduction
  int               now;
  logic [3:0]       live, clean_taken;
  int               latest [4];
  int               latest_early [4];
  int               clean_deadline [4];
  int               red_deadline [4];

  // results
  int writes, early_writes, unchecked, late_writes;
  int red_margin, clean_margin;

  initial begin
    now          = 0;
    live         = '0;
    clean_taken  = '0;
    disturbed    = '1;
    window       = '0;
    writes       = 0;
    early_writes = 0;
    unchecked    = 0;
    late_writes  = 0;
    red_margin   = NONE;
    clean_margin = NONE;
    for (int g = 0; g < 4; g++) begin
      latest[g]         = -NONE;
      latest_early[g]   = -NONE;
      clean_deadline[g] = 0;
      red_deadline[g]   = 0;
    end
  end

  function automatic int min_of(int a, int b);
    return a < b ? a : b;
  endfunction

  // The checker's own state is updated in place, so a write in the cycle
  // of a context point counts against that point.
  always @(posedge clk) begin
    automatic tag_t red_tag = read_slot - 1'b1;

    // writes at the store's port
    for (int e = 0; e < NUM_ENGINES; e++)
      if (mask_wr[e].valid && !rst) begin
        automatic tag_t g = mask_wr[e].tag;
        automatic logic [2:0] op = sent_op[e];
        automatic bit early = op <= 3'd1;

        writes++;
        if (early)
          early_writes++;
        if (disturbed[g] || !live[g] && window != '0) begin
          unchecked++;
        end else if (!live[g]) begin
          late_writes++;
          $error("mask deadline: engine %0d op %0d mask for tag %0d reached the store %0d cycles after its reduction context took the flags",
                 e, op, g, now - red_deadline[g]);
        end else begin
          if (early && clean_taken[g]) begin
            late_writes++;
            $error("mask deadline: engine %0d op %0d mask for tag %0d reached the store %0d cycles after its clean context took the flags",
                   e, op, g, now - clean_deadline[g]);
          end
          latest[g] = now;
          if (early)
            latest_early[g] = now;
        end
      end

    // clean context of the event being read
    if (clean_point && live[read_slot] && !disturbed[read_slot]) begin
      clean_deadline[read_slot] = now - AHEAD;
      clean_taken[read_slot]    = 1'b1;
      if (latest_early[read_slot] != -NONE) begin
        clean_margin = min_of(clean_margin, clean_deadline[read_slot] - latest_early[read_slot]);
        if (latest_early[read_slot] > clean_deadline[read_slot]) begin
          late_writes++;
          $error("mask deadline: op 0 or 1 mask for tag %0d reached the store %0d cycles after its clean context took the flags",
                 read_slot, latest_early[read_slot] - clean_deadline[read_slot]);
        end
      end
    end

    // reduction context of the event before
    if (reduce && live[red_tag]) begin
      red_deadline[red_tag] = now - AHEAD;
      live[red_tag]         = 1'b0;
      if (latest[red_tag] != -NONE && !disturbed[red_tag]) begin
        red_margin = min_of(red_margin, red_deadline[red_tag] - latest[red_tag]);
        if (latest[red_tag] > red_deadline[red_tag]) begin
          late_writes++;
          $error("mask deadline: mask for tag %0d reached the store %0d cycles after its reduction context took the flags",
                 red_tag, latest[red_tag] - red_deadline[red_tag]);
        end
      end
    end

    if (window != '0)
      window--;
    if (rst || slot_cut) begin
      window    = 7'd126;
      disturbed = '1;
    end

    if (slot_start) begin
      live[read_slot]         = 1'b1;
      clean_taken[read_slot]  = 1'b0;
      latest[read_slot]       = -NONE;
      latest_early[read_slot] = -NONE;
      disturbed[read_slot]    = window != '0;
    end

    if (rst)
      live = '0;
    now++;
  end

  final begin
    if (writes == 0)
      $display("RESULT mask deadline: no mask writes");
    else
      $display("RESULT mask deadline: %0d writes, %0d of ops 0 and 1, %0d unchecked in disturbed slots, %0d late, smallest margin %0s to the reduction context and %0s to the clean context",
               writes, early_writes, unchecked, late_writes,
               red_margin == NONE ? "none" : $sformatf("%0d", red_margin),
               clean_margin == NONE ? "none" : $sformatf("%0d", clean_margin));
  end

endmodule

bind gt_core store_mask_check mask_check (
  .clk,
  .rst         (u_store.rst),
  .mask_wr     (u_store.mask_wr),
  .engine_load ({g_engine[3].u_engine.ctl[9].run && g_engine[3].u_engine.ctl[9].last && g_engine[3].u_engine.ctl[9].removal,
                 g_engine[2].u_engine.ctl[9].run && g_engine[2].u_engine.ctl[9].last && g_engine[2].u_engine.ctl[9].removal,
                 g_engine[1].u_engine.ctl[9].run && g_engine[1].u_engine.ctl[9].last && g_engine[1].u_engine.ctl[9].removal,
                 g_engine[0].u_engine.ctl[9].run && g_engine[0].u_engine.ctl[9].last && g_engine[0].u_engine.ctl[9].removal}),
  .engine_op   ({g_engine[3].u_engine.ctl[9].op, g_engine[2].u_engine.ctl[9].op,
                 g_engine[1].u_engine.ctl[9].op, g_engine[0].u_engine.ctl[9].op}),
  .slot_start  (u_store.slot_start),
  .read_slot   (u_store.read_slot),
  .clean_point (u_store.clean_point),
  .reduce      (u_store.reduce),
  .slot_cut    (u_store.slot_cut)
);
