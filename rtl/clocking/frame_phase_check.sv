// ----------------------------------------------------------------------
// frame_phase_check.sv  Right gear phase against the command frame
// ----------------------------------------------------------------------
module frame_phase_check #(
  parameter int FRAMES = 4
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       fcmd_locked,
  input  logic       fcmd_frame,
  input  logic [1:0] fcmd_frame_bit,
  output logic       done,
  output logic       good,
  output logic [1:0] frame_bit,
  output logic       cycle_toggle
);

  // The first bit of every command frame starts an even crossing. The
  // gear phase is accepted when that bit lands in the first half of the
  // gear word (bit 0 or 1). A restart of CLKDIVF moves it by two bits,
  // so exactly one of the two divider phases passes.
  localparam int COUNT_WIDTH = $clog2(FRAMES + 1);

  logic [COUNT_WIDTH-1:0] agreeing;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      agreeing  <= '0;
      frame_bit <= '0;
      done      <= 1'b0;
      good      <= 1'b0;
    end else if (!fcmd_locked) begin
      agreeing <= '0;
    end else if (fcmd_frame && !done) begin
      frame_bit <= fcmd_frame_bit;
      if (agreeing == '0 || fcmd_frame_bit == frame_bit) begin
        if (agreeing == COUNT_WIDTH'(FRAMES - 1)) begin
          done <= 1'b1;
          good <= (fcmd_frame_bit[1] == 1'b0);
        end
        agreeing <= agreeing + 1'b1;
      end else begin
        agreeing <= COUNT_WIDTH'(1);
      end
    end

  // ------------------------------------------------------------------
  // Phase reference for the left side
  // ------------------------------------------------------------------
  always_ff @(posedge clk or posedge reset)
    if (reset)
      cycle_toggle <= 1'b0;
    else
      cycle_toggle <= ~cycle_toggle;

endmodule
