// ----------------------------------------------------------------------
// ODDRX1F.sv  Behavioural model of the ECP5 2-to-1 DDR output
// ----------------------------------------------------------------------
`timescale 1ps / 1ps

// The pair taken on a rising edge leaves as D0 while SCLK is high and as
// D1 while it is low.
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output reg  Q
);

  reg low_half = 1'b0;

  initial Q = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      Q        <= 1'b0;
      low_half <= 1'b0;
    end else begin
      Q        <= D0;
      low_half <= D1;
    end

  always @(negedge SCLK)
    if (!RST)
      Q <= low_half;

endmodule
