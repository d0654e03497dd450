// Threshold compares of one cut unit on a single carry chain.
//
// Every LUT of the chain also picks the object's bit from the first or the
// second collection, so the unit needs no object multiplexer for pT, η and
// φ. A compare bit with threshold bit A, select B and object bits C and D
// propagates when (B ? D : C) equals A. Where C = D = 0 the object bit is 0,
// so the LUT value there is not A, which is the generate term that the
// CCU2C takes from INIT[3:0]. The five compares share one chain with a
// spacer half between them, which passes the previous result to S and
// starts the next compare with a carry of 1 (at least) or 0 (above). η and
// φ arrive with their sign bits inverted, so every compare is unsigned, and
// the threshold's sign bit is inverted in the INIT of the top bit.
module cut_chain (
  input  logic        sel,
  input  logic [15:0] pt_first, pt_second, pt_min,
  input  logic [13:0] eta_first, eta_second, eta_lo, eta_hi,
  input  logic [12:0] phi_first, phi_second, phi_lo, phi_hi,
  input  logic [3:0]  iso_first, iso_second, iso_max,
  output logic        pt_ok, eta_lo_ok, eta_above_hi, phi_lo_ok, phi_above_hi, iso_above_max
);

  // half positions on the chain
  localparam int PT     = 1;
  localparam int ETA_LO = PT + 17;
  localparam int ETA_HI = ETA_LO + 15;
  localparam int PHI_LO = ETA_HI + 15;
  localparam int PHI_HI = PHI_LO + 14;
  localparam int ISO    = PHI_HI + 14;
  localparam int HALVES = ISO + 6;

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
    if (h == 0 || h == ETA_LO - 1 || h == PHI_LO - 1) return SPACER_1;
    if (h == ETA_HI - 1 || h == PHI_HI - 1 || h == ISO - 1 || h >= ISO + 4) return SPACER_0;
    if (h == ETA_HI - 2 || h == PHI_LO - 2 || h == PHI_HI - 2 || h == ISO - 2)
      return compare_init(1'b1);
    return compare_init(1'b0);
  endfunction

  // operands per half, spacers keep the defaults
  logic [HALVES-1:0] a_in, c_in, d_in;

  always_comb begin
    a_in = '0;
    c_in = '1;
    d_in = '0;
    for (int i = 0; i < 16; i++)
      {a_in[PT + i], c_in[PT + i], d_in[PT + i]} = {pt_min[i], pt_first[i], pt_second[i]};
    for (int i = 0; i < 14; i++) begin
      {a_in[ETA_LO + i], c_in[ETA_LO + i], d_in[ETA_LO + i]} = {eta_lo[i], eta_first[i], eta_second[i]};
      {a_in[ETA_HI + i], c_in[ETA_HI + i], d_in[ETA_HI + i]} = {eta_hi[i], eta_first[i], eta_second[i]};
    end
    for (int i = 0; i < 13; i++) begin
      {a_in[PHI_LO + i], c_in[PHI_LO + i], d_in[PHI_LO + i]} = {phi_lo[i], phi_first[i], phi_second[i]};
      {a_in[PHI_HI + i], c_in[PHI_HI + i], d_in[PHI_HI + i]} = {phi_hi[i], phi_first[i], phi_second[i]};
    end
    for (int i = 0; i < 4; i++)
      {a_in[ISO + i], c_in[ISO + i], d_in[ISO + i]} = {iso_max[i], iso_first[i], iso_second[i]};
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

  assign pt_ok        = sum[ETA_LO - 1];
  assign eta_lo_ok    = sum[ETA_HI - 1];
  assign eta_above_hi = sum[PHI_LO - 1];
  assign phi_lo_ok    = sum[PHI_HI - 1];
  assign phi_above_hi = sum[ISO - 1];
  assign iso_above_max = sum[ISO + 4];

endmodule
