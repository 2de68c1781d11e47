// ----------------------------------------------------------------------
// tb_top.sv  Pin wrapper and internal probes of tsf_top
// ----------------------------------------------------------------------
module tb_top #(
  parameter int RELOCK_WAIT  = 4000,
  parameter int QUIET_CYCLES = 1 << 27
) (
  input  logic        xclk_in,
  input  logic        osc_25m,
  input  logic        fcmd_in,
  input  logic [23:0] lane_in,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  input  logic        phy_intn,
  input  logic        flash_miso,
  input  logic [4:0]  geo_addr,

  output logic [7:0]  trig_out,
  output logic [3:0]  ro_out,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        mdc,
  output logic        phy_resetn,
  output logic        flash_csn,
  output logic        flash_mosi,
  output logic        flash_wpn,
  output logic        flash_holdn,
  output logic        programn_out,
  output logic [3:0]  led,

  // core reads, one sample per core cycle
  output logic [31:0] read_count,
  output logic [11:0] read_crossing,
  output logic        read_valid,
  output logic        read_reset,
  output logic        read_phase,
  output logic [24:0] read_current,
  output logic [11:0] read_word [25],

  // receiver state and counters
  output logic [24:0] lane_locked,
  output logic [7:0]  parity_gray [25],
  output logic [7:0]  framing_gray [25],
  output logic [7:0]  losses_gray [25],
  output logic [15:0] bad_address [24],
  output logic [7:0]  command_counts [3],

  // clocking
  output logic        count_valid,
  output logic [11:0] count_crossing,
  output logic        running,
  output logic [1:0]  edge_stopped,
  output logic [3:0]  sequence_state,
  output logic [15:0] right_retries,
  output logic [15:0] left_retries,
  output logic [15:0] late_count,
  output logic [31:0] eb_offset,
  output logic [31:0] relock_wait,

  // register bus and domain resets
  output logic [31:0] quiet_cycles,
  output logic        bus_quiet,
  output logic [15:0] access_starts,
  output logic [3:0]  reset_status,
  output logic [2:0]  reset_raw,
  output logic        eth_rx_reset,
  output logic [15:0] gear_samples [2],
  output logic [1:0]  gear_reset_seen,
  output logic [1:0]  gear_valid_seen,
  output logic [11:0] gear_crossing_seen [2]
);

  wire mdio;

  tsf_top #(
    .RELOCK_WAIT  (RELOCK_WAIT),
    .QUIET_CYCLES (QUIET_CYCLES)
  ) dut (
    .lane_in      (lane_in),
    .fcmd_in      (fcmd_in),
    .xclk_in      (xclk_in),
    .trig_out     (trig_out),
    .ro_out       (ro_out),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .mdc          (mdc),
    .mdio         (mdio),
    .phy_resetn   (phy_resetn),
    .phy_intn     (phy_intn),
    .osc_25m      (osc_25m),
    .flash_csn    (flash_csn),
    .flash_mosi   (flash_mosi),
    .flash_miso   (flash_miso),
    .flash_wpn    (flash_wpn),
    .flash_holdn  (flash_holdn),
    .programn_out (programn_out),
    .geo_addr     (geo_addr),
    .led          (led)
  );

  assign eb_offset   = 32'(dut.EB_OFFSET);
  assign relock_wait  = 32'(RELOCK_WAIT);
  assign quiet_cycles = 32'(QUIET_CYCLES);

  // ------------------------------------------------------------------
  // Core read samples
  // ------------------------------------------------------------------
  // The read word registered at a core edge belongs to the count held
  // before that edge, so the count, its flags and the buffer match flags
  // are registered at the same edge.
  logic [24:0] current_now;

  for (genvar lane = 0; lane < 24; lane++) begin : input_probe
    assign current_now[lane]  = dut.lane_receiver[lane].receiver.buffer.current;
    assign read_word[lane]    = dut.lane_read_word[lane];
    assign lane_locked[lane]  = dut.lane_receiver[lane].receiver.locked;
    assign parity_gray[lane]  = dut.lane_receiver[lane].receiver.parity_errors;
    assign framing_gray[lane] = dut.lane_receiver[lane].receiver.framing_errors;
    assign losses_gray[lane]  = dut.lane_receiver[lane].receiver.lock_losses;
    assign bad_address[lane]  = dut.bad_address_count[lane];
  end

  assign command_counts[0] = dut.fcmd_bc0_mismatch;
  assign command_counts[1] = dut.fcmd_resync_count;
  assign command_counts[2] = dut.fcmd_train_count;

  assign current_now[24]  = dut.fcmd_receiver.receiver.buffer.current;
  assign read_word[24]    = dut.fcmd_read_word;
  assign lane_locked[24]  = dut.fcmd_receiver.receiver.locked;
  assign parity_gray[24]  = dut.fcmd_receiver.receiver.parity_errors;
  assign framing_gray[24] = dut.fcmd_receiver.receiver.framing_errors;
  assign losses_gray[24]  = dut.fcmd_receiver.receiver.lock_losses;

  initial read_count = '0;

  always_ff @(posedge dut.core_clock) begin
    read_count    <= read_count + 1;
    read_crossing <= dut.core_crossing;
    read_valid    <= dut.core_count_valid;
    read_reset    <= dut.core_reset;
    read_phase    <= dut.core_phase;
    read_current  <= current_now;
  end

  // ------------------------------------------------------------------
  // Clocking
  // ------------------------------------------------------------------
  assign count_valid    = dut.count_valid_right;
  assign count_crossing = dut.crossing_right;
  assign running        = dut.running;
  assign edge_stopped   = {dut.clocks.stop_right, dut.clocks.stop_left};
  assign sequence_state = dut.state;
  assign right_retries  = dut.right_retries;
  assign left_retries   = dut.left_retries;
  assign late_count     = dut.late_count;

  // ------------------------------------------------------------------
  // Register bus and domain resets
  // ------------------------------------------------------------------
  // access_starts counts the local edges at which execute takes the
  // domain state. The gear samples pair each side's reset with the count
  // held before the same gear edge, as the core read samples do.
  assign bus_quiet    = dut.control.engine.quiet;
  assign reset_status = dut.control.bank.reset_status;
  assign eth_rx_reset = dut.eth_rx_reset;
  assign reset_raw    = {dut.clocks.gear_right_reset_raw, dut.clocks.gear_left_reset_raw,
                         dut.clocks.core_reset_raw};

  initial access_starts = '0;

  always_ff @(posedge dut.local_clock)
    if (dut.control.access_start)
      access_starts <= access_starts + 1'b1;

  initial gear_samples = '{default: '0};

  always_ff @(posedge dut.gear_clock_left) begin
    gear_samples[0]       <= gear_samples[0] + 1'b1;
    gear_reset_seen[0]    <= dut.gear_reset_left;
    gear_valid_seen[0]    <= dut.count_valid_left;
    gear_crossing_seen[0] <= dut.crossing_left;
  end

  always_ff @(posedge dut.gear_clock_right) begin
    gear_samples[1]       <= gear_samples[1] + 1'b1;
    gear_reset_seen[1]    <= dut.gear_reset_right;
    gear_valid_seen[1]    <= dut.count_valid_right;
    gear_crossing_seen[1] <= dut.crossing_right;
  end

endmodule
