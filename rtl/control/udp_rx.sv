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

  assign data = stream_data;

  always_ff @(posedge clock or posedge reset)
    if (reset)
      position <= '0;
    else if (stream_valid)
      position <= stream_last ? 11'd0 : (position == 11'h7FF ? position : position + 1'b1);

  // ------------------------------------------------------------------
  // Ethernet header
  // ------------------------------------------------------------------
  logic        mac_ours, mac_broadcast;
  logic [47:0] source_mac;
  logic [15:0] ethertype;
  logic [7:0]  board_mac_byte;

  always_comb begin
    board_mac_byte = 8'h00;
    for (int index = 0; index < 6; index++)
      if (position == 11'(index))
        board_mac_byte = board_mac[47 - 8 * index -: 8];
  end

  // ------------------------------------------------------------------
  // ARP request
  // ------------------------------------------------------------------
  logic        arp_header_ok;
  logic [47:0] arp_sender_mac;
  logic [31:0] arp_sender_ip;
  logic        arp_target_ours;
  logic [7:0]  arp_header_byte;
  logic [7:0]  board_ip_byte;

  always_comb begin
    case (position)
      11'd14:  arp_header_byte = 8'h00;
      11'd15:  arp_header_byte = 8'h01;
      11'd16:  arp_header_byte = 8'h08;
      11'd17:  arp_header_byte = 8'h00;
      11'd18:  arp_header_byte = 8'h06;
      11'd19:  arp_header_byte = 8'h04;
      11'd20:  arp_header_byte = 8'h00;
      default: arp_header_byte = 8'h01;
    endcase
    case (position)
      11'd30, 11'd38: board_ip_byte = board_ip[31:24];
      11'd31, 11'd39: board_ip_byte = board_ip[23:16];
      11'd32, 11'd40: board_ip_byte = board_ip[15:8];
      default:        board_ip_byte = board_ip[7:0];
    endcase
  end

  // ------------------------------------------------------------------
  // IPv4 header
  // ------------------------------------------------------------------
  logic        ip_version_ok;
  logic [5:0]  ip_header_bytes;
  logic [10:0] udp_start;
  logic [15:0] ip_total;
  logic        ip_fragment;
  logic [7:0]  ip_protocol;
  logic [31:0] source_ip;
  logic        ip_ours;
  logic [19:0] ip_sum;
  logic [7:0]  ip_high;
  logic        in_ip_header;

  assign in_ip_header = position >= 11'd14 && position < udp_start;

  // ------------------------------------------------------------------
  // UDP header and payload
  // ------------------------------------------------------------------
  logic [10:0]  udp_offset;
  logic         in_udp;
  logic [15:0]  source_port;
  logic [15:0]  destination_port;
  logic [15:0]  udp_length;
  logic [15:0]  udp_checksum;
  logic [27:0]  udp_sum;
  logic [7:0]   udp_high;
  logic [191:0] payload;
  logic         udp_counted;

  assign udp_offset  = position - udp_start;
  assign in_udp      = position >= udp_start;
  assign udp_counted = udp_offset < 11'd6 || 16'(udp_offset) < udp_length;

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
      udp_start        <= 11'h7FF;
      ip_total         <= '0;
      ip_fragment      <= 1'b0;
      ip_protocol      <= '0;
      source_ip        <= '0;
      ip_ours          <= 1'b0;
      ip_sum           <= '0;
      ip_high          <= '0;
      source_port      <= '0;
      destination_port <= '0;
      udp_length       <= '0;
      udp_checksum     <= '0;
      udp_sum          <= '0;
      udp_high         <= '0;
      payload          <= '0;
    end else if (stream_valid) begin
      // Ethernet
      if (position == 11'd0) begin
        mac_ours      <= data == board_mac_byte;
        mac_broadcast <= data == 8'hFF;
        arp_header_ok <= 1'b1;
        ip_ours       <= 1'b1;
        ip_sum        <= '0;
        udp_sum       <= '0;
        udp_start     <= 11'h7FF;
      end else if (position < 11'd6) begin
        mac_ours      <= mac_ours && data == board_mac_byte;
        mac_broadcast <= mac_broadcast && data == 8'hFF;
      end
      if (position >= 11'd6 && position < 11'd12)
        source_mac <= {source_mac[39:0], data};
      if (position == 11'd12 || position == 11'd13)
        ethertype <= {ethertype[7:0], data};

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
        udp_start       <= 11'd14 + {5'd0, data[3:0], 2'b00};
      end
      if (position == 11'd16 || position == 11'd17)
        ip_total <= {ip_total[7:0], data};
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
      end
      if (position >= 11'd26 && position < 11'd34 && position[0])
        udp_sum <= udp_sum + {12'd0, ip_high, data};

      // UDP
      if (in_udp) begin
        case (udp_offset)
          11'd0, 11'd1: source_port      <= {source_port[7:0], data};
          11'd2, 11'd3: destination_port <= {destination_port[7:0], data};
          11'd4, 11'd5: udp_length       <= {udp_length[7:0], data};
          11'd6, 11'd7: udp_checksum     <= {udp_checksum[7:0], data};
          default: ;
        endcase
        if (udp_offset >= 11'd8 && udp_offset < 11'd32)
          payload <= {payload[183:0], data};
        if (udp_counted) begin
          if (!udp_offset[0]) begin
            udp_high <= data;
            if (udp_offset >= 11'd6 && 16'(udp_offset) == udp_length - 1'b1)
              udp_sum <= udp_sum + {12'd0, data, 8'd0};
          end else
            udp_sum <= udp_sum + {12'd0, udp_high, data};
        end
      end
    end

  // ------------------------------------------------------------------
  // Checksums, settled before the frame check sequence has passed
  // ------------------------------------------------------------------
  // The sums stop changing at the end of the datagram, at least four
  // bytes (the FCS) before the last entry, so one pipeline stage each
  // is early enough.
  logic [15:0] ip_folded;
  logic [15:0] udp_folded;
  logic [27:0] udp_total;

  assign udp_total = udp_sum + 28'h11 + {12'd0, udp_length};

  always_ff @(posedge clock) begin
    ip_folded  <= fold16(32'(ip_sum));
    udp_folded <= fold16(32'(udp_total));
  end

  // ------------------------------------------------------------------
  // Frame end
  // ------------------------------------------------------------------
  logic        frame_end;
  logic [10:0] frame_bytes;
  logic        is_arp, is_ip;
  logic        ip_complete, udp_complete;
  logic        ip_good, udp_good, payload_good;

  assign frame_end   = stream_valid && stream_last;
  assign frame_bytes = position + 1'b1;
  assign is_arp      = ethertype == 16'h0806;
  assign is_ip       = ethertype == 16'h0800;

  always_comb begin
    ip_complete  = 16'(frame_bytes) >= ip_total + 16'd18;
    udp_complete = ip_total >= 16'({ip_header_bytes}) + 16'd8
                   && udp_length == ip_total - 16'(ip_header_bytes);
    ip_good      = ip_version_ok && !ip_fragment && ip_folded == 16'hFFFF && ip_complete;
    udp_good     = udp_complete && (udp_checksum == 16'd0 || udp_folded == 16'hFFFF);
    payload_good = udp_length == 16'(PAYLOAD_BYTES + 8)
                   && payload[191:184] == PROTOCOL_VERSION
                   && !payload[183]
                   && !(payload[183:176] == OP_OPEN && payload[159:128] == 32'd0);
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
        packet_peer    <= '{mac: source_mac, ip: source_ip, port: source_port};
        arp_peer       <= '{mac: arp_sender_mac, ip: arp_sender_ip, port: 16'd0};
        packet_bad     <= !(ip_good && udp_good && payload_good);

        if (!(mac_ours || mac_broadcast))
          other_frame <= 1'b1;
        else if (is_arp)
          if (arp_header_ok && arp_target_ours && frame_bytes >= 11'd46)
            arp_valid <= 1'b1;
          else
            other_frame <= 1'b1;
        else if (!is_ip || frame_bytes < 11'd34 || !ip_ours || ip_protocol != 8'd17)
          other_frame <= 1'b1;
        else if (ip_good && destination_port != BOARD_UDP_PORT)
          other_frame <= 1'b1;
        else
          packet_valid <= 1'b1;
      end
    end

endmodule
