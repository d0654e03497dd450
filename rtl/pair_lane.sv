// One lane of a pair engine. It holds object i of collection A and meets one
// B object per cycle, and forms the exact ΔR² or the mass key of the pair in
// ten stages. Stage k is the register set loaded k cycles after the stream
// register, and every mode control arrives with the stage that uses it.
module pair_lane import gt_pkg::*; #(parameter int LANE = 0) (
  input  logic               clk,

  // A object, loaded at the op transfer
  input  logic               load,
  input  object_t            a_in,
  input  logic [3:0]         a_shift_in,
  input  logic               a_leg_in,

  // stream, stage 0
  input  object_t            b,
  input  logic [5:0]         b_base,
  input  logic               b_leg,
  input  logic [3:0]         b_index,
  input  logic               on_0,
  input  logic               dr2_0,
  input  logic               same_0,
  input  logic [1:0]         charge_rule_0,

  // later stage controls
  input  logic               mt_3,
  input  logic               dr2_3,
  input  logic               dr2_4,
  input  logic               dr2_7,
  input  logic [28:0]        lo_8,
  input  logic [28:0]        hi_8,

  // upper bits of the square of Δφ, written as stage 4 into the block RAM
  // that the engine shares between two lanes, and read back as stage 7
  output logic [17:0]        delay_in,
  input  logic [17:0]        delay_out,

  // table ports, address from stage 1, data as stage 3
  output logic [9:0]         tc_addr,
  output logic [9:0]         td_addr,
  input  logic [17:0]        tc_data,
  input  logic [17:0]        td_data,

  output logic               hit
);

  // Logarithmic table index, exact below 128. The leading one is brought to
  // bit 7 in three shift steps of 4, 2 and 1, which need fewer LUTs than a
  // priority select of seven octaves.
  function automatic logic [9:0] table_index(input logic [13:0] v);
    logic        by_4, by_2, by_1;
    logic [10:0] step_4;
    logic [8:0]  step_2;
    logic [7:0]  step_1;

    by_4   = v[13:11] != 0;
    step_4 = by_4 ? {1'b0, v[13:4]} : v[10:0];
    by_2   = step_4[10:9] != 0;
    step_2 = by_2 ? step_4[10:2] : step_4[8:0];
    by_1   = step_2[8];
    step_1 = by_1 ? step_2[8:1] : step_2[7:0];
    return {step_1[7] ? 3'({by_4, by_2, by_1}) + 3'd1 : 3'd0, step_1[6:0]};
  endfunction

  // A object
  object_t    a;
  logic [3:0] a_shift;
  logic       a_leg;

  always_ff @(posedge clk)
    if (load) begin
      a       <= a_in;
      a_shift <= a_shift_in;
      a_leg   <= a_leg_in;
    end

  // stage 1: deltas, pair qualifiers, first product
  logic signed [14:0] deta;
  logic signed [12:0] dphi;
  logic        [13:0] ve_1, ve_2, ve_3;
  logic        [12:0] vp_1;
  logic               pre_1, pre_2, pre_3;
  logic               charge_ok;
  logic        [5:0]  base_1, base_3;

  assign deta = {a.eta[13], a.eta} - {b.eta[13], b.eta};
  assign dphi = a.phi - b.phi;

  // |Δη| and |Δφ| each take one carry chain and no multiplexer. A half
  // adds its delta bit XOR the sign to the carry, and the first half turns
  // the sign into the carry in, so a negative delta comes out as its
  // complement plus one. D is tied high, so the generate term (INIT[3:0]) is
  // zero in every half but the first. The top half of the Δφ chain reads out
  // the last carry, which is bit 12 of |Δφ| for Δφ = -4096.
  //
  // The Δη chain goes on with the exponent base b_base - a_shift, which a
  // ΔR² op does not need. There its halves pass the low six bits of |Δη|
  // instead, so that the base rides in the |Δη| flip-flops of stages 2 and
  // 3, which a mass op does not need. The half between the two parts
  // ignores the carry of |Δη| and makes the carry in of the subtraction.
  //
  //   BASE_IN    A ΔR² mode, generates outside ΔR² mode
  //   BASE_HALF  A a_shift bit, B ΔR² mode, C b_base bit, D |Δη| bit
  localparam logic [15:0] SIGN_HALF = 16'h000A;
  localparam logic [15:0] BIT_HALF  = 16'h0600;
  localparam logic [15:0] TOP_HALF  = 16'h0000;
  localparam logic [15:0] BASE_IN   = 16'h0005;
  localparam logic [15:0] BASE_HALF = 16'hED21;

  logic [21:0] eta_in, eta_b, eta_c, eta_d, eta_out;
  logic [13:0] phi_in, phi_out;
  logic [11:0] eta_carry;
  logic [7:0]  phi_carry;
  logic [13:0] ve_0;
  logic [12:0] vp_0;

  assign eta_in       = {2'b00, a_shift, dr2_0, deta[13:0], deta[14]};
  assign eta_b        = {{6{dr2_0}}, {16{deta[14]}}};
  assign eta_c        = {b_base, 16'd0};
  assign eta_d        = {eta_out[6:1], 16'hFFFF};
  assign phi_in       = {1'b0, dphi[11:0], dphi[12]};

  assign eta_carry[0] = 1'b0;
  assign phi_carry[0] = 1'b0;

  for (genvar k = 0; k < 11; k++) begin : g_eta_abs
    CCU2C #(
      .INIT0(k == 0 ? SIGN_HALF : k < 8 ? BIT_HALF : BASE_HALF),
      .INIT1(k == 7 ? BASE_IN : k < 7 ? BIT_HALF : BASE_HALF),
      .INJECT1_0("NO"), .INJECT1_1("NO")
    ) chain (
      .CIN(eta_carry[k]),
      .A0(eta_in[2*k]),   .B0(eta_b[2*k]),   .C0(eta_c[2*k]),   .D0(eta_d[2*k]),
      .A1(eta_in[2*k+1]), .B1(eta_b[2*k+1]), .C1(eta_c[2*k+1]), .D1(eta_d[2*k+1]),
      .S0(eta_out[2*k]), .S1(eta_out[2*k+1]), .COUT(eta_carry[k+1])
    );
  end

  for (genvar k = 0; k < 7; k++) begin : g_phi_abs
    CCU2C #(
      .INIT0(k == 0 ? SIGN_HALF : BIT_HALF), .INIT1(k == 6 ? TOP_HALF : BIT_HALF),
      .INJECT1_0("NO"), .INJECT1_1("NO")
    ) chain (
      .CIN(phi_carry[k]),
      .A0(phi_in[2*k]),   .B0(dphi[12]), .C0(1'b0), .D0(1'b1),
      .A1(phi_in[2*k+1]), .B1(dphi[12]), .C1(1'b0), .D1(1'b1),
      .S0(phi_out[2*k]), .S1(phi_out[2*k+1]), .COUT(phi_carry[k+1])
    );
  end

  assign ve_0 = eta_out[14:1];
  assign vp_0 = phi_out[13:1];

  always_comb
    case (charge_rule_0)
      2'd1:    charge_ok = a.charge_valid && b.charge_valid && a.charge != b.charge;
      2'd2:    charge_ok = a.charge_valid && b.charge_valid && a.charge == b.charge;
      default: charge_ok = 1'b1;
    endcase

  // The product exponent starts from b_base = 46 - b_shift, so one
  // subtraction in stage 1 and one addition in stage 3 replace the shift sum
  // and the two exponent adders of stage 4.
  always_ff @(posedge clk) begin
    ve_1   <= ve_0;
    vp_1   <= vp_0;
    pre_1  <= on_0 && a_leg && b_leg && charge_ok && !(same_0 && b_index == 4'(LANE));
    base_1 <= eta_out[21:16];
    pre_2  <= pre_1;
    pre_3  <= pre_2;
    ve_2   <= {ve_1[13:6], base_1};
    ve_3   <= ve_2;
  end

  assign base_3 = ve_3[5:0];

  // Both pT arrive normalized from the engine (top bit set unless zero). In
  // ΔR² mode the first multiplier squares Δφ instead, which is signed here
  // and needs no absolute value.
  logic [17:0] mult1_a, mult1_b;
  logic [35:0] product_3;

  assign mult1_a = dr2_0 ? 18'(dphi) : {2'b00, a.pt};
  assign mult1_b = dr2_0 ? 18'(dphi) : {2'b00, b.pt};

  engine_mult mult1 (.clk, .a(mult1_a), .b(mult1_b), .p(product_3));

  // stages 2 and 3: table lookup, registered twice inside the block
  logic [17:0] tc_3, td_3;

  assign tc_addr = table_index(ve_1);
  assign td_addr = table_index(14'(vp_1));
  assign tc_3    = tc_data;
  assign td_3    = td_data;

  // stage 4: exponent compare, alignment, product mantissa
  //
  // The product of the two normalized pT has 31 or 32 bits, and its top 17
  // bits are what the model gets by shifting the plain product right. Where
  // the plain product is shorter than 17 bits the model leaves it unshifted,
  // but the key comes out the same, because the longer second product makes
  // up for the extra left shift. The second product then always has 32 to 34
  // bits, so its normalization is a 3-way select, and the 32 is already
  // added into the exponent base. In ΔR² mode pm_4 carries |Δη| instead, and
  // the second multiplier squares it.
  //
  // An entry is off when its exponent is 0, and the cosh entry also in
  // transverse mode. The larger exponent leads, and an off entry never does
  // unless both are off. A key that must come out zero has its product
  // mantissa and exponent cleared here, so the second product is zero too and
  // stage 8 needs no zero flag.
  //
  // The distance takes one subtraction. When ed leads, the complement of
  // ec - ed is one short of the distance, so the cosh term enters the shifter
  // already moved down by one. At a distance of 16 it then shifts out
  // completely, which is why only 17 and up need the off term.
  logic [5:0]  ec, ed;
  logic        zero_3;
  logic        c_first, small_on, d_first;
  logic [6:0]  ec_minus_ed;
  logic [5:0]  distance;
  logic [6:0]  x_3;
  logic        zero_4, small_off;
  logic [15:0] small_3;
  logic [11:0] big_4;
  logic [15:0] small_4;
  logic [16:0] pm_4;

  assign ec          = tc_3[17:12];
  assign ed          = td_3[17:12];
  assign ec_minus_ed = {1'b0, ec} - {1'b0, ed};
  assign d_first     = ec_minus_ed[6];
  assign distance    = ec_minus_ed[5:0] ^ {6{d_first}};
  assign c_first     = !mt_3 && !d_first;
  assign small_on    = !mt_3 && ec != 0 && ed != 0;
  // both pT are normalized, so their product is zero exactly when its top
  // two bits are
  assign zero_3      = !(product_3[31] || product_3[30]);
  assign zero_4      = zero_3 || ed == 0 && (mt_3 || ec == 0);
  assign small_3     = d_first ? {2'b01, tc_3[11:0], 2'b00} : {1'b1, td_3[11:0], 3'b000};
  assign small_off   = distance[5:4] != 0 || !small_on;

  // The key keeps seven exponent bits, so x_3 = base_3 + se + P[31] is
  // formed modulo 128 by one chain. Its first half makes the carry in from
  // P[31], and the others pick the leading exponent themselves.
  //
  //   LEAD_HALF  A base bit, B ec bit, C ed bit, D c_first
  localparam logic [15:0] LEAD_HALF = 16'h665A;

  logic [7:0] exponent_a, exponent_b, exponent_c, exponent_d, exponent_sum;
  logic [4:0] exponent_carry;

  assign exponent_a        = {1'b0, base_3, product_3[31]};
  assign exponent_b        = {1'b0, ec, 1'b0};
  assign exponent_c        = {1'b0, ed, 1'b0};
  assign exponent_d        = {1'b0, {6{c_first}}, 1'b1};
  assign exponent_carry[0] = 1'b0;

  for (genvar k = 0; k < 4; k++) begin : g_exponent
    CCU2C #(
      .INIT0(k == 0 ? SIGN_HALF : LEAD_HALF), .INIT1(k == 3 ? TOP_HALF : LEAD_HALF),
      .INJECT1_0("NO"), .INJECT1_1("NO")
    ) chain (
      .CIN(exponent_carry[k]),
      .A0(exponent_a[2*k]),   .B0(exponent_b[2*k]),   .C0(exponent_c[2*k]),   .D0(exponent_d[2*k]),
      .A1(exponent_a[2*k+1]), .B1(exponent_b[2*k+1]), .C1(exponent_c[2*k+1]), .D1(exponent_d[2*k+1]),
      .S0(exponent_sum[2*k]), .S1(exponent_sum[2*k+1]), .COUT(exponent_carry[k+1])
    );
  end

  assign x_3 = exponent_sum[7:1];

  always_ff @(posedge clk) begin
    big_4   <= c_first ? tc_3[11:0] : td_3[11:0];
    small_4 <= small_off ? 16'd0 : small_3 >> distance[3:0];
    // The top bits are spelled out, so that yosys does not turn them into a
    // set or reset of their own (a tile shares one LSR).
    pm_4    <= {!dr2_3 && !zero_4,
                {2{!dr2_3 && !zero_4}} & (product_3[31] ? product_3[30:29] : product_3[29:28]),
                dr2_3 ? ve_3 : {14{!zero_4}} & (product_3[31] ? product_3[28:15] : product_3[27:14])};
  end

  // Stage 4 to 7 delay. Δφ² goes through the block RAM that the lane shares
  // with its neighbour, except bits 22 to 16, which ride in the exponent
  // flip-flops of a ΔR² op. Stage 8 then finds the exponent and those bits in
  // the same place.
  typedef struct packed {
    logic        pre;
    logic [6:0]  x;
  } held_t;

  held_t       held_4, held_5, held_6, held_7;

  assign delay_in = {product_3[24:23], product_3[15:0]};

  always_ff @(posedge clk) begin
    held_4 <= '{pre_3, dr2_3 ? product_3[22:16] : {7{!zero_4}} & x_3};
    held_5 <= held_4;
    held_6 <= held_5;
    held_7 <= held_6;
  end

  // stages 5 to 7: second product. Its input register sits inside the
  // multiplier, so the sum feeds it directly. In ΔR² mode it squares Δη and
  // Δφ² waits in the delay line.
  //
  // The sum S_m = {1, big_4, 000} + small_4 is a carry chain from bit 3 up,
  // whose halves give pm_4 instead in ΔR² mode, where none of them generates
  // a carry.
  //
  //   MID_HALF  A big_4 bit, B ΔR² mode, C small_4 bit, D pm_4 bit
  //   ONE_HALF  A ΔR² mode, C small_4 bit, D pm_4 bit, adds the leading one
  //   END_HALF  B ΔR² mode, C pm_4 bit 16, and the carry in mass mode
  localparam logic [15:0] MID_HALF = 16'hDE12;
  localparam logic [15:0] ONE_HALF = 16'hAF05;
  localparam logic [15:0] END_HALF = 16'hF3C0;

  logic [16:3] factor_a, factor_b, factor_c, factor_d, factor_sum;
  logic [7:0]  factor_carry;
  logic [17:0] mult2_a, mult2_b;
  logic [35:0] product_7;

  function automatic logic [15:0] factor_init(int k);
    if (k < 15)
      return MID_HALF;
    if (k == 15)
      return ONE_HALF;
    return END_HALF;
  endfunction

  always_comb
    for (int k = 3; k < 17; k++) begin
      factor_a[k] = k < 15 ? big_4[k-3] : k == 15 ? dr2_4 : 1'b0;
      factor_b[k] = k == 15 ? 1'b0 : dr2_4;
      factor_c[k] = k < 16 ? small_4[k] : pm_4[k];
      factor_d[k] = k < 16 ? pm_4[k] : 1'b0;
    end

  assign factor_carry[0] = 1'b0;

  for (genvar k = 0; k < 7; k++) begin : g_factor
    CCU2C #(
      .INIT0(factor_init(2*k+3)), .INIT1(factor_init(2*k+4)),
      .INJECT1_0("NO"), .INJECT1_1("NO")
    ) chain (
      .CIN(factor_carry[k]),
      .A0(factor_a[2*k+3]), .B0(factor_b[2*k+3]), .C0(factor_c[2*k+3]), .D0(factor_d[2*k+3]),
      .A1(factor_a[2*k+4]), .B1(factor_b[2*k+4]), .C1(factor_c[2*k+4]), .D1(factor_d[2*k+4]),
      .S0(factor_sum[2*k+3]), .S1(factor_sum[2*k+4]), .COUT(factor_carry[k+1])
    );
  end

  assign mult2_a = 18'(pm_4);
  assign mult2_b = {1'b0, factor_sum, dr2_4 ? pm_4[2:0] : small_4[2:0]};

  engine_mult mult2 (.clk, .a(mult2_a), .b(mult2_b), .p(product_7));

  // stage 8: ΔR² sum or mass key
  //
  // One carry chain forms both. In ΔR² mode it adds Δφ² and Δη², and in mass
  // mode it adds the exponent increment of the normalization to the exponent
  // and passes the mantissa through. A mass key never carries into the
  // mantissa or out of the exponent, because the half below the exponent
  // makes no carry outside ΔR² mode and the half above passes none.
  //
  //   SUM_HALF  A product bit, B ΔR² mode, C square bit, D mantissa bit.
  //             In mass mode its sum is D and it generates nothing.
  //   EXP_HALF  A exponent bit, B product bit, C ΔR² mode, D increment bit
  //   PASS_HALF A ΔR² mode, passes the carry only in ΔR² mode
  localparam logic [15:0] SUM_HALF  = 16'h7B48;
  localparam logic [15:0] EXP_HALF  = 16'h656A;
  localparam logic [15:0] PASS_HALF = 16'hAAAA;

  logic [33:0] q;
  logic [15:0] key_mantissa;
  logic [1:0]  increment;
  logic [24:0] square_7;
  logic [29:0] half_a, half_b, half_c, half_d, half_sum;
  logic [15:0] sum_carry;
  logic [28:0] value_7, value_8;
  logic        pre_8;

  // halves 0 to 15 and 24 to 28 add, 16 to 22 form the exponent, 23 stops
  // a carry, 29 reads out the last carry
  function automatic logic [15:0] half_init(int k);
    if (k >= 16 && k < 23)
      return EXP_HALF;
    if (k == 23)
      return PASS_HALF;
    if (k == 29)
      return TOP_HALF;
    return SUM_HALF;
  endfunction

  assign q            = product_7[33:0];
  assign key_mantissa = q[33] ? q[32:17] : q[32] ? q[31:16] : q[30:15];
  assign increment    = {q[33], q[32] && !q[33]};
  assign square_7     = {delay_out[17:16], held_7.x, delay_out[15:0]};

  always_comb
    for (int k = 0; k < 30; k++) begin
      half_a[k] = 1'b0;
      half_b[k] = dr2_7;
      half_c[k] = 1'b0;
      half_d[k] = 1'b0;
      if (k < 16) begin
        half_a[k] = product_7[k];
        half_c[k] = square_7[k];
        half_d[k] = key_mantissa[k];
      end else if (k < 23) begin
        half_a[k] = held_7.x[k-16];
        half_b[k] = product_7[k];
        half_c[k] = dr2_7;
        half_d[k] = k < 18 ? increment[k-16] : 1'b0;
      end else if (k == 23) begin
        half_a[k] = dr2_7;
      end else if (k < 29) begin
        half_a[k] = product_7[k-1];
        half_c[k] = k < 26 ? square_7[k-1] : 1'b0;
      end
    end

  assign sum_carry[0] = 1'b0;

  for (genvar k = 0; k < 15; k++) begin : g_key_sum
    CCU2C #(
      .INIT0(half_init(2*k)), .INIT1(half_init(2*k+1)),
      .INJECT1_0("NO"), .INJECT1_1("NO")
    ) chain (
      .CIN(sum_carry[k]),
      .A0(half_a[2*k]),   .B0(half_b[2*k]),   .C0(half_c[2*k]),   .D0(half_d[2*k]),
      .A1(half_a[2*k+1]), .B1(half_b[2*k+1]), .C1(half_c[2*k+1]), .D1(half_d[2*k+1]),
      .S0(half_sum[2*k]), .S1(half_sum[2*k+1]), .COUT(sum_carry[k+1])
    );
  end

  assign value_7 = {half_sum[29:24], half_sum[22:0]};

  always_ff @(posedge clk) begin
    value_8 <= value_7;
    pre_8   <= held_7.pre;
  end

  // stage 9: window
  //
  // Both compares are written as "greater or equal", which yosys maps to a
  // bare carry chain. A "less or equal" also builds a zero detect in LUTs.
  always_ff @(posedge clk)
    hit <= pre_8 && value_8 >= lo_8 && hi_8 >= value_8;

endmodule
