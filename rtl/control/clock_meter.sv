// ----------------------------------------------------------------------
// clock_meter.sv  Clock frequencies over a common local gate
// ----------------------------------------------------------------------
module clock_meter #(
  parameter int CLOCKS      = 4,
  parameter int GATE_CYCLES = 1 << 17
) (
  input  logic              clock,
  input  logic              reset,
  input  logic [3:0]        gray_async [CLOCKS],
  output logic [17:0]       frequency  [CLOCKS]
);

  // A 4-bit count sampled every local cycle resolves up to 15 counts per
  // sample, far above the 140 MHz of the fastest measured clock.
  localparam int GATE_BITS = $clog2(GATE_CYCLES);

  logic [GATE_BITS-1:0] gate;
  logic                 gate_end;

  assign gate_end = gate == GATE_BITS'(GATE_CYCLES - 1);

  always_ff @(posedge clock or posedge reset)
    if (reset)
      gate <= '0;
    else
      gate <= gate_end ? '0 : gate + 1'b1;

  for (genvar index = 0; index < CLOCKS; index++) begin : meter
    logic [3:0]  gray;
    logic [3:0]  binary;
    logic [3:0]  last;
    logic [3:0]  step;
    logic [17:0] count;

    bit_sync #(.WIDTH(4)) gray_sync (
      .clk      (clock),
      .data_in  (gray_async[index]),
      .data_out (gray)
    );

    assign binary = {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
    assign step   = binary - last;

    always_ff @(posedge clock or posedge reset)
      if (reset) begin
        last             <= '0;
        count            <= '0;
        frequency[index] <= '0;
      end else begin
        last <= binary;
        if (gate_end) begin
          frequency[index] <= count + 18'(step);
          count            <= '0;
        end else if (count < 18'h3FFF0)
          count <= count + 18'(step);
      end
  end

endmodule
