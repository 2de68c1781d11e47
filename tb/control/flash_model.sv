// ----------------------------------------------------------------------
// flash_model.sv  SPI configuration flash model for the control bench
// ----------------------------------------------------------------------
`timescale 1ps / 1ps

// Mode 0. It answers the identification, status, read and write enable
// commands, and keeps the write-in-progress bit set for BUSY_POLLS status
// bytes after a program or erase. Every transfer is logged with the bytes
// that the flash received.
module flash_model #(
  parameter int BUSY_POLLS = 5
) (
  input  wire csn,
  input  wire sck,
  input  wire mosi,
  output reg  miso
);

  reg [7:0]  received [0:299];
  integer    bit_count;
  integer    byte_count;
  reg [7:0]  in_byte;
  reg [7:0]  out_byte;
  reg        write_enable;
  integer    busy_left;
  reg [23:0] address;

  initial begin
    miso         = 1'b0;
    bit_count    = 0;
    byte_count   = 0;
    write_enable = 1'b0;
    busy_left    = 0;
    out_byte     = 8'h00;
  end

  function automatic [7:0] answer(input integer index);
    reg [7:0] command;
    command = received[0];
    case (command)
      8'h9F:   answer = (index == 1) ? 8'hEF : (index == 2) ? 8'h40 : (index == 3) ? 8'h18 : 8'h00;
      8'h05:   answer = {6'd0, write_enable, busy_left != 0};
      8'h03:   answer = (index >= 4) ? ((address[7:0] + 8'(index - 4)) ^ 8'h5A) : 8'h00;
      default: answer = 8'h00;
    endcase
  endfunction

  always @(negedge csn) begin
    bit_count  = 0;
    byte_count = 0;
    out_byte   = 8'h00;
    miso       = 1'b0;
  end

  always @(posedge sck)
    if (!csn) begin
      in_byte   = {in_byte[6:0], mosi};
      bit_count = bit_count + 1;
      if (bit_count == 8) begin
        if (byte_count < 300)
          received[byte_count] = in_byte;
        if (byte_count >= 1 && byte_count <= 3)
          address = {address[15:0], in_byte};
        if (received[0] == 8'h05 && byte_count >= 1 && busy_left != 0)
          busy_left = busy_left - 1;
        byte_count = byte_count + 1;
        bit_count  = 0;
        out_byte   = answer(byte_count);
      end
    end

  always @(negedge sck)
    if (!csn) begin
      miso     = out_byte[7];
      out_byte = {out_byte[6:0], 1'b0};
    end

  always @(posedge csn) begin : finish
    string text;
    text = "";
    for (int index = 0; index < byte_count && index < 300; index++)
      text = {text, $sformatf("%02x", received[index])};
    $display("FLASH %s", text);
    if (byte_count > 0)
      case (received[0])
        8'h06: write_enable = 1'b1;
        8'h04: write_enable = 1'b0;
        8'h02, 8'h20, 8'h52, 8'hD8:
          if (write_enable) begin
            busy_left    = BUSY_POLLS;
            write_enable = 1'b0;
          end
        default: ;
      endcase
  end

endmodule
