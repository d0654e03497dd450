// LUT4 ports for read_slang, which elaborates it as a black box so that the
// cell and its INIT value reach nextpnr unchanged
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic A, B, C, D,
  output logic Z
);
endmodule
