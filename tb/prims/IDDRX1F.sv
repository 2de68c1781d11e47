// ----------------------------------------------------------------------
// IDDRX1F.sv  Behavioural model of the ECP5 1-to-2 DDR input
// ----------------------------------------------------------------------
`timescale 1ps / 1ps

// Q0 is the sample of a rising edge and Q1 that of the falling edge
// after it, both presented on the next rising edge.
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0,
  output reg  Q1
);

  reg rise_sample = 1'b0;
  reg fall_sample = 1'b0;
  reg rise_held   = 1'b0;

  initial {Q0, Q1} = 2'b00;

  always @(negedge SCLK)
    fall_sample <= D;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      {Q0, Q1}    <= 2'b00;
      rise_sample <= 1'b0;
    end else begin
      Q0          <= rise_sample;
      Q1          <= fall_sample;
      rise_sample <= D;
    end

endmodule
