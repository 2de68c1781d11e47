// ----------------------------------------------------------------------
// vote_order_ram.sv  Segment queue block RAM, one write port
// ----------------------------------------------------------------------
module vote_order_ram (
  input  logic        clk,
  input  logic        write_enable_a,
  input  logic [4:0]  address_a,
  input  logic [12:0] write_data_a,
  output logic [12:0] read_data_a,
  input  logic [4:0]  address_b,
  output logic [12:0] read_data_b
);

  (* ram_style = "block", no_rw_check *) logic [12:0] memory [32];

  always_ff @(posedge clk) begin
    if (write_enable_a)
      memory[address_a] <= write_data_a;
    read_data_a <= memory[address_a];
  end

  always_ff @(posedge clk)
    read_data_b <= memory[address_b];

endmodule
