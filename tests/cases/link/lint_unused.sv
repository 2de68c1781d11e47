// ----------------------------------------------------------------------
// lint_unused.sv  Module with an unused input, for the lint self-test
// ----------------------------------------------------------------------
module lint_unused (
  input  logic clock,
  input  logic spare,
  output logic value
);

  always_ff @(posedge clock)
    value <= ~value;

endmodule
