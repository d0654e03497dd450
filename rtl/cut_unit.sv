// One cut unit of the single-object cut array.
//
// The unit cuts one object per cycle in three stages, P (φ window, charge
// rule, collection select, word 2 of the set), T (pT and quality, word 0)
// and E (η and isolation, word 1), and the object's fields reach each stage
// in its own cycle. Each word of the working set is loaded from block RAM in
// the cycle before the first object of the set's window reaches its stage,
// so the three words switch one cycle apart. Sets 0 to 3 leave their pass
// bits in a 16x4 LUT RAM, and during the set 4 window the combiner counts,
// one object per cycle, how many objects meet each of the 15 leg subsets.
module cut_unit import gt_pkg::*; (
  input  logic        clk,

  // threshold set words, loaded one at a time
  input  logic [35:0] set_data,
  input  logic [2:0]  set_load,

  // φ, charge and valid at stage P, pT and quality a cycle later, η and
  // isolation a cycle after that, η and φ with inverted sign bits
  input  object_t     obj_first,
  input  object_t     obj_second,

  // flag stage, with the removal masks and link flags one cycle ahead
  input  logic        vec_write,
  input  logic [3:0]  vec_index,
  input  logic [3:0]  coll_capture,
  input  logic [NUM_REMOVALS-1:0] mask_bits,
  input  logic        good_first,
  input  logic        good_second,

  // combiner word
  input  logic [35:0] conf_data,
  input  logic [1:0]  conf_load,
  input  logic        conf_any,

  input  logic        cond_clear,
  input  logic        cond_update,
  output logic        cond
);

  // working set, register words 0 to 2 with the φ wrap flag in word 2 bit 30
  logic [2:0][31:0] working;

  for (genvar w = 0; w < 3; w++) begin : g_word
    always_ff @(posedge clk)
      if (set_load[w]) working[w] <= set_data[31:0];
  end

  logic [15:0] pt_min, qual_lut;
  logic [13:0] eta_lo, eta_hi;
  logic [3:0]  iso_max;
  logic [12:0] phi_lo, phi_hi;
  logic [1:0]  charge_rule;
  logic        coll_select, set_enable, phi_wrap;

  assign {qual_lut, pt_min}            = working[0];
  assign {iso_max, eta_hi, eta_lo}     = working[1];
  assign {phi_wrap, set_enable, coll_select, charge_rule, phi_hi, phi_lo} = working[2][30:0];

  // stage P
  logic       phi_lo_ok, phi_above_hi, phi_ok, charge_ok, p_ok, p_coll;
  object_t    obj_p;

  cut_chain #(
    .COMPARES (2),
    .WIDTH    ({5'd13, 5'd13}),
    .SIGNED   (2'b11),
    .ABOVE    (2'b10)
  ) phi_chain (
    .sel    (coll_select),
    .limit  ({16'(phi_hi), 16'(phi_lo)}),
    .first  ({2{16'(obj_first.phi)}}),
    .second ({2{16'(obj_second.phi)}}),
    .result ({phi_above_hi, phi_lo_ok})
  );

  assign obj_p  = coll_select ? obj_second : obj_first;
  assign phi_ok = phi_wrap ? phi_lo_ok || !phi_above_hi : phi_lo_ok && !phi_above_hi;

  always_comb
    case (charge_rule)
      2'd0:    charge_ok = 1'b1;
      2'd1:    charge_ok = obj_p.charge_valid && !obj_p.charge;
      2'd2:    charge_ok = obj_p.charge_valid && obj_p.charge;
      default: charge_ok = 1'b0;
    endcase

  always_ff @(posedge clk) begin
    p_ok   <= set_enable && charge_ok && obj_p.valid && phi_ok;
    p_coll <= coll_select;
  end

  // stage T
  logic       pt_ok, t_ok, t_coll;

  cut_chain #(
    .COMPARES (1),
    .WIDTH    (5'd16),
    .SIGNED   (1'b0),
    .ABOVE    (1'b0)
  ) pt_chain (
    .sel    (p_coll),
    .limit  (pt_min),
    .first  (obj_first.pt),
    .second (obj_second.pt),
    .result (pt_ok)
  );

  // quality table lookup
  // The 16-to-1 multiplexer is built from 4-to-1 steps of two LUT4 cells
  // each. They are instantiated because the mapper builds it from 2-to-1
  // multiplexers, two LUTs more a unit. The first LUT of a step passes
  // select bit 0 on when bit 1 is set, so that the second can pick from the
  // other pair.
  function automatic logic [15:0] step_init(bit second);
    logic [15:0] init;
    for (int n = 0; n < 16; n++) begin
      logic a, b, c, d;
      {d, c, b, a} = 4'(n);
      if (second) init[n] = b ? (a ? d : c) : a;
      else        init[n] = b ? a : (a ? d : c);
    end
    return init;
  endfunction

  logic [3:0] quality, quarter_low, quarter_out;
  logic       table_low, qual_ok;

  assign quality = p_coll ? obj_second.quality : obj_first.quality;

  for (genvar j = 0; j < 4; j++) begin : g_quarter
    LUT4 #(.INIT(step_init(1'b0))) low_i (
      .A (quality[0]), .B (quality[1]), .C (qual_lut[4 * j]), .D (qual_lut[4 * j + 1]),
      .Z (quarter_low[j])
    );
    LUT4 #(.INIT(step_init(1'b1))) out_i (
      .A (quarter_low[j]), .B (quality[1]), .C (qual_lut[4 * j + 2]), .D (qual_lut[4 * j + 3]),
      .Z (quarter_out[j])
    );
  end

  LUT4 #(.INIT(step_init(1'b0))) table_low_i (
    .A (quality[2]), .B (quality[3]), .C (quarter_out[0]), .D (quarter_out[1]),
    .Z (table_low)
  );
  LUT4 #(.INIT(step_init(1'b1))) table_out_i (
    .A (table_low), .B (quality[3]), .C (quarter_out[2]), .D (quarter_out[3]),
    .Z (qual_ok)
  );

  always_ff @(posedge clk) begin
    t_ok   <= p_ok && pt_ok && qual_ok;
    t_coll <= p_coll;
  end

  // stage E
  logic eta_lo_ok, eta_above_hi, iso_above_max;

  cut_chain #(
    .COMPARES (3),
    .WIDTH    ({5'd4, 5'd14, 5'd14}),
    .SIGNED   (3'b011),
    .ABOVE    (3'b110)
  ) eta_chain (
    .sel    (t_coll),
    .limit  ({16'(iso_max), 16'(eta_hi), 16'(eta_lo)}),
    .first  ({16'(obj_first.isolation), {2{16'(obj_first.eta)}}}),
    .second ({16'(obj_second.isolation), {2{16'(obj_second.eta)}}}),
    .result ({iso_above_max, eta_above_hi, eta_lo_ok})
  );

  // flag stage
  logic pass_bit, coll;

  always_ff @(posedge clk) begin
    pass_bit <= t_ok && eta_lo_ok && !eta_above_hi && !iso_above_max;
    coll     <= t_coll;
  end

  // pass bits of sets 0 to 3, one word per object
  // Every pass shifts its bit in at the top of the object's word, so after
  // pass 3 bit s holds set s. The RAM has one write enable for all four
  // bits, and the shift needs no multiplexer to keep the other three.
  logic [3:0] vector [12];
  logic [3:0] vector_word;
  logic [3:0] vector_coll;

  assign vector_word = vector[vec_index];

  for (genvar s = 0; s < 4; s++) begin : g_vector
    always_ff @(posedge clk)
      if (coll_capture[s]) vector_coll[s] <= coll;
  end

  always_ff @(posedge clk)
    if (vec_write) vector[vec_index] <= {pass_bit, vector_word[3:1]};

  // combiner word
  logic [3:0][2:0] leg_code;
  logic            cond_enable;
  logic [3:0]      clean_first, clean_second;

  // Bit 16 flags R above 4 on a subset of word 2. Word 1 has its own flag
  // folded into the LFSR start of leg 0.
  always_ff @(posedge clk) begin
    if (conf_load[0]) begin
      {clean_second[0], clean_first, leg_code} <= {conf_data[35:31], conf_data[29:18]};
      cond_enable <= conf_data[30] && !conf_data[16];
    end
    if (conf_load[1]) clean_second[3:1] <= conf_data[20:18];
  end

  // members of each set and of each leg, for the object of this cycle
  // The keep and leg bits are registered and the member bits kept, because
  // the LUT mapper otherwise copies each of them into all of its users.
  logic            keep_first, keep_second;
  logic [4:0]      set_bit, set_coll;
  (* keep *) logic [4:0] member;
  logic [3:0]      leg_next, leg;

  always_ff @(posedge clk) begin
    keep_first  <= good_first && !(|(clean_first & mask_bits));
    keep_second <= good_second && !(|(clean_second & mask_bits));
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      set_bit[s]  = vector_word[s];
      set_coll[s] = vector_coll[s];
    end
    set_bit[4]  = pass_bit;
    set_coll[4] = coll;
    for (int s = 0; s < 5; s++)
      member[s] = set_bit[s] && (set_coll[s] ? keep_second : keep_first);
  end

  // Each leg picks its set by a code from the register port: 0 to 3 for
  // sets 0 to 3, 5 for set 4 and 4 for no set. A 4-to-1 step and one LUT
  // then make the pick in three LUT4 cells, where the mapper needs four.
  function automatic logic [15:0] pick_init();
    logic [15:0] init;
    for (int n = 0; n < 16; n++) begin
      logic a, b, c, d;
      {d, c, b, a} = 4'(n);
      init[n] = b ? c && d : a;
    end
    return init;
  endfunction

  for (genvar l = 0; l < 4; l++) begin : g_leg
    logic low, four;

    LUT4 #(.INIT(step_init(1'b0))) low_i (
      .A (leg_code[l][0]), .B (leg_code[l][1]), .C (member[0]), .D (member[1]),
      .Z (low)
    );
    LUT4 #(.INIT(step_init(1'b1))) four_i (
      .A (low), .B (leg_code[l][1]), .C (member[2]), .D (member[3]),
      .Z (four)
    );
    LUT4 #(.INIT(pick_init())) pick_i (
      .A (four), .B (leg_code[l][2]), .C (leg_code[l][0]), .D (member[4]),
      .Z (leg_next[l])
    );
  end

  always_ff @(posedge clk)
    leg <= leg_next;

  // Subsets of two or more legs count in a 4-bit shift register. The four
  // combiner loads shift in R[S] ones ahead of zeros, and every hit shifts in
  // a zero, because the combiner memory reads as zero outside the loads. The
  // top bit clears after R[S] hits, so no comparison with R is needed.
  function automatic int preset_bit(int s);
    case (s)
      3:       return 0;
      5:       return 1;
      6:       return 2;
      7:       return 3;
      default: return s;
    endcase
  endfunction

  logic [15:1] met;

  for (genvar s = 1; s < 16; s++) begin : g_subset
    logic hit;

    assign hit = |(leg & 4'(s));

    if ($countones(s) > 1) begin : g_multi
      logic [3:0] count;

      always_ff @(posedge clk)
        if (conf_any || hit)
          count <= {count[2:0], conf_data[preset_bit(s)]};

      assign met[s] = !count[3];
    end else begin : g_single
      // Single legs count to 12 in a 4-bit LFSR that stops at its target.
      // The four combiner loads shift in the state that lies R[S] steps
      // before the target, one bit each, so only the feedback bit needs a
      // multiplexer.
      localparam int LEG = $clog2(s);

      logic [3:0] state;

      assign met[s] = state == 4'b0001;

      always_ff @(posedge clk)
        if (conf_any || (hit && !met[s]))
          state <= {state[2:0], conf_any ? conf_data[4 + LEG] : state[3] ^ state[2]};
    end
  end

  // The group clears the condition on a reset and on an update without a
  // clean context, which keeps both out of the AND of the subsets.
  always_ff @(posedge clk)
    if (cond_clear)
      cond <= 1'b0;
    else if (cond_update)
      cond <= cond_enable && &met;

endmodule
