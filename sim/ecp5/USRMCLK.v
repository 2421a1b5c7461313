// Behavioural model of the ECP5 USRMCLK for simulation only. The configuration clock pin is
// not a port of the design, so a testbench reads it as the net mclk of this model.
`timescale 1ps / 1ps
module USRMCLK (
  input USRMCLKI,
  input USRMCLKTS
);
  wire mclk = USRMCLKTS ? 1'b0 : USRMCLKI;
endmodule
