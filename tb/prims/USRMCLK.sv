// ----------------------------------------------------------------------
// USRMCLK.sv  Behavioural model of the configuration clock access
// ----------------------------------------------------------------------
`timescale 1ps / 1ps

module USRMCLK (
  input USRMCLKI,
  input USRMCLKTS
);

  // The configuration clock pin has no port in the design, so the model
  // drives an internal net that a testbench reads hierarchically.
  wire mclk = (USRMCLKTS === 1'b1) ? 1'bz : USRMCLKI;

endmodule
