// ----------------------------------------------------------------------
// icarus_pattern.sv  Named struct pattern that Icarus rejects
// ----------------------------------------------------------------------
module icarus_pattern (
  input  logic       clock,
  input  logic [7:0] value,
  output logic [9:0] packed_value
);

  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] value;
  } entry_t;

  entry_t entry;

  always_ff @(posedge clock)
    entry <= '{kind: 2'd1, value: value};

  assign packed_value = entry;

endmodule
