// Threshold compares of one cut unit stage on a single carry chain.
//
// Every LUT of the chain also picks the object's bit from the first or the
// second collection, so the unit needs no object multiplexer for pT, η and
// φ. A compare bit with threshold bit A, select B and object bits C and D
// propagates when (B ? D : C) equals A. Where C = D = 0 the object bit is 0,
// so the LUT value there is not A, which is the generate term that the
// CCU2C takes from INIT[3:0]. The compares of a stage share one chain with a
// spacer half between them, which passes the previous result to S and
// starts the next compare with a carry of 1 (at least) or 0 (above). η and
// φ arrive with their sign bits inverted, so every compare is unsigned, and
// a signed threshold has its sign bit inverted in the INIT of the top bit.
module cut_chain #(
  parameter int                       COMPARES = 3,
  parameter logic [COMPARES-1:0][4:0] WIDTH    = {5'd4, 5'd14, 5'd14},
  parameter logic [COMPARES-1:0]      SIGNED   = 3'b011,
  parameter logic [COMPARES-1:0]      ABOVE    = 3'b110
) (
  input  logic                      sel,
  input  logic [COMPARES-1:0][15:0] limit, first, second,
  output logic [COMPARES-1:0]       result
);

  function automatic int chain_length();
    int halves = 1;
    for (int k = 0; k < COMPARES; k++) halves += int'(WIDTH[k]) + 1;
    return halves;
  endfunction

  // An odd chain is padded with a spacer in front, not behind the last
  // result. With the pad behind it, synth_ecp5 of Yosys 0.69 removed the
  // second compare of the φ chain and tied its result to 0.
  localparam int LEAD   = chain_length() % 2;
  localparam int HALVES = LEAD + chain_length();

  // first half of compare k, after the spacer that starts it
  function automatic int start(int k);
    int position = LEAD + 1;
    for (int i = 0; i < k; i++) position += int'(WIDTH[i]) + 1;
    return position;
  endfunction

  // Spacers have A = D = 0 and C = 1, and B is the select, so entries 4 and
  // 6 must be 0 and entries 0 and 2 give the carry into the next compare.
  localparam logic [15:0] SPACER_0 = 16'h0000;
  localparam logic [15:0] SPACER_1 = 16'h0005;

  function automatic logic [15:0] compare_init(logic flip);
    logic [15:0] init;
    for (int n = 0; n < 16; n++) begin
      logic a, b, c, d;
      {d, c, b, a} = 4'(n);
      init[n] = (b ? d : c) ^ ~(a ^ flip);
    end
    return init;
  endfunction

  function automatic logic [15:0] half_init(int h);
    for (int k = 0; k < COMPARES; k++) begin
      if (h == start(k) - 1) return ABOVE[k] ? SPACER_0 : SPACER_1;
      if (h == start(k) + int'(WIDTH[k]) - 1) return compare_init(SIGNED[k]);
      if (h >= start(k) && h < start(k) + int'(WIDTH[k])) return compare_init(1'b0);
    end
    return SPACER_0;
  endfunction

  // operands per half, spacers keep the defaults
  logic [HALVES-1:0] a_in, c_in, d_in;

  always_comb begin
    a_in = '0;
    c_in = '1;
    d_in = '0;
    for (int k = 0; k < COMPARES; k++)
      for (int i = 0; i < int'(WIDTH[k]); i++)
        {a_in[start(k) + i], c_in[start(k) + i], d_in[start(k) + i]} = {limit[k][i], first[k][i], second[k][i]};
  end

  logic [HALVES/2:0] carry;
  logic [HALVES-1:0] sum;

  assign carry[0] = 1'b0;

  for (genvar k = 0; k < HALVES / 2; k++) begin : g_ccu
    CCU2C #(
      .INIT0     (half_init(2 * k)),
      .INIT1     (half_init(2 * k + 1)),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) ccu (
      .CIN  (carry[k]),
      .A0   (a_in[2 * k]),     .B0 (sel), .C0 (c_in[2 * k]),     .D0 (d_in[2 * k]),
      .A1   (a_in[2 * k + 1]), .B1 (sel), .C1 (c_in[2 * k + 1]), .D1 (d_in[2 * k + 1]),
      .S0   (sum[2 * k]),
      .S1   (sum[2 * k + 1]),
      .COUT (carry[k + 1])
    );
  end

  for (genvar k = 0; k < COMPARES; k++) begin : g_result
    assign result[k] = sum[start(k) + int'(WIDTH[k])];
  end

endmodule
