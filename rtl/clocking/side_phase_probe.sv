// ----------------------------------------------------------------------
// side_phase_probe.sv  Left gear phase against the right gear clock
// ----------------------------------------------------------------------
module side_phase_probe #(
  parameter int SETTLE  = 8,
  parameter int SAMPLES = 64
) (
  input  logic clk,
  input  logic reset,
  input  logic right_toggle,
  output logic done,
  output logic same,
  output logic marginal
);

  // The right gear toggle is sampled on both edges of the left gear
  // clock. With both dividers in the same phase the two samples of one
  // left cycle agree, and with opposite phases they differ. The decision
  // is clean only while the path from the toggle to these flops, clock
  // skew included, lies between the hold time and half a gear cycle less
  // the setup time.
  (* keep *) logic rise_sample;
  (* keep *) logic fall_sample;
  logic fall_hold;

  always_ff @(negedge clk)
    fall_sample <= right_toggle;

  always_ff @(posedge clk) begin
    rise_sample <= right_toggle;
    fall_hold   <= fall_sample;
  end

  // ------------------------------------------------------------------
  // Decision
  // ------------------------------------------------------------------
  localparam int SETTLE_WIDTH = $clog2(SETTLE + 1);
  localparam int SAMPLE_WIDTH = $clog2(SAMPLES + 1);

  logic [SETTLE_WIDTH-1:0] settle;
  logic [SAMPLE_WIDTH-1:0] taken;
  logic [SAMPLE_WIDTH-1:0] differing;
  logic                    difference;

  assign difference = rise_sample ^ fall_hold;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      settle    <= '0;
      taken     <= '0;
      differing <= '0;
      done      <= 1'b0;
      same      <= 1'b0;
      marginal  <= 1'b0;
    end else if (settle != SETTLE_WIDTH'(SETTLE)) begin
      settle <= settle + 1'b1;
    end else if (taken != SAMPLE_WIDTH'(SAMPLES)) begin
      taken     <= taken + 1'b1;
      differing <= differing + SAMPLE_WIDTH'(difference);
    end else if (!done) begin
      done     <= 1'b1;
      same     <= (differing == '0);
      marginal <= (differing != '0) && (differing != SAMPLE_WIDTH'(SAMPLES));
    end

endmodule
