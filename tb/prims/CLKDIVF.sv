// ----------------------------------------------------------------------
// CLKDIVF.sv  Behavioural model of the edge clock divider
// ----------------------------------------------------------------------
`timescale 1ps / 1ps

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  // The divider starts on the first CLKI rising edge after RST falls. On
  // silicon that edge depends on when RST and the ECLKSYNCB stop release
  // fall against CLKI, so either output phase can follow a restart. A
  // testbench chooses it through phase_plan: bit n of the plan, read at
  // the n-th release of RST, skips one extra CLKI edge when set. With
  // plan_length at 0 the natural first edge is taken. ALIGNWD slips the
  // output by one CLKI period.

  localparam integer OUTPUT_DELAY = 100;

  logic [63:0] phase_plan  = '0;
  integer      plan_length = 0;
  integer      releases    = 0;
  integer      skip        = 0;
  logic        divided     = 1'b0;
  logic        align_q     = 1'b0;
  logic        in_reset    = 1'b1;

  initial
    if (DIV != "2.0")
      $fatal(1, "CLKDIVF model: DIV %0s not modelled", DIV);

  always @(RST) begin
    if (RST === 1'b1) begin
      in_reset = 1'b1;
      divided  = 1'b0;
    end else if (in_reset) begin
      in_reset = 1'b0;
      skip     = (releases < plan_length) ? phase_plan[releases] : 0;
      releases = releases + 1;
    end
  end

  always @(posedge CLKI) begin
    if (!in_reset) begin
      if (ALIGNWD === 1'b1 && !align_q)
        skip = skip + 1;
      align_q = (ALIGNWD === 1'b1);
      if (skip > 0)
        skip = skip - 1;
      else
        divided = ~divided;
    end
  end

  assign #(OUTPUT_DELAY) CDIVX = divided;

endmodule
