// ----------------------------------------------------------------------
// ECLKBRIDGECS.sv  Behavioural model of the edge clock bridge
// ----------------------------------------------------------------------
`timescale 1ps / 1ps

module ECLKBRIDGECS (
  input  CLK0,
  input  CLK1,
  input  SEL,
  output ECSOUT
);

  // BRIDGE_DELAY stands for the insertion delay of the bridge, which
  // makes the far side's edge clock late against the near side's.
  parameter integer BRIDGE_DELAY = 500;

  assign #(BRIDGE_DELAY) ECSOUT = (SEL === 1'b1) ? CLK1 : CLK0;

endmodule
