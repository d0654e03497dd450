// Behavioural model of the ECP5 fixed input delay, for simulation only.
// The delay of each mode is not modelled, so the output follows the input.
`timescale 1ps/1ps
module DELAYG #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  output Z
);
  assign Z = A;
endmodule
