// ----------------------------------------------------------------------
// udp_rx.sv  Ethernet, ARP, IPv4 and UDP receive parser
// ----------------------------------------------------------------------
module udp_rx
  import control_pkg::*;
(
  input  logic        clock,
  input  logic        reset,

  input  logic        stream_valid,
  input  logic        stream_last,
  input  logic [7:0]  stream_data,

  input  logic [47:0] board_mac,
  input  logic [31:0] board_ip,

  output logic        packet_valid,
  output logic        packet_bad,
  output request_t    packet_request,
  output peer_t       packet_peer,

  output logic        arp_valid,
  output peer_t       arp_peer,

  output logic        other_frame
);

  // ------------------------------------------------------------------
  // Byte position
  // ------------------------------------------------------------------
  logic [10:0] position;
  logic [7:0]  data;
  logic        take;

  assign data = stream_data;
  assign take = stream_valid;

  always_ff @(posedge clock or posedge reset)
    if (reset)
      position <= '0;
    else if (take)
      position <= stream_last ? 11'd0 : (position == 11'h7FF ? position : position + 1'b1);

  // ------------------------------------------------------------------
  // Expected bytes at fixed positions
  // ------------------------------------------------------------------
  logic [7:0] board_mac_byte;
  logic [7:0] arp_header_byte;
  logic [7:0] board_ip_byte;

  always_comb begin
    case (position[2:0])
      3'd0:    board_mac_byte = board_mac[47:40];
      3'd1:    board_mac_byte = board_mac[39:32];
      3'd2:    board_mac_byte = board_mac[31:24];
      3'd3:    board_mac_byte = board_mac[23:16];
      3'd4:    board_mac_byte = board_mac[15:8];
      default: board_mac_byte = board_mac[7:0];
    endcase
    case (position[2:0])
      3'd6:    arp_header_byte = 8'h00;
      3'd7:    arp_header_byte = 8'h01;
      3'd0:    arp_header_byte = 8'h08;
      3'd1:    arp_header_byte = 8'h00;
      3'd2:    arp_header_byte = 8'h06;
      3'd3:    arp_header_byte = 8'h04;
      3'd4:    arp_header_byte = 8'h00;
      default: arp_header_byte = 8'h01;
    endcase
    case (position[1:0])
      2'd2:    board_ip_byte = board_ip[31:24];
      2'd3:    board_ip_byte = board_ip[23:16];
      2'd0:    board_ip_byte = board_ip[15:8];
      default: board_ip_byte = board_ip[7:0];
    endcase
  end

  // ------------------------------------------------------------------
  // Ethernet, ARP and IPv4 header fields
  // ------------------------------------------------------------------
  logic        mac_ours, mac_broadcast;
  logic [47:0] source_mac;
  logic [15:0] ethertype;
  logic        arp_header_ok;
  logic [47:0] arp_sender_mac;
  logic [31:0] arp_sender_ip;
  logic        arp_target_ours;
  logic        ip_version_ok;
  logic [5:0]  ip_header_bytes;
  logic [10:0] ip_header_last;
  logic [15:0] ip_total;
  logic [15:0] ip_last;
  logic        ip_complete;
  logic        ip_fragment;
  logic [7:0]  ip_protocol;
  logic [31:0] source_ip;
  logic        ip_ours;
  logic [19:0] ip_sum;
  logic [7:0]  ip_high;
  logic        in_ip_header;

  // ------------------------------------------------------------------
  // UDP header and payload
  // ------------------------------------------------------------------
  // The UDP bytes are counted from their own start, and the bytes left
  // in the datagram count down from its length, so that no field waits
  // on a subtraction of positions.
  logic         in_udp;
  logic [10:0]  udp_offset;
  logic [15:0]  udp_left;
  logic [15:0]  source_port;
  logic [15:0]  destination_port;
  logic [15:0]  udp_length;
  logic [15:0]  udp_checksum;
  logic [27:0]  udp_sum;
  logic [7:0]   udp_high;
  logic [191:0] payload;
  logic         udp_counted;

  assign udp_counted = udp_offset < 11'd6 || udp_left != 16'd0;

  // ------------------------------------------------------------------
  // Field capture
  // ------------------------------------------------------------------
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      mac_ours         <= 1'b0;
      mac_broadcast    <= 1'b0;
      source_mac       <= '0;
      ethertype        <= '0;
      arp_header_ok    <= 1'b0;
      arp_sender_mac   <= '0;
      arp_sender_ip    <= '0;
      arp_target_ours  <= 1'b0;
      ip_version_ok    <= 1'b0;
      ip_header_bytes  <= '0;
      ip_header_last   <= '0;
      ip_total         <= '0;
      ip_last          <= '0;
      ip_complete      <= 1'b0;
      ip_fragment      <= 1'b0;
      ip_protocol      <= '0;
      source_ip        <= '0;
      ip_ours          <= 1'b0;
      ip_sum           <= '0;
      ip_high          <= '0;
      in_ip_header     <= 1'b0;
      in_udp           <= 1'b0;
      udp_offset       <= '0;
      udp_left         <= '0;
      source_port      <= '0;
      destination_port <= '0;
      udp_length       <= '0;
      udp_checksum     <= '0;
      udp_sum          <= '0;
      udp_high         <= '0;
      payload          <= '0;
    end else if (take) begin
      // Ethernet
      if (position == 11'd0) begin
        mac_ours      <= data == board_mac_byte;
        mac_broadcast <= data == 8'hFF;
        arp_header_ok <= 1'b1;
        ip_ours       <= 1'b1;
        ip_sum        <= '0;
        udp_sum       <= '0;
        in_ip_header  <= 1'b0;
        in_udp        <= 1'b0;
        ip_complete   <= 1'b0;
      end else if (position < 11'd6) begin
        mac_ours      <= mac_ours && data == board_mac_byte;
        mac_broadcast <= mac_broadcast && data == 8'hFF;
      end
      if (position >= 11'd6 && position < 11'd12)
        source_mac <= {source_mac[39:0], data};
      if (position == 11'd12 || position == 11'd13)
        ethertype <= {ethertype[7:0], data};
      if (position == 11'd13)
        in_ip_header <= 1'b1;

      // ARP
      if (position >= 11'd14 && position < 11'd22 && data != arp_header_byte)
        arp_header_ok <= 1'b0;
      if (position >= 11'd22 && position < 11'd28)
        arp_sender_mac <= {arp_sender_mac[39:0], data};
      if (position >= 11'd28 && position < 11'd32)
        arp_sender_ip <= {arp_sender_ip[23:0], data};
      if (position == 11'd38)
        arp_target_ours <= data == board_ip_byte;
      else if (position > 11'd38 && position < 11'd42)
        arp_target_ours <= arp_target_ours && data == board_ip_byte;

      // IPv4 header
      if (position == 11'd14) begin
        ip_version_ok   <= data[7:4] == 4'd4 && data[3:0] >= 4'd5;
        ip_header_bytes <= {data[3:0], 2'b00};
        ip_header_last  <= 11'd13 + {5'd0, data[3:0], 2'b00};
      end
      if (position == 11'd16 || position == 11'd17)
        ip_total <= {ip_total[7:0], data};
      if (position == 11'd18)
        ip_last <= ip_total + 16'd16;
      if (position > 11'd18 && {5'd0, position} == ip_last)
        ip_complete <= 1'b1;
      if (position == 11'd20)
        ip_fragment <= data[5] || data[4:0] != 5'd0;
      if (position == 11'd21 && data != 8'd0)
        ip_fragment <= 1'b1;
      if (position == 11'd23)
        ip_protocol <= data;
      if (position >= 11'd26 && position < 11'd30)
        source_ip <= {source_ip[23:0], data};
      if (position >= 11'd30 && position < 11'd34 && data != board_ip_byte)
        ip_ours <= 1'b0;

      // header checksum, and the addresses again for the UDP pseudo-header
      if (in_ip_header) begin
        if (!position[0])
          ip_high <= data;
        else
          ip_sum <= ip_sum + {4'd0, ip_high, data};
        if (position == ip_header_last) begin
          in_ip_header <= 1'b0;
          in_udp       <= 1'b1;
          udp_offset   <= '0;
        end
      end
      if (position >= 11'd26 && position < 11'd34 && position[0])
        udp_sum <= udp_sum + {12'd0, ip_high, data};

      // UDP
      if (in_udp) begin
        if (udp_offset != 11'h7FF)
          udp_offset <= udp_offset + 1'b1;
        case (udp_offset)
          11'd0, 11'd1: source_port      <= {source_port[7:0], data};
          11'd2, 11'd3: destination_port <= {destination_port[7:0], data};
          11'd4:        udp_length       <= {udp_length[7:0], data};
          11'd5: begin
            udp_length <= {udp_length[7:0], data};
            udp_left   <= {udp_length[7:0], data} - 16'd6;
          end
          11'd6, 11'd7: udp_checksum     <= {udp_checksum[7:0], data};
          default: ;
        endcase
        if (udp_offset >= 11'd6 && udp_left != 16'd0)
          udp_left <= udp_left - 1'b1;
        if (udp_offset >= 11'd8 && udp_offset < 11'd32)
          payload <= {payload[183:0], data};
        if (udp_counted) begin
          if (!udp_offset[0]) begin
            udp_high <= data;
            if (udp_offset >= 11'd6 && udp_left == 16'd1)
              udp_sum <= udp_sum + {12'd0, data, 8'd0};
          end else
            udp_sum <= udp_sum + {12'd0, udp_high, data};
        end
      end
    end

  // ------------------------------------------------------------------
  // Checks, settled before the frame check sequence has passed
  // ------------------------------------------------------------------
  // Every check below depends on header fields and sums that stop
  // changing at the end of the datagram, at least four bytes (the FCS)
  // before the last entry, so a stage of registers or two is early enough.
  logic [15:0] ip_folded;
  logic [15:0] udp_folded;
  logic [27:0] udp_total;
  logic        udp_complete, ip_good, udp_good, payload_good;

  always_ff @(posedge clock) begin
    udp_total    <= udp_sum + 28'h11 + {12'd0, udp_length};
    ip_folded    <= fold16(32'(ip_sum));
    udp_folded   <= fold16(32'(udp_total));
    udp_complete <= ip_total >= 16'(ip_header_bytes) + 16'd8
                    && udp_length == ip_total - 16'(ip_header_bytes);
    ip_good      <= ip_version_ok && !ip_fragment && ip_folded == 16'hFFFF;
    udp_good     <= udp_complete && (udp_checksum == 16'd0 || udp_folded == 16'hFFFF);
    payload_good <= udp_length == 16'(PAYLOAD_BYTES + 8)
                    && payload[191:184] == PROTOCOL_VERSION
                    && !payload[183]
                    && !(payload[183:176] == OP_OPEN && payload[159:128] == 32'd0);
  end

  // ------------------------------------------------------------------
  // Frame end
  // ------------------------------------------------------------------
  // A datagram is complete when the frame holds it and its FCS, so when
  // the byte before the last FCS byte (position ip_total + 16) has been
  // taken before the frame end.
  // The frame is classified in the cycle after its end, from registers.
  logic        frame_end, frame_ended;
  logic [10:0] end_position;
  logic        is_arp, is_ip;

  assign frame_end = take && stream_last;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      frame_ended  <= 1'b0;
      end_position <= '0;
      is_arp       <= 1'b0;
      is_ip        <= 1'b0;
    end else begin
      frame_ended <= frame_end;
      is_arp      <= ethertype == 16'h0806;
      is_ip       <= ethertype == 16'h0800;
      if (frame_end)
        end_position <= position;
    end

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      packet_valid   <= 1'b0;
      packet_bad     <= 1'b0;
      packet_request <= '0;
      packet_peer    <= '0;
      arp_valid      <= 1'b0;
      arp_peer       <= '0;
      other_frame    <= 1'b0;
    end else begin
      packet_valid <= 1'b0;
      arp_valid    <= 1'b0;
      other_frame  <= 1'b0;
      if (frame_end) begin
        packet_request <= request_t'(payload[183:0]);
        packet_peer.mac  <= source_mac;
        packet_peer.ip   <= source_ip;
        packet_peer.port <= source_port;
        arp_peer.mac     <= arp_sender_mac;
        arp_peer.ip      <= arp_sender_ip;
        arp_peer.port    <= 16'd0;
      end
      if (frame_ended) begin
        packet_bad <= !(ip_good && ip_complete && udp_good && payload_good);

        if (!(mac_ours || mac_broadcast))
          other_frame <= 1'b1;
        else if (is_arp)
          if (arp_header_ok && arp_target_ours && end_position >= 11'd45)
            arp_valid <= 1'b1;
          else
            other_frame <= 1'b1;
        else if (!is_ip || end_position < 11'd33 || !ip_ours || ip_protocol != 8'd17)
          other_frame <= 1'b1;
        else if (ip_good && ip_complete && destination_port != BOARD_UDP_PORT)
          other_frame <= 1'b1;
        else
          packet_valid <= 1'b1;
      end
    end

endmodule
