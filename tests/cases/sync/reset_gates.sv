// ----------------------------------------------------------------------
// reset_gates.sv  Gates in front of reset synchronizers
// ----------------------------------------------------------------------
module reset_gates (
  input  logic       source_clock,
  input  logic       locked,
  input  logic       request_in,
  input  logic       enable_in,
  input  logic       clock,
  output logic [3:0] reset
);

  logic request, enable;

  always_ff @(posedge source_clock) begin
    request <= request_in;
    enable  <= enable_in;
  end

  // inversion and OR of reset sources
  reset_sync inverted (
    .clk       (clock),
    .reset_in  (!locked),
    .reset_out (reset[0])
  );

  reset_sync either (
    .clk       (clock),
    .reset_in  (!locked || request),
    .reset_out (reset[1])
  );

  // an AND can rise while one source falls and the other rises
  reset_sync both (
    .clk       (clock),
    .reset_in  (request && enable),
    .reset_out (reset[2])
  );

  // a status synchronizer takes no gate at all
  bit_sync inverted_status (
    .clk      (clock),
    .data_in  (!request),
    .data_out (reset[3])
  );

endmodule
