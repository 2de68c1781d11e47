// ----------------------------------------------------------------------
// hough_ebr.sv  Vote bank block RAM, 36-bit simple dual port
// ----------------------------------------------------------------------
module hough_ebr #(
  parameter int ADDRESS_BITS = 5
) (
  input  logic                    clk,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [35:0]             write_data,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [35:0]             read_data
);

  (* ram_style = "block" *) logic [35:0] memory [2**ADDRESS_BITS];

  always_ff @(posedge clk) begin
    if (write_enable)
      memory[write_address] <= write_data;
    read_data <= memory[read_address];
  end

endmodule
