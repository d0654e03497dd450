// The cut unit's three compare chains with the logic that reads their results
module cut_stages (
  input  logic             sel,
  input  logic             phi_wrap, p_other, t_other, e_other,
  input  logic [1:0][15:0] phi_limit, phi_first, phi_second,
  input  logic [15:0]      pt_limit, pt_first, pt_second,
  input  logic [2:0][15:0] eta_limit, eta_first, eta_second,
  output logic             p_ok, t_ok, e_ok
);

  logic       phi_lo_ok, phi_above_hi, pt_ok, eta_lo_ok, eta_above_hi, iso_above_max;

  cut_chain #(
    .COMPARES (2),
    .WIDTH    ({5'd13, 5'd13}),
    .SIGNED   (2'b11),
    .ABOVE    (2'b10)
  ) phi_chain (
    .sel, .limit (phi_limit), .first (phi_first), .second (phi_second),
    .result ({phi_above_hi, phi_lo_ok})
  );

  cut_chain #(
    .COMPARES (1),
    .WIDTH    (5'd16),
    .SIGNED   (1'b0),
    .ABOVE    (1'b0)
  ) pt_chain (
    .sel, .limit (pt_limit), .first (pt_first), .second (pt_second), .result (pt_ok)
  );

  cut_chain #(
    .COMPARES (3),
    .WIDTH    ({5'd4, 5'd14, 5'd14}),
    .SIGNED   (3'b011),
    .ABOVE    (3'b110)
  ) eta_chain (
    .sel, .limit (eta_limit), .first (eta_first), .second (eta_second),
    .result ({iso_above_max, eta_above_hi, eta_lo_ok})
  );

  assign p_ok = p_other && (phi_wrap ? phi_lo_ok || !phi_above_hi : phi_lo_ok && !phi_above_hi);
  assign t_ok = t_other && pt_ok;
  assign e_ok = e_other && eta_lo_ok && !eta_above_hi && !iso_above_max;

endmodule
