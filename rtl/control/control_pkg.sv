// ----------------------------------------------------------------------
// control_pkg.sv  Register protocol constants and Ethernet helpers
// ----------------------------------------------------------------------
package control_pkg;

  // ------------------------------------------------------------------
  // Packet format
  // ------------------------------------------------------------------
  localparam logic [7:0]  PROTOCOL_VERSION = 8'd1;
  localparam logic [15:0] BOARD_UDP_PORT   = 16'd50000;
  localparam logic [31:0] REBOOT_KEY       = 32'h52424F54;
  localparam logic [31:0] IDENTITY_VALUE   = 32'h54534631;
  localparam int          PAYLOAD_BYTES    = 24;

  localparam logic [7:0] OP_OPEN   = 8'h01;
  localparam logic [7:0] OP_READ   = 8'h02;
  localparam logic [7:0] OP_WRITE  = 8'h03;
  localparam logic [7:0] OP_RMW    = 8'h04;
  localparam logic [7:0] OP_REBOOT = 8'h05;

  localparam logic [3:0] ST_OK       = 4'd0;
  localparam logic [3:0] ST_SESSION  = 4'd1;
  localparam logic [3:0] ST_OPCODE   = 4'd2;
  localparam logic [3:0] ST_ADDRESS  = 4'd3;
  localparam logic [3:0] ST_ACCESS   = 4'd4;
  localparam logic [3:0] ST_RESET    = 4'd5;
  localparam logic [3:0] ST_NOCLOCK  = 4'd6;
  localparam logic [3:0] ST_BUSY     = 4'd7;
  localparam logic [3:0] ST_ARGUMENT = 4'd8;

  // ------------------------------------------------------------------
  // Request as received
  // ------------------------------------------------------------------
  typedef struct packed {
    logic [7:0]  opcode;
    logic [15:0] sequence_number;
    logic [31:0] host;
    logic [31:0] board;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] mask;
  } request_t;

  // Where the reply goes
  typedef struct packed {
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] port;
  } peer_t;

  // Reply fields that the transmitter turns into a payload
  typedef struct packed {
    logic [7:0]  opcode;
    logic [15:0] sequence_number;
    logic [31:0] host;
    logic [31:0] board;
    logic [31:0] address;
    logic [31:0] data;
    logic [3:0]  status;
  } reply_t;

  // ------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------
  localparam logic [1:0] ACCESS_READ  = 2'd0;
  localparam logic [1:0] ACCESS_WRITE = 2'd1;
  localparam logic [1:0] ACCESS_RMW   = 2'd2;

  // ------------------------------------------------------------------
  // Ethernet CRC-32, reflected, one byte
  // ------------------------------------------------------------------
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      value = (value[0] ^ data[bit_index]) ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
    return value;
  endfunction

  // ------------------------------------------------------------------
  // Ones' complement sum of 16-bit words
  // ------------------------------------------------------------------
  function automatic logic [15:0] fold16(input logic [31:0] sum);
    logic [16:0] partial;
    partial = 17'(sum[15:0]) + 17'(sum[31:16]);
    return partial[15:0] + 16'(partial[16]);
  endfunction

endpackage
