// ----------------------------------------------------------------------
// core_count.sv  Core crossing count and crossing phase bit
// ----------------------------------------------------------------------
module core_count #(
  parameter int ORBIT_CROSSINGS = 3584
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        window_toggle_async,
  input  logic [8:0]  window_number_async,
  output logic [11:0] crossing,
  output logic        phase,
  output logic        valid,
  output logic        window_start,
  output logic        count_error
);

  // The right gear domain toggles window_toggle_async at every window
  // start and holds window_number_async for the whole window. The core
  // sees the toggle two or three core cycles later, depending on the
  // sampling, and starts its own crossing 8w+1 in the following cycle.
  // Later windows are checked with a tolerance of one core cycle, and
  // the buffers on both sides of the core cover that offset.
  logic toggle_sync;
  logic toggle_seen;
  logic toggle_edge;

  bit_sync #(.WIDTH(1)) toggle_synchronizer (
    .clk      (clk),
    .data_in  (window_toggle_async),
    .data_out (toggle_sync)
  );

  always_ff @(posedge clk)
    toggle_seen <= toggle_sync;

  assign toggle_edge = toggle_sync ^ toggle_seen;

  // ------------------------------------------------------------------
  // Count
  // ------------------------------------------------------------------
  logic [12:0] position;
  logic [12:0] expected;
  logic [11:0] crossing_next;

  assign position      = {crossing, phase};
  assign expected      = {window_number_async, 4'd1};
  assign crossing_next = (crossing == 12'(ORBIT_CROSSINGS - 1)) ? 12'd0 : crossing + 12'd1;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      crossing     <= '0;
      phase        <= 1'b0;
      valid        <= 1'b0;
      window_start <= 1'b0;
      count_error  <= 1'b0;
    end else begin
      window_start <= 1'b0;
      if (!valid) begin
        if (toggle_edge) begin
          crossing <= {window_number_async, 3'd1};
          phase    <= 1'b0;
          valid    <= 1'b1;
        end
      end else begin
        phase <= ~phase;
        if (phase)
          crossing <= crossing_next;
        window_start <= phase && crossing_next[2:0] == 3'd0;
        if (toggle_edge && position != expected
                        && position != expected - 13'd1
                        && position != expected + 13'd1)
          count_error <= 1'b1;
      end
    end

endmodule
