// ----------------------------------------------------------------------
// count_follower.sv  Left gear crossing count taken from the right
// ----------------------------------------------------------------------
module count_follower #(
  parameter int ORBIT_CROSSINGS = 3584
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        load_enable,
  input  logic        right_mark,
  input  logic [8:0]  right_window,
  output logic [2:0]  pair_phase,
  output logic [11:0] crossing,
  output logic        valid,
  output logic        count_step,
  output logic        window_mark,
  output logic        count_error
);

  // The two gear clocks are in the same phase once the side probe has
  // passed, so the right window mark is taken exactly one gear cycle
  // after it was launched. That cycle is pair phase 1 of the window.
  (* keep *) logic       mark_q;
  (* keep *) logic [8:0] window_q;

  always_ff @(posedge clk) begin
    mark_q   <= right_mark;
    window_q <= right_window;
  end

  // ------------------------------------------------------------------
  // Next count
  // ------------------------------------------------------------------
  logic [2:0]  pair_next;
  logic [11:0] crossing_next;
  logic        valid_next;
  logic        load;
  logic        mark_expected;

  assign load = load_enable && !valid && mark_q;

  always_comb begin
    pair_next     = (pair_phase == 3'd6) ? 3'd0 : pair_phase + 3'd1;
    crossing_next = crossing;
    if (pair_phase == 3'd2 || pair_phase == 3'd6)
      crossing_next = (crossing == 12'(ORBIT_CROSSINGS - 1)) ? 12'd0 : crossing + 12'd1;
    valid_next = valid;
    if (load) begin
      pair_next     = 3'd2;
      crossing_next = {window_q, 3'd0};
      valid_next    = 1'b1;
    end
  end

  assign mark_expected = (pair_phase == 3'd1) && (crossing == {window_q, 3'd0});

  // ------------------------------------------------------------------
  // Count registers
  // ------------------------------------------------------------------
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      pair_phase  <= '0;
      crossing    <= '0;
      valid       <= 1'b0;
      count_step  <= 1'b0;
      window_mark <= 1'b0;
      count_error <= 1'b0;
    end else begin
      pair_phase  <= pair_next;
      crossing    <= crossing_next;
      valid       <= valid_next;
      count_step  <= pair_next == 3'd0 || pair_next == 3'd3;
      window_mark <= valid_next && pair_next == 3'd0 && crossing_next[2:0] == 3'd0;
      if (valid && mark_q && !mark_expected)
        count_error <= 1'b1;
    end

endmodule
