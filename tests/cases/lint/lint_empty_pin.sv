// ----------------------------------------------------------------------
// lint_empty_pin.sv  Project module with an open output, for lint
// ----------------------------------------------------------------------
module lint_empty_pin (
  input  logic clock,
  input  logic reset_in
);

  reset_sync synchronizer (
    .clk       (clock),
    .reset_in  (reset_in),
    .reset_out ()
  );

endmodule
