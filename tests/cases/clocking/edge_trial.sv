// ----------------------------------------------------------------------
// edge_trial.sv  Edge clock route trial top for nextpnr
// ----------------------------------------------------------------------
// BRIDGE selects how the lower-left PLL reaches the bank 3 ECLKSYNCB:
// 0 connects CLKOP directly, 1 passes it through ECLKBRIDGECS.
module tsf_top #(
  parameter bit BRIDGE = 1'b1
) (
  input  logic        xclk_in,
  input  logic [23:0] lane_in,
  output logic [7:0]  trig_out,
  output logic [3:0]  led
);

  logic clkop, core_clock, locked;

  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (7),
    .CLKOP_DIV    (2),
    .CLKOP_CPHASE (1),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS_DIV    (7),
    .CLKOS_CPHASE (1),
    .FEEDBK_PATH  ("CLKOP")
  ) pll (
    .CLKI (xclk_in), .CLKFB (clkop), .RST (1'b0), .STDBY (1'b0),
    .PHASESEL0 (1'b0), .PHASESEL1 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0),
    .PHASELOADREG (1'b0), .PLLWAKESYNC (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (clkop), .CLKOS (core_clock), .LOCK (locked)
  );

  // edge clocks of banks 6 and 3
  logic right_source, edge_left, edge_right, gear_left, gear_right;

  if (BRIDGE) begin : bridged
    ECLKBRIDGECS bridge (.CLK0 (clkop), .SEL (1'b0), .ECSOUT (right_source));
  end else begin : direct
    assign right_source = clkop;
  end

  ECLKSYNCB left_gate  (.ECLKI (clkop),        .STOP (1'b0), .ECLKO (edge_left));
  ECLKSYNCB right_gate (.ECLKI (right_source), .STOP (1'b0), .ECLKO (edge_right));
  CLKDIVF #(.DIV ("2.0")) left_divider  (.CLKI (edge_left),  .RST (1'b0), .ALIGNWD (1'b0), .CDIVX (gear_left));
  CLKDIVF #(.DIV ("2.0")) right_divider (.CLKI (edge_right), .RST (1'b0), .ALIGNWD (1'b0), .CDIVX (gear_right));

  // one IDDRX2F per input lane and one ODDRX2F per trigger lane
  logic [3:0] nibble [24];
  logic [3:0] fold_left, fold_right;

  for (genvar lane = 0; lane < 24; lane++) begin : input_lane
    IDDRX2F deserializer (
      .D (lane_in[lane]), .RST (1'b0), .ALIGNWD (1'b0),
      .SCLK (lane < 12 ? gear_left : gear_right), .ECLK (lane < 12 ? edge_left : edge_right),
      .Q0 (nibble[lane][0]), .Q1 (nibble[lane][1]), .Q2 (nibble[lane][2]), .Q3 (nibble[lane][3])
    );
  end

  always_ff @(posedge gear_left) begin
    fold_left = '0;
    for (int lane = 0; lane < 12; lane++)
      fold_left = fold_left ^ nibble[lane];
  end

  always_ff @(posedge gear_right) begin
    fold_right = '0;
    for (int lane = 12; lane < 24; lane++)
      fold_right = fold_right ^ nibble[lane];
  end

  for (genvar lane = 0; lane < 8; lane++) begin : output_lane
    logic [3:0] nibble_out;
    assign nibble_out = lane < 4 ? fold_left : fold_right;
    ODDRX2F serializer (
      .SCLK (lane < 4 ? gear_left : gear_right), .ECLK (lane < 4 ? edge_left : edge_right),
      .RST (1'b0), .D0 (nibble_out[0]), .D1 (nibble_out[1]), .D2 (nibble_out[2]),
      .D3 (nibble_out[3]), .Q (trig_out[lane])
    );
  end

  logic [3:0] count;

  always_ff @(posedge core_clock)
    count <= count + 4'(locked);

  assign led = count;

endmodule
