// ----------------------------------------------------------------------
// decoded_status.sv  State decodes into a synchronizer (must fail)
// ----------------------------------------------------------------------
module decoded_status (
  input  logic       source_clock,
  input  logic       source_reset,
  input  logic       start,
  input  logic       stop,
  input  logic       clock,
  output logic [2:0] status
);

  typedef enum logic [1:0] {IDLE, ARMED, CAPTURING, DONE} state_t;

  state_t state;

  always_ff @(posedge source_clock or posedge source_reset)
    if (source_reset)
      state <= IDLE;
    else if (start)
      state <= (state == ARMED) ? CAPTURING : ARMED;
    else if (stop)
      state <= DONE;

  // both state bits change from ARMED to CAPTURING
  bit_sync #(.WIDTH(3)) status_sync (
    .clk      (clock),
    .data_in  ({state == DONE, state == CAPTURING, state[0]}),
    .data_out (status)
  );

endmodule
