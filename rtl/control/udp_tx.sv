// ----------------------------------------------------------------------
// udp_tx.sv  Reply and ARP frame builder with checksums and FCS
// ----------------------------------------------------------------------
module udp_tx
  import control_pkg::*;
#(
  parameter int GAP_BYTES = 12
) (
  input  logic        clock,
  input  logic        reset,

  input  logic [47:0] board_mac,
  input  logic [31:0] board_ip,

  input  logic        start_reply,
  input  peer_t       reply_peer,
  input  reply_t      reply,
  input  logic        start_arp,
  input  peer_t       arp_peer,

  output logic        busy,
  output logic        done,

  output logic        tx_valid,
  output logic [7:0]  tx_data
);

  localparam int REPLY_BYTES = 66;
  localparam int ARP_BYTES   = 60;

  // ------------------------------------------------------------------
  // Frame contents
  // ------------------------------------------------------------------
  // The reply fields are read while the frame is sent, so the engine
  // holds them until done. The reply sits at bytes 0 to 63 and the ARP
  // reply at 64 to 127, and bytes 64 and 65 of the reply, both 0, are
  // taken from bit 6 of the index.
  peer_t       peer;
  logic        is_arp;
  logic [15:0] ip_checksum;
  logic [15:0] udp_checksum;
  logic [6:0]  index;

  logic [7:0] bytes [0:127];

  always_comb begin
    for (int slot = 0; slot < 128; slot++)
      bytes[slot] = 8'h00;

    // reply
    bytes[0]   = peer.mac[47:40];
    bytes[1]   = peer.mac[39:32];
    bytes[2]   = peer.mac[31:24];
    bytes[3]   = peer.mac[23:16];
    bytes[4]   = peer.mac[15:8];
    bytes[5]   = peer.mac[7:0];
    bytes[6]   = board_mac[47:40];
    bytes[7]   = board_mac[39:32];
    bytes[8]   = board_mac[31:24];
    bytes[9]   = board_mac[23:16];
    bytes[10]  = board_mac[15:8];
    bytes[11]  = board_mac[7:0];
    bytes[12]  = 8'h08;
    bytes[14]  = 8'h45;
    bytes[17]  = 8'd52;
    bytes[20]  = 8'h40;
    bytes[22]  = 8'd64;
    bytes[23]  = 8'd17;
    bytes[24]  = ip_checksum[15:8];
    bytes[25]  = ip_checksum[7:0];
    bytes[26]  = board_ip[31:24];
    bytes[27]  = board_ip[23:16];
    bytes[28]  = board_ip[15:8];
    bytes[29]  = board_ip[7:0];
    bytes[30]  = peer.ip[31:24];
    bytes[31]  = peer.ip[23:16];
    bytes[32]  = peer.ip[15:8];
    bytes[33]  = peer.ip[7:0];
    bytes[34]  = BOARD_UDP_PORT[15:8];
    bytes[35]  = BOARD_UDP_PORT[7:0];
    bytes[36]  = peer.port[15:8];
    bytes[37]  = peer.port[7:0];
    bytes[39]  = 8'd32;
    bytes[40]  = udp_checksum[15:8];
    bytes[41]  = udp_checksum[7:0];
    bytes[42]  = PROTOCOL_VERSION;
    bytes[43]  = reply.opcode | 8'h80;
    bytes[44]  = reply.sequence_number[15:8];
    bytes[45]  = reply.sequence_number[7:0];
    bytes[46]  = reply.host[31:24];
    bytes[47]  = reply.host[23:16];
    bytes[48]  = reply.host[15:8];
    bytes[49]  = reply.host[7:0];
    bytes[50]  = reply.board[31:24];
    bytes[51]  = reply.board[23:16];
    bytes[52]  = reply.board[15:8];
    bytes[53]  = reply.board[7:0];
    bytes[54]  = reply.address[31:24];
    bytes[55]  = reply.address[23:16];
    bytes[56]  = reply.address[15:8];
    bytes[57]  = reply.address[7:0];
    bytes[58]  = reply.data[31:24];
    bytes[59]  = reply.data[23:16];
    bytes[60]  = reply.data[15:8];
    bytes[61]  = reply.data[7:0];
    bytes[62]  = {4'd0, reply.status};

    // ARP reply
    bytes[64]  = peer.mac[47:40];
    bytes[65]  = peer.mac[39:32];
    bytes[66]  = peer.mac[31:24];
    bytes[67]  = peer.mac[23:16];
    bytes[68]  = peer.mac[15:8];
    bytes[69]  = peer.mac[7:0];
    bytes[70]  = board_mac[47:40];
    bytes[71]  = board_mac[39:32];
    bytes[72]  = board_mac[31:24];
    bytes[73]  = board_mac[23:16];
    bytes[74]  = board_mac[15:8];
    bytes[75]  = board_mac[7:0];
    bytes[76]  = 8'h08;
    bytes[77]  = 8'h06;
    bytes[79]  = 8'h01;
    bytes[80]  = 8'h08;
    bytes[82]  = 8'h06;
    bytes[83]  = 8'h04;
    bytes[85]  = 8'h02;
    bytes[86]  = board_mac[47:40];
    bytes[87]  = board_mac[39:32];
    bytes[88]  = board_mac[31:24];
    bytes[89]  = board_mac[23:16];
    bytes[90]  = board_mac[15:8];
    bytes[91]  = board_mac[7:0];
    bytes[92]  = board_ip[31:24];
    bytes[93]  = board_ip[23:16];
    bytes[94]  = board_ip[15:8];
    bytes[95]  = board_ip[7:0];
    bytes[96]  = peer.mac[47:40];
    bytes[97]  = peer.mac[39:32];
    bytes[98]  = peer.mac[31:24];
    bytes[99]  = peer.mac[23:16];
    bytes[100] = peer.mac[15:8];
    bytes[101] = peer.mac[7:0];
    bytes[102] = peer.ip[31:24];
    bytes[103] = peer.ip[23:16];
    bytes[104] = peer.ip[15:8];
    bytes[105] = peer.ip[7:0];
  end

  // ------------------------------------------------------------------
  // Step sequence
  // ------------------------------------------------------------------
  typedef enum logic [2:0] {IDLE, SUM, PREAMBLE, DATA, FCS, GAP} step_t;
  typedef enum logic [2:0] {NONE, ADD, LEAD, BODY, CHECK} kind_t;

  step_t      step;
  logic [6:0] last_index;

  assign last_index = is_arp ? 7'(ARP_BYTES - 1) : 7'(REPLY_BYTES - 1);

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      step   <= IDLE;
      index  <= '0;
      busy   <= 1'b0;
      done   <= 1'b0;
      peer   <= '0;
      is_arp <= 1'b0;
    end else begin
      done <= 1'b0;
      case (step)
        IDLE:
          if (start_reply) begin
            step   <= SUM;
            index  <= 7'd14;
            peer   <= reply_peer;
            is_arp <= 1'b0;
            busy   <= 1'b1;
          end else if (start_arp) begin
            step   <= PREAMBLE;
            index  <= '0;
            peer   <= arp_peer;
            is_arp <= 1'b1;
            busy   <= 1'b1;
          end

        SUM:
          if (index == 7'(REPLY_BYTES - 1)) begin
            step  <= PREAMBLE;
            index <= '0;
          end else
            index <= index + 1'b1;

        PREAMBLE:
          if (index == 7'd7) begin
            step  <= DATA;
            index <= '0;
          end else
            index <= index + 1'b1;

        DATA:
          if (index == last_index) begin
            step  <= FCS;
            index <= '0;
          end else
            index <= index + 1'b1;

        FCS:
          if (index == 7'd3) begin
            step  <= GAP;
            index <= '0;
          end else
            index <= index + 1'b1;

        GAP:
          if (index == 7'(GAP_BYTES + 1)) begin
            step <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end else
            index <= index + 1'b1;

        default:
          step <= IDLE;
      endcase
    end

  // ------------------------------------------------------------------
  // Byte stages
  // ------------------------------------------------------------------
  // The first stage takes the eight bytes of the index's group, the
  // second picks the byte.
  kind_t      early_kind;
  logic [6:0] early_index;
  logic [7:0] group [8];
  kind_t      kind;
  logic       odd;
  logic [6:0] byte_index;
  logic [7:0] frame_byte;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      early_kind  <= NONE;
      early_index <= '0;
      for (int slot = 0; slot < 8; slot++)
        group[slot] <= '0;
    end else begin
      early_index <= index;
      for (int slot = 0; slot < 8; slot++)
        group[slot] <= index[6] ? 8'h00 : bytes[{is_arp, index[5:3], 3'(slot)}];
      case (step)
        SUM:      early_kind <= ADD;
        PREAMBLE: early_kind <= LEAD;
        DATA:     early_kind <= BODY;
        FCS:      early_kind <= CHECK;
        default:  early_kind <= NONE;
      endcase
    end

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      kind       <= NONE;
      odd        <= 1'b0;
      byte_index <= '0;
      frame_byte <= '0;
    end else begin
      kind       <= early_kind;
      odd        <= early_index[0];
      byte_index <= early_index;
      if (early_kind == LEAD)
        frame_byte <= (early_index == 7'd7) ? 8'hD5 : 8'h55;
      else
        frame_byte <= group[early_index[2:0]];
    end

  // ------------------------------------------------------------------
  // Checksums
  // ------------------------------------------------------------------
  // The sum pass runs with both checksum fields at zero. The IPv4 sum
  // covers bytes 14 to 33, the UDP sum the addresses, the UDP header
  // and the payload, bytes 26 to 65.
  logic [7:0]  high_byte;
  logic [19:0] ip_sum;
  logic [23:0] udp_sum;
  logic [16:0] ip_partial, udp_partial;
  logic [15:0] udp_folded;

  assign udp_folded = ~(udp_partial[15:0] + 16'(udp_partial[16]));

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      high_byte    <= '0;
      ip_sum       <= '0;
      udp_sum      <= '0;
      ip_checksum  <= '0;
      udp_checksum <= '0;
      ip_partial   <= '0;
      udp_partial  <= '0;
    end else begin
      if (step == IDLE && (start_reply || start_arp)) begin
        ip_sum       <= '0;
        udp_sum      <= '0;
        ip_checksum  <= '0;
        udp_checksum <= '0;
      end else if (kind == ADD) begin
        if (!odd)
          high_byte <= frame_byte;
        else begin
          if (byte_index <= 7'd33)
            ip_sum <= ip_sum + {4'd0, high_byte, frame_byte};
          if (byte_index >= 7'd26)
            udp_sum <= udp_sum + {8'd0, high_byte, frame_byte};
        end
      end else if (kind == LEAD && !is_arp) begin
        // The eight preamble cycles give the folds three register stages.
        ip_partial   <= 17'(ip_sum[15:0]) + 17'(ip_sum[19:16]);
        udp_partial  <= 17'(udp_sum[15:0]) + 17'(udp_sum[23:16]) + 17'h31;
        ip_checksum  <= ~(ip_partial[15:0] + 16'(ip_partial[16]));
        udp_checksum <= (udp_folded == 16'd0) ? 16'hFFFF : udp_folded;
      end
    end

  // ------------------------------------------------------------------
  // Line bytes and FCS
  // ------------------------------------------------------------------
  logic [31:0] crc;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      tx_valid <= 1'b0;
      tx_data  <= '0;
      crc      <= '1;
    end else begin
      tx_valid <= kind == LEAD || kind == BODY || kind == CHECK;
      tx_data  <= frame_byte;
      case (kind)
        LEAD:  crc <= '1;
        BODY:  crc <= crc32_byte(crc, frame_byte);
        CHECK: begin
          tx_data <= ~crc[7:0];
          crc     <= {8'hFF, crc[31:8]};
        end
        default: ;
      endcase
    end

endmodule
