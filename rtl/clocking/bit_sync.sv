// ----------------------------------------------------------------------
// bit_sync.sv  Two-flop synchronizer for independent level bits
// ----------------------------------------------------------------------
module bit_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  (* keep *) logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] settled;

  always_ff @(posedge clk) begin
    meta    <= data_in;
    settled <= meta;
  end

  assign data_out = settled;

endmodule
