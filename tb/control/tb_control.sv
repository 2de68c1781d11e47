// ----------------------------------------------------------------------
// tb_control.sv  Control unit testbench driven by a command file
// ----------------------------------------------------------------------
`timescale 1ps / 1ps

module tb_control #(
  parameter int QUIET_CYCLES      = 3000,
  parameter int REBOOT_WAIT       = 300,
  parameter int GATE_CYCLES       = 4096,
  parameter int CYCLES_PER_SECOND = 2000,
  parameter int ETH_RESET_CYCLES  = 1024,
  parameter int RX_PERIOD_PS      = 8001
);

  localparam int LOCAL_PERIOD_PS = 8000;
  localparam int CORE_PERIOD_PS  = 12500;
  localparam int GEAR_PERIOD_PS  = 7143;
  localparam int XCLK_PERIOD_PS  = 25000;

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------
  logic local_clock = 1'b0;
  logic rx_clock    = 1'b0;
  logic core_free   = 1'b0;
  logic left_free   = 1'b0;
  logic right_free  = 1'b0;
  logic xclk        = 1'b0;

  always #(LOCAL_PERIOD_PS / 2) local_clock = !local_clock;
  initial begin
    #1700;
    forever #(RX_PERIOD_PS / 2) rx_clock = !rx_clock;
  end
  initial begin
    #3100;
    forever #(CORE_PERIOD_PS / 2) core_free = !core_free;
  end
  initial begin
    #900;
    forever #(GEAR_PERIOD_PS / 2) left_free = !left_free;
  end
  initial begin
    #2300;
    forever #(GEAR_PERIOD_PS / 2) right_free = !right_free;
  end
  always #(XCLK_PERIOD_PS / 2) xclk = !xclk;

  // Stopped clocks, for a lost crossing clock or a silent stop
  logic [2:0] clock_stopped = 3'b000;
  logic       core_clock, gear_clock_left, gear_clock_right;

  assign core_clock       = core_free  && !clock_stopped[0];
  assign gear_clock_left  = left_free  && !clock_stopped[1];
  assign gear_clock_right = right_free && !clock_stopped[2];

  // ------------------------------------------------------------------
  // Local cycle count
  // ------------------------------------------------------------------
  longint cycle = 0;

  always @(posedge local_clock)
    cycle <= cycle + 1;

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------
  logic       local_reset_request = 1'b1;
  logic       local_reset;
  logic       eth_rx_reset;
  logic       eth_rx_reset_request;
  logic       clock_present = 1'b1;
  logic [2:0] bench_reset = 3'b000;
  logic [2:0] reset_hold;
  logic [2:0] domain_reset_local;
  logic [2:0] domain_reset;

  reset_sync local_reset_sync (
    .clk       (local_clock),
    .reset_in  (local_reset_request),
    .reset_out (local_reset)
  );

  reset_sync eth_rx_reset_sync (
    .clk       (rx_clock),
    .reset_in  (local_reset || eth_rx_reset_request),
    .reset_out (eth_rx_reset)
  );

  // The reset controller output, registered on the local clock
  always_ff @(posedge local_clock)
    domain_reset_local <= bench_reset | reset_hold | {3{!clock_present}};

  reset_sync core_reset_sync (
    .clk       (core_clock),
    .reset_in  (domain_reset_local[0]),
    .reset_out (domain_reset[0])
  );

  reset_sync left_reset_sync (
    .clk       (gear_clock_left),
    .reset_in  (domain_reset_local[1]),
    .reset_out (domain_reset[1])
  );

  reset_sync right_reset_sync (
    .clk       (gear_clock_right),
    .reset_in  (domain_reset_local[2]),
    .reset_out (domain_reset[2])
  );

  // ------------------------------------------------------------------
  // Core count and spy words
  // ------------------------------------------------------------------
  logic [11:0]       core_crossing = '0;
  logic              core_phase    = 1'b0;
  logic [24:0][11:0] spy_words;
  logic [24:0]       spy_locks;
  integer            l1a_crossing  = -1;
  logic              spy_l1a;

  always @(posedge core_clock) begin
    core_phase <= !core_phase;
    if (core_phase)
      core_crossing <= (core_crossing == 12'd3583) ? 12'd0 : core_crossing + 1'b1;
  end

  always_comb
    for (int lane = 0; lane < 25; lane++) begin
      spy_words[lane] = 12'((int'(core_crossing) * 7 + lane * 13) & 12'hFFF);
      spy_locks[lane] = ((int'(core_crossing) + lane) % 5) != 0;
    end

  assign spy_l1a = (int'(core_crossing) == l1a_crossing) && !core_phase;

  // ------------------------------------------------------------------
  // Domain registers
  // ------------------------------------------------------------------
  // Every domain has a plain register file with one cycle of read
  // latency, loaded with the reset values of the register map.
  logic [31:0] remote_initial [0:12287];
  logic [31:0] remote [0:12287];
  logic [15:0] bus_address [3];
  logic        bus_read [3], bus_write [3];
  logic [31:0] bus_write_data [3];
  logic [31:0] bus_read_data [3];
  integer      remote_writes [3];

  initial begin
    $readmemh("remote.hex", remote_initial);
    remote = remote_initial;
    remote_writes = '{0, 0, 0};
  end

  for (genvar domain = 0; domain < 3; domain++) begin : domain_registers
    logic domain_clock;
    assign domain_clock = domain == 0 ? core_clock : domain == 1 ? gear_clock_left : gear_clock_right;

    always @(posedge domain_clock or posedge domain_reset[domain])
      if (domain_reset[domain])
        for (int index = 0; index < 4096; index++)
          remote[4096 * domain + index] <= remote_initial[4096 * domain + index];
      else begin
        if (bus_read[domain])
          bus_read_data[domain] <= remote[4096 * domain + int'(bus_address[domain][11:0])];
        if (bus_write[domain]) begin
          remote[4096 * domain + int'(bus_address[domain][11:0])] <= bus_write_data[domain];
          remote_writes[domain] <= remote_writes[domain] + 1;
        end
      end
  end

  // Readout counters outside the unit
  logic [3:0]  readout_address;
  logic        readout_write;
  logic [31:0] readout_write_data, readout_write_mask;
  logic [31:0] readout [0:15];

  initial
    for (int index = 0; index < 16; index++)
      readout[index] = 32'h0;

  always @(posedge local_clock)
    if (readout_write)
      readout[readout_address] <= (readout[readout_address] & ~readout_write_mask)
                                  | (readout_write_data & readout_write_mask);

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------
  logic       rgmii_rx_ctl = 1'b0;
  logic [3:0] rgmii_rxd    = 4'd0;
  logic       rgmii_txc, rgmii_tx_ctl;
  logic [3:0] rgmii_txd;
  logic       flash_csn, flash_mosi, flash_miso, flash_wpn, flash_holdn, programn_out;
  logic [3:0] led;
  logic [3:0] presence_gray = '0;
  logic [3:0] presence_binary = '0;

  always @(posedge xclk) begin
    presence_binary <= presence_binary + 1'b1;
    presence_gray   <= (presence_binary + 1'b1) ^ ((presence_binary + 1'b1) >> 1);
  end

  control_unit #(
    .VERSION_VALUE     (32'h0001_0002),
    .BUILD_VALUE       (32'hC0FFEE01),
    .GOLDEN            (1'b1),
    .QUIET_CYCLES      (QUIET_CYCLES),
    .REBOOT_WAIT       (REBOOT_WAIT),
    .GATE_CYCLES       (GATE_CYCLES),
    .CYCLES_PER_SECOND (CYCLES_PER_SECOND),
    .ETH_RESET_CYCLES  (ETH_RESET_CYCLES)
  ) dut (
    .local_clock               (local_clock),
    .local_reset               (local_reset),
    .geo_addr                  (5'd5),
    .led                       (led),
    .rgmii_rxc                 (rx_clock),
    .eth_rx_reset              (eth_rx_reset),
    .rgmii_rx_ctl              (rgmii_rx_ctl),
    .rgmii_rxd                 (rgmii_rxd),
    .rgmii_txc                 (rgmii_txc),
    .rgmii_tx_ctl              (rgmii_tx_ctl),
    .rgmii_txd                 (rgmii_txd),
    .eth_rx_reset_request      (eth_rx_reset_request),
    .clock_present             (clock_present),
    .pll_locked                (clock_present),
    .running                   (clock_present),
    .recovery_state            (clock_present ? 4'd11 : 4'd0),
    .count_errors              (3'b010),
    .clock_losses              (16'd3),
    .lock_failures             (16'd1),
    .late_recoveries           (16'd0),
    .phase_retries_right       (16'd2),
    .phase_retries_left        (16'd4),
    .phase_mixed_left          (16'd5),
    .core_reset_local          (domain_reset_local[0]),
    .gear_left_reset_local     (domain_reset_local[1]),
    .gear_right_reset_local    (domain_reset_local[2]),
    .presence_gray             (presence_gray),
    .relock_wait               (),
    .core_reset_request        (reset_hold[0]),
    .gear_left_reset_request   (reset_hold[1]),
    .gear_right_reset_request  (reset_hold[2]),
    .output_enable             (),
    .output_status             (2'b01),
    .readout_address           (readout_address),
    .readout_write             (readout_write),
    .readout_write_data        (readout_write_data),
    .readout_write_mask        (readout_write_mask),
    .readout_read_data         (readout[readout_address]),
    .core_clock                (core_clock),
    .core_reset                (domain_reset[0]),
    .core_bus_address          (bus_address[0]),
    .core_bus_read             (bus_read[0]),
    .core_bus_write            (bus_write[0]),
    .core_bus_write_data       (bus_write_data[0]),
    .core_bus_read_data        (bus_read_data[0]),
    .core_count_valid          (!domain_reset[0]),
    .core_phase                (core_phase),
    .core_crossing             (core_crossing),
    .spy_words                 (spy_words),
    .spy_locks                 (spy_locks),
    .spy_l1a                   (spy_l1a),
    .spy_bc0                   (core_crossing == 12'd0 && !core_phase),
    .spy_lane_error            (1'b0),
    .gear_clock_left           (gear_clock_left),
    .gear_reset_left           (domain_reset[1]),
    .gear_left_bus_address     (bus_address[1]),
    .gear_left_bus_read        (bus_read[1]),
    .gear_left_bus_write       (bus_write[1]),
    .gear_left_bus_write_data  (bus_write_data[1]),
    .gear_left_bus_read_data   (bus_read_data[1]),
    .gear_clock_right          (gear_clock_right),
    .gear_reset_right          (domain_reset[2]),
    .gear_right_bus_address    (bus_address[2]),
    .gear_right_bus_read       (bus_read[2]),
    .gear_right_bus_write      (bus_write[2]),
    .gear_right_bus_write_data (bus_write_data[2]),
    .gear_right_bus_read_data  (bus_read_data[2]),
    .flash_csn                 (flash_csn),
    .flash_mosi                (flash_mosi),
    .flash_miso                (flash_miso),
    .flash_wpn                 (flash_wpn),
    .flash_holdn               (flash_holdn),
    .programn_out              (programn_out)
  );

  flash_model flash (
    .csn  (flash_csn),
    .sck  (dut.flash_clock),
    .mosi (flash_mosi),
    .miso (flash_miso)
  );

  // ------------------------------------------------------------------
  // RGMII receive driver
  // ------------------------------------------------------------------
  // The PHY delays its clock, so each nibble is set a quarter period
  // before the edge that samples it, the low nibble before the rising edge.
  logic [7:0] frame_bytes [0:262143];
  logic       line_busy = 1'b0;

  initial $readmemh("frames.hex", frame_bytes);

  task automatic send_frame(input int offset, input int length, input bit bad_symbol);
    line_busy = 1'b1;
    for (int index = -8; index < length; index++) begin
      logic [7:0] value;
      value = (index < -1) ? 8'h55 : (index == -1) ? 8'hD5 : frame_bytes[offset + index];
      @(negedge rx_clock);
      #(RX_PERIOD_PS / 4);
      rgmii_rx_ctl = 1'b1;
      rgmii_rxd    = value[3:0];
      @(posedge rx_clock);
      #(RX_PERIOD_PS / 4);
      rgmii_rx_ctl = !(bad_symbol && index == length / 2);
      rgmii_rxd    = value[7:4];
    end
    @(negedge rx_clock);
    #(RX_PERIOD_PS / 4);
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd    = 4'd0;
    repeat (12) @(posedge rx_clock);
    line_busy = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // RGMII transmit monitor
  // ------------------------------------------------------------------
  logic [7:0] tx_frame [0:2047];
  int         tx_length = 0;
  longint     tx_start  = 0;
  logic       tx_active = 1'b0;

  always @(posedge local_clock) begin : transmit_monitor
    logic [3:0] low_nibble, high_nibble;
    logic       enable, error_flag;
    #(LOCAL_PERIOD_PS / 4);
    low_nibble = rgmii_txd;
    enable     = rgmii_tx_ctl;
    #(LOCAL_PERIOD_PS / 2);
    high_nibble = rgmii_txd;
    error_flag  = rgmii_tx_ctl ^ enable;
    if (enable) begin
      if (!tx_active) begin
        tx_active = 1'b1;
        tx_length = 0;
        tx_start  = cycle;
      end
      if (tx_length < 2048)
        tx_frame[tx_length] = {high_nibble, low_nibble};
      tx_length = tx_length + 1;
      if (error_flag)
        $display("TXERROR %0d", cycle);
    end else if (tx_active) begin
      string text;
      tx_active = 1'b0;
      text = "";
      for (int index = 0; index < tx_length && index < 2048; index++)
        text = {text, $sformatf("%02x", tx_frame[index])};
      $display("TX %0d %s", tx_start, text);
    end
  end

  // ------------------------------------------------------------------
  // Access and reset status probes
  // ------------------------------------------------------------------
  longint access_began = 0;
  logic [2:0] status_before = 3'b111;

  always @(posedge local_clock) begin
    if (dut.access_start)
      access_began <= cycle;
    if (dut.access_done)
      $display("ACCESS %0d %0d %0d", access_began, cycle, dut.access_status);
    for (int domain = 0; domain < 3; domain++)
      if (status_before[domain] && !dut.bank.reset_status[domain])
        $display("CLEAR %0d %0d", domain, cycle);
    status_before <= dut.bank.reset_status[2:0];
  end

  // Reconfiguration after PROGRAMN, with the local reset of a new start
  always @(negedge programn_out) begin
    $display("REBOOT %0d", cycle);
    local_reset_request = 1'b1;
    repeat (20) @(posedge local_clock);
    local_reset_request = 1'b0;
  end

  // ------------------------------------------------------------------
  // Race helpers
  // ------------------------------------------------------------------
  // race: a domain reset rises a given number of cycles after the
  // domain's port request. align: a held domain reset is released a given
  // number of cycles after the parser takes the first byte of the next
  // frame.
  int race_domain = -1, race_delay = 0, race_length = 0;
  int align_domain = -1, align_offset = 0;

  always @(posedge local_clock) begin
    if (race_domain >= 0 && dut.port_request[race_domain]) begin : race
      int domain;
      domain      = race_domain;
      race_domain = -1;
      repeat (race_delay) @(posedge local_clock);
      bench_reset[domain] = 1'b1;
      $display("RACE %0d %0d", domain, cycle);
      repeat (race_length) @(posedge local_clock);
      bench_reset[domain] = 1'b0;
    end
  end

  always @(posedge local_clock) begin
    if (align_domain >= 0 && dut.stream_valid && dut.parser.position == 11'd0) begin : align
      int domain;
      domain       = align_domain;
      align_domain = -1;
      repeat (align_offset) @(posedge local_clock);
      bench_reset[domain] = 1'b0;
      $display("RELEASE %0d %0d", domain, cycle);
    end
  end

  // ------------------------------------------------------------------
  // Command file
  // ------------------------------------------------------------------
  initial begin : commands
    int    file, count, offset, length, identifier, value, argument;
    string command, name;

    file = $fopen("commands.txt", "r");
    if (file == 0) begin
      $display("ERROR commands.txt not found");
      $finish;
    end

    repeat (20) @(posedge local_clock);
    local_reset_request = 1'b0;

    while (!$feof(file)) begin
      count = $fscanf(file, "%s", command);
      if (count != 1)
        break;
      case (command)
        "send", "send_bad": begin
          void'($fscanf(file, "%d %d %d", identifier, offset, length));
          wait (!line_busy);
          send_frame(offset, length, command == "send_bad");
          $display("SENT %0d %0d", identifier, cycle);
        end
        "wait": begin
          void'($fscanf(file, "%d", value));
          repeat (value) @(posedge local_clock);
        end
        "local_reset": begin
          local_reset_request = 1'b1;
          repeat (20) @(posedge local_clock);
          local_reset_request = 1'b0;
          $display("LOCALRESET %0d", cycle);
        end
        "domain": begin
          void'($fscanf(file, "%s %s", name, command));
          value = (name == "core") ? 0 : (name == "left") ? 1 : 2;
          case (command)
            "run": begin
              bench_reset[value]   = 1'b0;
              clock_stopped[value] = 1'b0;
            end
            "reset":  bench_reset[value]   = 1'b1;
            "silent": clock_stopped[value] = 1'b1;
            default:  $display("ERROR unknown domain state %s", command);
          endcase
        end
        "clock": begin
          void'($fscanf(file, "%s", command));
          if (command == "lost") begin
            clock_present = 1'b0;
            clock_stopped = 3'b111;
          end else begin
            clock_present = 1'b1;
            clock_stopped = 3'b000;
          end
        end
        "race": begin
          void'($fscanf(file, "%s %d %d", name, race_delay, race_length));
          race_domain = (name == "core") ? 0 : (name == "left") ? 1 : 2;
        end
        "align": begin
          void'($fscanf(file, "%s %d", name, align_offset));
          align_domain = (name == "core") ? 0 : (name == "left") ? 1 : 2;
        end
        "l1a_ahead": begin
          void'($fscanf(file, "%d", argument));
          l1a_crossing = (int'(core_crossing) + argument) % 3584;
          $display("L1A %0d %0d", l1a_crossing, cycle);
        end
        "mark": begin
          void'($fscanf(file, "%d", identifier));
          $display("MARK %0d %0d", identifier, cycle);
        end
        default:
          $display("ERROR unknown command %s", command);
      endcase
    end

    repeat (200) @(posedge local_clock);
    $display("REMOTE_WRITES %0d %0d %0d", remote_writes[0], remote_writes[1], remote_writes[2]);
    $display("END %0d", cycle);
    $finish;
  end

endmodule
