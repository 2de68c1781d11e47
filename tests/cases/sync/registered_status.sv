// ----------------------------------------------------------------------
// registered_status.sv  Status flags registered before a synchronizer
// ----------------------------------------------------------------------
module registered_status (
  input  logic       source_clock,
  input  logic       source_reset,
  input  logic       start,
  input  logic       stop,
  input  logic       clock,
  input  logic       clock_reset,
  input  logic       pin,
  output logic [3:0] status,
  output logic       reset
);

  typedef enum logic [1:0] {IDLE, ARMED, CAPTURING, DONE} state_t;

  state_t     state;
  logic [2:0] flags;

  always_ff @(posedge source_clock or posedge source_reset)
    if (source_reset) begin
      state <= IDLE;
      flags <= '0;
    end else begin
      if (start)
        state <= (state == ARMED) ? CAPTURING : ARMED;
      else if (stop)
        state <= DONE;
      flags <= {state == DONE, state == CAPTURING, state == ARMED};
    end

  bit_sync #(.WIDTH(4)) status_sync (
    .clk      (clock),
    .data_in  ({flags, pin}),
    .data_out (status)
  );

  reset_sync reset_synchronizer (
    .clk       (clock),
    .reset_in  (clock_reset),
    .reset_out (reset)
  );

endmodule
