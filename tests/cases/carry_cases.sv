// Adders and compares of odd and even widths for the carry chain check
module carry_cases (
  input  logic [11:0]        a, b,
  input  logic [8:0]         c, d,
  input  logic [6:0]         e, f,
  input  logic               carry_in,
  input  logic signed [9:0]  g, h,
  input  logic [15:0]        p, q,
  output logic [11:0]        sum,
  output logic [12:0]        wide_sum,
  output logic [8:0]         difference,
  output logic [6:0]         sum_with_carry,
  output logic               less, at_least, at_most, signed_above,
  output logic [3:0]         low_compares,
  output logic [16:0]        sum_and_carry,
  output logic               window
);

  assign sum            = a + b;
  assign wide_sum       = a + b;
  assign difference     = c - d;
  assign sum_with_carry = e + f + 7'(carry_in);
  assign less           = a < b;
  assign at_least       = c >= d;
  assign at_most        = e <= f;
  assign signed_above   = g > h;
  assign sum_and_carry  = p + q;
  assign window         = p > 16'd1000 && p < q;

  // compares that share operand bits with the sums above
  assign low_compares = {a[8:0] < b[8:0], c[5:0] > 6'(e), g < 10'sd5, q[14:0] != p[14:0]};

endmodule
