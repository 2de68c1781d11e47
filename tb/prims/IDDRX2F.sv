// ----------------------------------------------------------------------
// IDDRX2F.sv  Behavioural model of the ECP5 1-to-4 DDR input
// ----------------------------------------------------------------------
`timescale 1ps / 1fs

// SETUP_PS and HOLD_PS are not cell parameters. They are assumed figures
// that open a window around each edge in which the sampled bit is random.
module IDDRX2F #(
  parameter      GSR     = "ENABLED",
  parameter real SETUP_PS = 60.0,
  parameter real HOLD_PS  = 60.0
) (
  input  wire D,
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  Q3,
  output reg  Q2,
  output reg  Q1,
  output reg  Q0
);

  realtime  last_change = -1.0e9;
  reg [3:0] samples     = 4'b0;

  initial {Q3, Q2, Q1, Q0} = 4'b0;

  always @(D)
    last_change = $realtime;

  always @(posedge ALIGNWD)
    $fatal(1, "IDDRX2F model: ALIGNWD is not modelled");

  // ----------------------------------------------------------------------
  // Edge sampling
  // ----------------------------------------------------------------------
  // Each sample is decided HOLD_PS after its edge, so that the sample of an
  // edge that coincides with SCLK is never seen by that SCLK edge.
  always @(posedge ECLK or negedge ECLK) begin : sample
    realtime edge_time;
    reg      bit_value;
    edge_time = $realtime;
    #(HOLD_PS);
    if (last_change > edge_time - SETUP_PS)
      bit_value = $urandom & 1;
    else
      bit_value = D;
    samples = {samples[2:0], bit_value};
  end

  // ----------------------------------------------------------------------
  // Gear output, oldest bit on Q0
  // ----------------------------------------------------------------------
  always @(posedge SCLK or posedge RST)
    if (RST)
      {Q3, Q2, Q1, Q0} <= 4'b0;
    else
      {Q0, Q1, Q2, Q3} <= samples;

endmodule
