// ----------------------------------------------------------------------
// ECLKSYNCB.sv  Behavioural model of the edge clock stop gate
// ----------------------------------------------------------------------
`timescale 1ps / 1ps

module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  // STOP passes two falling edges of ECLKI before it gates, so the gate
  // only changes while ECLKI is low and never cuts a pulse.
  logic [1:0] stop_q = 2'b11;

  always @(negedge ECLKI)
    stop_q <= {stop_q[0], STOP === 1'b1};

  assign ECLKO = ECLKI & ~stop_q[1];

endmodule
