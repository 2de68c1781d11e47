// ----------------------------------------------------------------------
// DELAYF.sv  Behavioural model of the ECP5 input delay cell
// ----------------------------------------------------------------------
`timescale 1ps / 1fs

// TAP_PS is not a cell parameter. The 25 ps step is an assumed figure and
// only the testbenches override it.
module DELAYF #(
  parameter      DEL_MODE  = "USER_DEFINED",
  parameter      DEL_VALUE = 0,
  parameter real TAP_PS    = 25.0
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output reg  Z,
  output wire CFLAG
);

  integer tap = DEL_VALUE;

  initial begin
    if (DEL_MODE != "USER_DEFINED")
      $fatal(1, "DELAYF model: DEL_MODE %s is not modelled", DEL_MODE);
    Z = 1'b0;
  end

  // ----------------------------------------------------------------------
  // Tap control
  // ----------------------------------------------------------------------
  always @(LOADN)
    if (LOADN === 1'b0)
      tap = DEL_VALUE;

  // A tap moves on the falling edge of MOVE, in the direction then applied.
  always @(negedge MOVE)
    if (LOADN === 1'b1) begin
      if (DIRECTION === 1'b0 && tap < 127)
        tap = tap + 1;
      else if (DIRECTION === 1'b1 && tap > 0)
        tap = tap - 1;
    end

  assign CFLAG = (tap == 127 && DIRECTION === 1'b0) || (tap == 0 && DIRECTION === 1'b1);

  // ----------------------------------------------------------------------
  // Transport delay
  // ----------------------------------------------------------------------
  always @(A)
    Z <= #(tap * TAP_PS) A;

endmodule
