// ----------------------------------------------------------------------
// clock_monitor.sv  Crossing clock presence and crossing ticks
// ----------------------------------------------------------------------
module clock_monitor #(
  parameter int LOSS_CYCLES   = 16,
  parameter int RETURN_TICKS  = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [3:0]  gray_async,
  output logic        present,
  output logic [3:0]  ticks,
  output logic [15:0] loss_count
);

  // ------------------------------------------------------------------
  // Gray sample
  // ------------------------------------------------------------------
  logic [3:0] gray;
  logic [3:0] binary;
  logic [3:0] last_binary;
  logic [3:0] step;

  bit_sync #(.WIDTH(4)) gray_sync (
    .clk      (clk),
    .data_in  (gray_async),
    .data_out (gray)
  );

  assign binary = {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};

  assign step = binary - last_binary;

  // ------------------------------------------------------------------
  // Presence
  // ------------------------------------------------------------------
  localparam int IDLE_WIDTH = $clog2(LOSS_CYCLES + 1);

  logic [IDLE_WIDTH-1:0] idle;
  logic [3:0]            returning;
  logic                  primed;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      last_binary <= '0;
      primed      <= 1'b0;
      idle        <= '0;
      returning   <= '0;
      present     <= 1'b0;
      ticks       <= '0;
      loss_count  <= '0;
    end else if (!primed) begin
      last_binary <= binary;
      primed      <= 1'b1;
    end else begin
      last_binary <= binary;
      ticks       <= step;

      if (step != 4'd0)
        idle <= '0;
      else if (idle != IDLE_WIDTH'(LOSS_CYCLES))
        idle <= idle + 1'b1;

      if (present) begin
        if (idle == IDLE_WIDTH'(LOSS_CYCLES)) begin
          present   <= 1'b0;
          returning <= '0;
          if (loss_count != 16'hffff)
            loss_count <= loss_count + 1'b1;
        end
      end else if (idle == IDLE_WIDTH'(LOSS_CYCLES)) begin
        returning <= '0;
      end else if (step != 4'd0) begin
        if (returning == 4'(RETURN_TICKS - 1))
          present <= 1'b1;
        else
          returning <= returning + 1'b1;
      end
    end

endmodule
