// ----------------------------------------------------------------------
// control_unit.sv  Register bus over Ethernet, spy buffer, image control
// ----------------------------------------------------------------------
module control_unit
  import control_pkg::*;
#(
  parameter logic [31:0] VERSION_VALUE     = 32'h0001_0000,
  parameter logic [31:0] BUILD_VALUE       = 32'h0,
  parameter bit          GOLDEN            = 1'b0,
  parameter int          QUIET_CYCLES      = 1 << 27,
  parameter int          REBOOT_WAIT       = 1 << 17,
  parameter int          GATE_CYCLES       = 1 << 17,
  parameter int          CYCLES_PER_SECOND = 125_000_000,
  parameter int          ETH_RESET_CYCLES  = 1024,
  parameter int          RELOCK_WAIT       = 4000
) (
  // local domain
  input  logic               local_clock,
  input  logic               local_reset,
  input  logic [4:0]         geo_addr,
  output logic [3:0]         led,

  // Ethernet
  input  logic               rgmii_rxc,
  input  logic               eth_rx_reset,
  input  logic               rgmii_rx_ctl,
  input  logic [3:0]         rgmii_rxd,
  output logic               rgmii_txc,
  output logic               rgmii_tx_ctl,
  output logic [3:0]         rgmii_txd,
  output logic               eth_rx_reset_request,

  // clocks and resets, local domain
  input  logic               clock_present,
  input  logic               pll_locked,
  input  logic               running,
  input  logic [3:0]         recovery_state,
  input  logic [2:0]         count_errors,
  input  logic [15:0]        clock_losses,
  input  logic [15:0]        lock_failures,
  input  logic [15:0]        late_recoveries,
  input  logic [15:0]        phase_retries_right,
  input  logic [15:0]        phase_retries_left,
  input  logic [15:0]        phase_mixed_left,
  input  logic               core_reset_local,
  input  logic               gear_left_reset_local,
  input  logic               gear_right_reset_local,
  input  logic [3:0]         presence_gray,
  output logic [15:0]        relock_wait,
  output logic               core_reset_request,
  output logic               gear_left_reset_request,
  output logic               gear_right_reset_request,

  // outputs and readout counters, local domain
  output logic [1:0]         output_enable,
  input  logic [1:0]         output_status,
  output logic [3:0]         readout_address,
  output logic               readout_write,
  output logic [31:0]        readout_write_data,
  output logic [31:0]        readout_write_mask,
  input  logic [31:0]        readout_read_data,

  // core domain
  input  logic               core_clock,
  input  logic               core_reset,
  output logic [15:0]        core_bus_address,
  output logic               core_bus_read,
  output logic               core_bus_write,
  output logic [31:0]        core_bus_write_data,
  input  logic [31:0]        core_bus_read_data,
  input  logic               core_count_valid,
  input  logic               core_phase,
  input  logic [11:0]        core_crossing,
  input  logic [24:0][11:0]  spy_words,
  input  logic [24:0]        spy_locks,
  input  logic               spy_l1a,
  input  logic               spy_bc0,
  input  logic               spy_lane_error,

  // gear domains
  input  logic               gear_clock_left,
  input  logic               gear_reset_left,
  output logic [15:0]        gear_left_bus_address,
  output logic               gear_left_bus_read,
  output logic               gear_left_bus_write,
  output logic [31:0]        gear_left_bus_write_data,
  input  logic [31:0]        gear_left_bus_read_data,
  input  logic               gear_clock_right,
  input  logic               gear_reset_right,
  output logic [15:0]        gear_right_bus_address,
  output logic               gear_right_bus_read,
  output logic               gear_right_bus_write,
  output logic [31:0]        gear_right_bus_write_data,
  input  logic [31:0]        gear_right_bus_read_data,

  // configuration flash and reboot
  output logic               flash_csn,
  output logic               flash_mosi,
  input  logic               flash_miso,
  output logic               flash_wpn,
  output logic               flash_holdn,
  output logic               programn_out
);

  // ------------------------------------------------------------------
  // Board addresses
  // ------------------------------------------------------------------
  // The sector number is taken once, at the end of the local reset.
  logic [4:0]  geo_sync;
  logic [4:0]  sector;
  logic        sector_taken;
  logic [47:0] board_mac;
  logic [31:0] board_ip;

  bit_sync #(.WIDTH(5)) geo_address_sync (
    .clk      (local_clock),
    .data_in  (geo_addr),
    .data_out (geo_sync)
  );

  always_ff @(posedge local_clock or posedge local_reset)
    if (local_reset) begin
      sector       <= '0;
      sector_taken <= 1'b0;
    end else if (!sector_taken) begin
      sector       <= geo_sync;
      sector_taken <= 1'b1;
    end

  assign board_mac = {40'h02_54_53_46_00, 3'd0, sector};
  assign board_ip  = {24'h0A_00_00, 8'd64 + {3'd0, sector}};

  // ------------------------------------------------------------------
  // MAC reset
  // ------------------------------------------------------------------
  logic eth_reset;
  logic mac_reset;

  always_ff @(posedge local_clock or posedge local_reset)
    if (local_reset)
      mac_reset <= 1'b1;
    else
      mac_reset <= eth_reset;

  assign eth_rx_reset_request = eth_reset;

  // ------------------------------------------------------------------
  // Receive path
  // ------------------------------------------------------------------
  logic       rx_byte_valid, rx_byte_error;
  logic [7:0] rx_byte;
  logic       fcs_error_toggle, overflow_toggle;
  logic       stream_valid, stream_last;
  logic [7:0] stream_data;

  rgmii_rx receive_pins (
    .rx_clock   (rgmii_rxc),
    .rx_ctl     (rgmii_rx_ctl),
    .rxd        (rgmii_rxd),
    .byte_valid (rx_byte_valid),
    .byte_error (rx_byte_error),
    .byte_data  (rx_byte)
  );

  rx_frame_fifo receive_fifo (
    .rx_clock         (rgmii_rxc),
    .rx_reset         (eth_rx_reset),
    .byte_valid       (rx_byte_valid),
    .byte_error       (rx_byte_error),
    .byte_data        (rx_byte),
    .fcs_error_toggle (fcs_error_toggle),
    .overflow_toggle  (overflow_toggle),
    .clock            (local_clock),
    .reset            (mac_reset),
    .stream_valid     (stream_valid),
    .stream_last      (stream_last),
    .stream_data      (stream_data)
  );

  logic     packet_valid, packet_bad;
  request_t packet_request;
  peer_t    packet_peer;
  logic     arp_valid;
  peer_t    arp_request_peer;
  logic     other_frame;

  udp_rx parser (
    .clock          (local_clock),
    .reset          (mac_reset),
    .stream_valid   (stream_valid),
    .stream_last    (stream_last),
    .stream_data    (stream_data),
    .board_mac      (board_mac),
    .board_ip       (board_ip),
    .packet_valid   (packet_valid),
    .packet_bad     (packet_bad),
    .packet_request (packet_request),
    .packet_peer    (packet_peer),
    .arp_valid      (arp_valid),
    .arp_peer       (arp_request_peer),
    .other_frame    (other_frame)
  );

  // Receive errors from the eth_rx domain, one toggle per frame
  logic [1:0] rx_toggles;
  logic [1:0] rx_toggles_seen;
  logic       fcs_error_event, overflow_event;

  bit_sync #(.WIDTH(2)) rx_event_sync (
    .clk      (local_clock),
    .data_in  ({overflow_toggle, fcs_error_toggle}),
    .data_out (rx_toggles)
  );

  always_ff @(posedge local_clock)
    rx_toggles_seen <= rx_toggles;

  assign fcs_error_event = rx_toggles[0] != rx_toggles_seen[0] && !mac_reset;
  assign overflow_event  = rx_toggles[1] != rx_toggles_seen[1] && !mac_reset;

  // ------------------------------------------------------------------
  // Request engine
  // ------------------------------------------------------------------
  logic        access_start, access_done;
  logic [1:0]  access_kind;
  logic [31:0] access_address, access_data, access_mask, access_read_data;
  logic [3:0]  access_status;
  logic        tx_busy, tx_done;
  logic        reply_start;
  peer_t       reply_peer;
  reply_t      reply;
  logic        programn;
  logic        session_open;
  logic [31:0] session_host, session_board;
  logic [16:0] session_expect;
  logic        drop_quiet, drop_malformed, drop_busy, refused_session;
  logic        drop_sequence, drop_conflict, replayed, session_opened;
  logic        flash_busy;

  request_engine #(
    .QUIET_CYCLES (QUIET_CYCLES),
    .REBOOT_WAIT  (REBOOT_WAIT)
  ) engine (
    .clock            (local_clock),
    .reset            (local_reset),
    .packet_valid     (packet_valid),
    .packet_bad       (packet_bad),
    .packet_request   (packet_request),
    .packet_peer      (packet_peer),
    .access_start     (access_start),
    .access_kind      (access_kind),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_mask      (access_mask),
    .access_done      (access_done),
    .access_status    (access_status),
    .access_read_data (access_read_data),
    .flash_busy       (flash_busy),
    .tx_busy          (tx_busy),
    .tx_done          (tx_done),
    .reply_start      (reply_start),
    .reply_peer       (reply_peer),
    .reply            (reply),
    .programn         (programn),
    .quiet            (),
    .session_open     (session_open),
    .session_host     (session_host),
    .session_board    (session_board),
    .session_expect   (session_expect),
    .drop_quiet       (drop_quiet),
    .drop_malformed   (drop_malformed),
    .drop_busy        (drop_busy),
    .refused_session  (refused_session),
    .drop_sequence    (drop_sequence),
    .drop_conflict    (drop_conflict),
    .replayed         (replayed),
    .session_opened   (session_opened)
  );

  assign programn_out = programn;

  // ------------------------------------------------------------------
  // Transmit path
  // ------------------------------------------------------------------
  // A reply from commit goes first. An ARP request waits in one slot,
  // and another that finds the slot taken is not answered.
  logic  arp_pending;
  peer_t arp_peer;
  logic  arp_start;
  logic  tx_valid;
  logic [7:0] tx_data;

  assign arp_start = arp_pending && !tx_busy && !reply_start;

  always_ff @(posedge local_clock or posedge mac_reset)
    if (mac_reset) begin
      arp_pending <= 1'b0;
      arp_peer    <= '0;
    end else if (arp_start)
      arp_pending <= 1'b0;
    else if (arp_valid && !arp_pending) begin
      arp_pending <= 1'b1;
      arp_peer    <= arp_request_peer;
    end

  udp_tx transmitter (
    .clock       (local_clock),
    .reset       (local_reset),
    .board_mac   (board_mac),
    .board_ip    (board_ip),
    .start_reply (reply_start),
    .reply_peer  (reply_peer),
    .reply       (reply),
    .start_arp   (arp_start),
    .arp_peer    (arp_peer),
    .busy        (tx_busy),
    .done        (tx_done),
    .tx_valid    (tx_valid),
    .tx_data     (tx_data)
  );

  rgmii_tx transmit_pins (
    .clock        (local_clock),
    .tx_valid     (tx_valid),
    .tx_data      (tx_data),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd)
  );

  // ------------------------------------------------------------------
  // Clock meter
  // ------------------------------------------------------------------
  logic [3:0]  meter_gray [4];
  logic [17:0] frequency  [4];

  assign meter_gray[0] = presence_gray;

  gray_count core_count     (.clock (core_clock),       .gray (meter_gray[1]));
  gray_count gear_left_count  (.clock (gear_clock_left),  .gray (meter_gray[2]));
  gray_count gear_right_count (.clock (gear_clock_right), .gray (meter_gray[3]));

  clock_meter #(
    .CLOCKS      (4),
    .GATE_CYCLES (GATE_CYCLES)
  ) meter (
    .clock      (local_clock),
    .reset      (local_reset),
    .gray_async (meter_gray),
    .frequency  (frequency)
  );

  // ------------------------------------------------------------------
  // Register bank
  // ------------------------------------------------------------------
  logic [1:0]        output_status_sync;
  logic [7:0]        led_control;
  logic [2:0]        reset_hold;
  logic [10:0]       spy_control;
  logic              spy_arm, spy_disarm, spy_busy;
  logic [2:0]        spy_status;
  logic [11:0]       spy_trigger_crossing;
  logic [8:0]        spy_start_row;
  logic [13:0]       spy_read_address;
  logic [12:0]       spy_read_data;
  logic              flash_write_protect_off;
  logic [6:0]        flash_bus_address;
  logic              flash_bus_write;
  logic [31:0]       flash_bus_write_data, flash_bus_read_data;
  logic              flash_command_start, flash_command_refused, flash_last_refused;
  logic [8:0]        flash_command_bytes;
  logic [2:0]        port_request, port_request_tag;
  logic [2:0][1:0]   port_request_kind;
  logic [2:0][15:0]  port_request_address;
  logic [2:0][31:0]  port_request_data, port_request_mask;
  logic [2:0]        port_acknowledge, port_acknowledge_tag;
  logic [2:0][31:0]  port_acknowledge_data;
  logic              arp_sent;
  logic              bank_active;

  bit_sync #(.WIDTH(2)) output_status_to_local (
    .clk      (local_clock),
    .data_in  (output_status),
    .data_out (output_status_sync)
  );

  assign arp_sent = arp_start;

  register_bank #(
    .VERSION_VALUE     (VERSION_VALUE),
    .BUILD_VALUE       (BUILD_VALUE),
    .GOLDEN            (GOLDEN),
    .CYCLES_PER_SECOND (CYCLES_PER_SECOND),
    .ETH_RESET_CYCLES  (ETH_RESET_CYCLES),
    .RELOCK_WAIT       (RELOCK_WAIT)
  ) bank (
    .clock                   (local_clock),
    .reset                   (local_reset),
    .access_start            (access_start),
    .access_kind             (access_kind),
    .access_address          (access_address),
    .access_data             (access_data),
    .access_mask             (access_mask),
    .access_done             (access_done),
    .access_status           (access_status),
    .access_read_data        (access_read_data),
    .access_active           (bank_active),
    .sector                  (sector),
    .board_mac               (board_mac),
    .board_ip                (board_ip),
    .led_control             (led_control),
    .session_host            (session_host),
    .session_board           (session_board),
    .session_expect          (session_expect),
    .protocol_events         ({arp_sent, overflow_event, other_frame, fcs_error_event,
                               session_opened, replayed, drop_conflict, drop_sequence,
                               refused_session, drop_busy, drop_quiet, drop_malformed}),
    .reply_start             (reply_start),
    .tx_done                 (tx_done),
    .clock_present           (clock_present),
    .pll_locked              (pll_locked),
    .running                 (running),
    .recovery_state          (recovery_state),
    .count_errors            (count_errors),
    .clock_losses            (clock_losses),
    .lock_failures           (lock_failures),
    .late_recoveries         (late_recoveries),
    .phase_retries_right     (phase_retries_right),
    .phase_retries_left      (phase_retries_left),
    .phase_mixed_left        (phase_mixed_left),
    .domain_reset            ({gear_right_reset_local, gear_left_reset_local, core_reset_local}),
    .frequency               (frequency),
    .reset_hold              (reset_hold),
    .relock_wait             (relock_wait),
    .eth_reset               (eth_reset),
    .output_enable           (output_enable),
    .output_status           (output_status_sync),
    .extension_address       (readout_address),
    .extension_write         (readout_write),
    .extension_write_data    (readout_write_data),
    .extension_write_mask    (readout_write_mask),
    .extension_read_data     (readout_read_data),
    .spy_control             (spy_control),
    .spy_arm                 (spy_arm),
    .spy_disarm              (spy_disarm),
    .spy_busy                (spy_busy),
    .spy_status              (spy_status),
    .spy_trigger_crossing    (spy_trigger_crossing),
    .spy_start_row           (spy_start_row),
    .spy_read_address        (spy_read_address),
    .spy_read_data           (spy_read_data),
    .flash_write_protect_off (flash_write_protect_off),
    .flash_bus_address       (flash_bus_address),
    .flash_bus_write         (flash_bus_write),
    .flash_bus_write_data    (flash_bus_write_data),
    .flash_bus_read_data     (flash_bus_read_data),
    .flash_command_start     (flash_command_start),
    .flash_command_bytes     (flash_command_bytes),
    .flash_command_refused   (flash_command_refused),
    .flash_busy              (flash_busy),
    .flash_last_refused      (flash_last_refused),
    .port_request            (port_request),
    .port_request_tag        (port_request_tag),
    .port_request_kind       (port_request_kind),
    .port_request_address    (port_request_address),
    .port_request_data       (port_request_data),
    .port_request_mask       (port_request_mask),
    .port_acknowledge        (port_acknowledge),
    .port_acknowledge_tag    (port_acknowledge_tag),
    .port_acknowledge_data   (port_acknowledge_data)
  );

  assign core_reset_request       = reset_hold[0];
  assign gear_left_reset_request  = reset_hold[1];
  assign gear_right_reset_request = reset_hold[2];

  // ------------------------------------------------------------------
  // Domain ends of the register ports
  // ------------------------------------------------------------------
  logic        domain_clock [3];
  logic        domain_reset [3];
  logic [15:0] bus_address [3];
  logic        bus_read [3], bus_write [3];
  logic [31:0] bus_write_data [3], bus_read_data [3];

  assign domain_clock = '{core_clock, gear_clock_left, gear_clock_right};
  assign domain_reset = '{core_reset, gear_reset_left, gear_reset_right};
  assign bus_read_data = '{core_bus_read_data, gear_left_bus_read_data, gear_right_bus_read_data};

  for (genvar domain = 0; domain < 3; domain++) begin : target
    register_port_target port (
      .clock                 (domain_clock[domain]),
      .reset                 (domain_reset[domain]),
      .request_async         (port_request[domain]),
      .request_tag_async     (port_request_tag[domain]),
      .request_kind_async    (port_request_kind[domain]),
      .request_address_async (port_request_address[domain]),
      .request_data_async    (port_request_data[domain]),
      .request_mask_async    (port_request_mask[domain]),
      .acknowledge           (port_acknowledge[domain]),
      .acknowledge_tag       (port_acknowledge_tag[domain]),
      .acknowledge_data      (port_acknowledge_data[domain]),
      .bus_address           (bus_address[domain]),
      .bus_read              (bus_read[domain]),
      .bus_write             (bus_write[domain]),
      .bus_write_data        (bus_write_data[domain]),
      .bus_read_data         (bus_read_data[domain])
    );
  end

  assign core_bus_address          = bus_address[0];
  assign core_bus_read             = bus_read[0];
  assign core_bus_write            = bus_write[0];
  assign core_bus_write_data       = bus_write_data[0];
  assign gear_left_bus_address     = bus_address[1];
  assign gear_left_bus_read        = bus_read[1];
  assign gear_left_bus_write       = bus_write[1];
  assign gear_left_bus_write_data  = bus_write_data[1];
  assign gear_right_bus_address    = bus_address[2];
  assign gear_right_bus_read       = bus_read[2];
  assign gear_right_bus_write      = bus_write[2];
  assign gear_right_bus_write_data = bus_write_data[2];

  // ------------------------------------------------------------------
  // Spy buffer
  // ------------------------------------------------------------------
  spy_buffer #(
    .LANES (25)
  ) spy (
    .core_clock       (core_clock),
    .core_reset       (core_reset),
    .count_valid      (core_count_valid),
    .phase            (core_phase),
    .crossing         (core_crossing),
    .lane_words       (spy_words),
    .lane_locks       (spy_locks),
    .l1a              (spy_l1a),
    .bc0              (spy_bc0),
    .lane_error       (spy_lane_error),
    .clock            (local_clock),
    .reset            (local_reset),
    .control          (spy_control),
    .arm              (spy_arm),
    .disarm           (spy_disarm),
    .core_unavailable (!clock_present || !pll_locked || core_reset_local),
    .busy             (spy_busy),
    .status           (spy_status),
    .trigger_crossing (spy_trigger_crossing),
    .start_row        (spy_start_row),
    .read_address     (spy_read_address),
    .read_data        (spy_read_data)
  );

  // ------------------------------------------------------------------
  // Image control
  // ------------------------------------------------------------------
  logic flash_clock;

  flash_control image (
    .clock           (local_clock),
    .reset           (local_reset),
    .bus_idle        (!access_start && !bank_active),
    .bus_address     (flash_bus_address),
    .bus_write       (flash_bus_write),
    .bus_write_data  (flash_bus_write_data),
    .bus_read_data   (flash_bus_read_data),
    .command_start   (flash_command_start),
    .command_bytes   (flash_command_bytes),
    .command_refused (flash_command_refused),
    .busy            (flash_busy),
    .last_refused    (flash_last_refused),
    .flash_csn       (flash_csn),
    .flash_clock     (flash_clock),
    .flash_mosi      (flash_mosi),
    .flash_miso      (flash_miso)
  );

  USRMCLK flash_clock_pin (
    .USRMCLKI  (flash_clock),
    .USRMCLKTS (1'b0)
  );

  assign flash_wpn   = flash_write_protect_off;
  assign flash_holdn = 1'b1;

  // ------------------------------------------------------------------
  // Status LEDs
  // ------------------------------------------------------------------
  always_ff @(posedge local_clock or posedge local_reset)
    if (local_reset)
      led <= '0;
    else
      for (int index = 0; index < 4; index++)
        led[index] <= led_control[4 + index] ? led_control[index]
                      : (index == 0 ? clock_present :
                         index == 1 ? running :
                         index == 2 ? (count_errors != 3'd0) : session_open);

endmodule
