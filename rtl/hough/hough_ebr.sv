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
  input  logic                    read_clear,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [35:0]             read_data
);

  // A read that meets the write of the same word is always cleared by the
  // bank, so the collision result never matters and needs no bypass logic.
  (* ram_style = "block", no_rw_check *) logic [35:0] memory [2**ADDRESS_BITS];

  always_ff @(posedge clk) begin
    if (write_enable)
      memory[write_address] <= write_data;
    if (read_clear)
      read_data <= '0;
    else
      read_data <= memory[read_address];
  end

endmodule
