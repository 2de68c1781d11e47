// ----------------------------------------------------------------------
// count_master.sv  Board crossing count in the right gear domain
// ----------------------------------------------------------------------
module count_master #(
  parameter int ORBIT_CROSSINGS = 3584,
  parameter int FRAME_LATENCY   = 7
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        load_enable,
  input  logic        fcmd_frame,
  input  logic        fcmd_bc0,
  output logic [2:0]  pair_phase,
  output logic [11:0] crossing,
  output logic        valid,
  output logic        count_step,
  output logic        window_mark,
  output logic        window_toggle,
  output logic [8:0]  window_number,
  output logic        count_error
);

  // A gear cycle holds four bits and a crossing fourteen, so the count
  // runs on a pair phase of seven gear cycles per two crossings. Pair
  // phase 0 holds the first bit of an even crossing and phase 3 that of
  // the odd one. The command receiver reports a frame FRAME_LATENCY gear
  // cycles after the cycle holding its first bit.
  localparam int LOAD_ELAPSED   = FRAME_LATENCY + 1;
  localparam int LOAD_PAIR      = LOAD_ELAPSED % 7;
  localparam int LOAD_CROSSING  = 2 * (LOAD_ELAPSED / 7) + ((LOAD_PAIR >= 3) ? 1 : 0);
  localparam int CHECK_PAIR     = FRAME_LATENCY % 7;
  localparam int CHECK_CROSSING = 2 * (FRAME_LATENCY / 7) + ((CHECK_PAIR >= 3) ? 1 : 0);

  initial
    if (FRAME_LATENCY > 27 || ORBIT_CROSSINGS % 8 != 0)
      $fatal(1, "count_master: unsupported FRAME_LATENCY or ORBIT_CROSSINGS");

  // ------------------------------------------------------------------
  // Next count
  // ------------------------------------------------------------------
  logic [2:0]  pair_next;
  logic [11:0] crossing_next;
  logic        valid_next;
  logic        load;
  logic        frame_expected;
  logic        count_mismatch;

  assign load = load_enable && !valid && fcmd_frame && fcmd_bc0;

  always_comb begin
    pair_next     = (pair_phase == 3'd6) ? 3'd0 : pair_phase + 3'd1;
    crossing_next = crossing;
    if (pair_phase == 3'd2 || pair_phase == 3'd6)
      crossing_next = (crossing == 12'(ORBIT_CROSSINGS - 1)) ? 12'd0 : crossing + 12'd1;
    valid_next = valid;
    if (load) begin
      pair_next     = 3'(LOAD_PAIR);
      crossing_next = 12'(LOAD_CROSSING);
      valid_next    = 1'b1;
    end
  end

  assign frame_expected = (pair_phase == 3'(CHECK_PAIR))
                       && (crossing[2:0] == 3'(CHECK_CROSSING))
                       && (!fcmd_bc0 || crossing == 12'(CHECK_CROSSING));

  // The receiver reports a BC0 in the cycle of its own word, so a BC0
  // without a frame start is never crossing 0 of the orbit.
  assign count_mismatch = fcmd_frame ? !frame_expected : fcmd_bc0;

  // ------------------------------------------------------------------
  // Count registers
  // ------------------------------------------------------------------
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      pair_phase    <= '0;
      crossing      <= '0;
      valid         <= 1'b0;
      count_step    <= 1'b0;
      window_mark   <= 1'b0;
      window_toggle <= 1'b0;
      window_number <= '0;
      count_error   <= 1'b0;
    end else begin
      pair_phase  <= pair_next;
      crossing    <= crossing_next;
      valid       <= valid_next;
      count_step  <= pair_next == 3'd0 || pair_next == 3'd3;
      window_mark <= valid_next && pair_next == 3'd0 && crossing_next[2:0] == 3'd0;
      if (valid_next && pair_next == 3'd0 && crossing_next[2:0] == 3'd0) begin
        window_toggle <= ~window_toggle;
        window_number <= crossing_next[11:3];
      end
      if (valid && count_mismatch)
        count_error <= 1'b1;
    end

endmodule
