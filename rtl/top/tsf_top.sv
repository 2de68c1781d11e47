// ----------------------------------------------------------------------
// tsf_top.sv  Sector board top level
// ----------------------------------------------------------------------
module tsf_top #(
  parameter int ORBIT_CROSSINGS = 3584,
  parameter int RELOCK_WAIT     = 4000,
  parameter int EB_OFFSET       = 4,
  parameter int ARRIVAL_LIMIT   = 2
) (
  // front-end and trigger lanes, LVDS
  input  logic [23:0] lane_in,
  input  logic        fcmd_in,
  input  logic        xclk_in,
  output logic [7:0]  trig_out,
  output logic [3:0]  ro_out,

  // Ethernet PHY
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_resetn,
  input  logic        phy_intn,

  // board
  input  logic        osc_25m,
  output logic        flash_csn,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wpn,
  output logic        flash_holdn,
  output logic        programn_out,
  input  logic [4:0]  geo_addr,
  output logic [3:0]  led
);

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------
  logic        local_clock, local_reset, eth_rx_reset;
  logic        core_clock, core_reset, core_phase, core_count_valid, core_window_start;
  logic [11:0] core_crossing;
  logic        edge_clock_left, gear_clock_left, io_reset_left, gear_reset_left;
  logic        edge_clock_right, gear_clock_right, io_reset_right, gear_reset_right;
  logic        fcmd_reset;
  logic [2:0]  pair_phase_left, pair_phase_right;
  logic [11:0] crossing_left, crossing_right;
  logic        count_valid_left, count_valid_right;
  logic        count_step_left, count_step_right;
  logic        window_mark_left, window_mark_right;
  logic        clock_present, pll_locked, running;
  logic [3:0]  state;
  logic [15:0] loss_count, lock_failures, late_count, right_retries, left_retries, marginal_count;
  logic [1:0]  frame_bit;
  logic [2:0]  count_errors;

  logic        fcmd_locked, fcmd_frame, fcmd_bc0;
  logic [1:0]  fcmd_frame_bit;

  clock_reset #(
    .ORBIT_CROSSINGS (ORBIT_CROSSINGS)
  ) clocks (
    .xclk                     (xclk_in),
    .oscillator               (osc_25m),
    .eth_rx_clock             (rgmii_rxc),
    .relock_wait              (16'(RELOCK_WAIT)),
    .local_reset_request      (1'b0),
    .core_reset_request       (1'b0),
    .gear_left_reset_request  (1'b0),
    .gear_right_reset_request (1'b0),
    .eth_rx_reset_request     (1'b0),
    .fcmd_locked              (fcmd_locked),
    .fcmd_frame               (fcmd_frame),
    .fcmd_frame_bit           (fcmd_frame_bit),
    .fcmd_bc0                 (fcmd_bc0),
    .local_clock              (local_clock),
    .local_reset              (local_reset),
    .eth_rx_reset             (eth_rx_reset),
    .core_clock               (core_clock),
    .core_reset               (core_reset),
    .core_crossing            (core_crossing),
    .core_phase               (core_phase),
    .core_count_valid         (core_count_valid),
    .core_window_start        (core_window_start),
    .edge_clock_left          (edge_clock_left),
    .gear_clock_left          (gear_clock_left),
    .io_reset_left            (io_reset_left),
    .gear_reset_left          (gear_reset_left),
    .pair_phase_left          (pair_phase_left),
    .crossing_left            (crossing_left),
    .count_valid_left         (count_valid_left),
    .count_step_left          (count_step_left),
    .window_mark_left         (window_mark_left),
    .edge_clock_right         (edge_clock_right),
    .gear_clock_right         (gear_clock_right),
    .io_reset_right           (io_reset_right),
    .gear_reset_right         (gear_reset_right),
    .fcmd_reset               (fcmd_reset),
    .pair_phase_right         (pair_phase_right),
    .crossing_right           (crossing_right),
    .count_valid_right        (count_valid_right),
    .count_step_right         (count_step_right),
    .window_mark_right        (window_mark_right),
    .clock_present            (clock_present),
    .pll_locked               (pll_locked),
    .running                  (running),
    .state                    (state),
    .loss_count               (loss_count),
    .lock_failures            (lock_failures),
    .late_count               (late_count),
    .right_retries            (right_retries),
    .left_retries             (left_retries),
    .marginal_count           (marginal_count),
    .frame_bit                (frame_bit),
    .count_errors             (count_errors)
  );

  // ------------------------------------------------------------------
  // Core read position
  // ------------------------------------------------------------------
  // The core reads the word of crossing x in its own crossing
  // x + EB_OFFSET. The orbit is a multiple of 64 crossings, so the low
  // six bits need no orbit wrap.
  logic [5:0] read_crossing;

  assign read_crossing = core_crossing[5:0] - 6'(EB_OFFSET);

  // ------------------------------------------------------------------
  // Fast-command receiver, right side
  // ------------------------------------------------------------------
  logic        fcmd_retrain;
  logic [11:0] fcmd_read_word;

  fcmd_rx #(
    .ARRIVAL_LIMIT (ARRIVAL_LIMIT)
  ) fcmd_receiver (
    .lane_in          (fcmd_in),
    .edge_clk         (edge_clock_right),
    .io_reset         (io_reset_right),
    .gear_clk         (gear_clock_right),
    .gear_reset       (fcmd_reset),
    .count_valid      (count_valid_right),
    .count_step       (count_step_right),
    .board_crossing   (crossing_right[9:0]),
    .frame_start      (fcmd_frame),
    .frame_bit        (fcmd_frame_bit),
    .command_strobe   (),
    .bc0              (fcmd_bc0),
    .l1a              (),
    .resync           (),
    .train            (),
    .tag              (),
    .command_window   (),
    .command_crossing (),
    .retrain          (fcmd_retrain),
    .locked           (fcmd_locked),
    .delay_tap        (),
    .parity_errors    (),
    .framing_errors   (),
    .lock_losses      (),
    .core_clk         (core_clock),
    .core_reset       (core_reset),
    .read_crossing    (read_crossing),
    .read_word        (fcmd_read_word)
  );

  // Retrain request per side. The flag moves at the end of the first
  // window of an interval and is sampled by the lanes only at the next
  // interval start, so two registers on the right and a two-flop
  // synchronizer into the left gear domain add no risk and keep the
  // command receiver at the right edge.
  logic retrain_command;
  logic retrain_right;
  logic retrain_left;

  always_ff @(posedge gear_clock_right) begin
    retrain_command <= fcmd_retrain;
    retrain_right   <= retrain_command;
  end

  bit_sync retrain_sync (
    .clk      (gear_clock_left),
    .data_in  (retrain_right),
    .data_out (retrain_left)
  );

  // ------------------------------------------------------------------
  // Input lane receivers
  // ------------------------------------------------------------------
  // Input lanes 0 to 11 are on the left, 12 to 23 on the right. Each side
  // has one delay sweep schedule for its twelve lanes. It sits in the
  // generate block of the side's first lane, so that the side regions of
  // the floorplan keep it at its lanes' edge.
  logic [11:0] lane_read_word [24];

  logic              sweep_start [2], sweep_move [2], sweep_direction [2], sweep_clear [2];
  logic              sweep_dwell [2], sweep_verdict [2], sweep_return_whole [2], sweep_last [2];
  logic              sweep_result_found [2];
  logic [2:0]        sweep_step [2];
  logic [3:0]        sweep_label [2], sweep_result_phase [2];
  logic [4:0]        sweep_return_quarter [2], sweep_result_target [2];
  logic [11:0][13:0] sweep_scan [2];
  logic [11:0]       sweep_result_write [2];

  for (genvar lane = 0; lane < 24; lane++) begin : lane_receiver
    localparam bit RIGHT = lane >= 12;

    if (lane % 12 == 0) begin : side_sweep
      sweep_sequencer #(
        .ARRIVAL_LIMIT (ARRIVAL_LIMIT),
        .LANES         (12)
      ) sequencer (
        .clk            (RIGHT ? gear_clock_right : gear_clock_left),
        .reset          (RIGHT ? gear_reset_right : gear_reset_left),
        .count_valid    (RIGHT ? count_valid_right : count_valid_left),
        .count_step     (RIGHT ? count_step_right : count_step_left),
        .board_crossing (RIGHT ? crossing_right[8:0] : crossing_left[8:0]),
        .restart        (1'b0),
        .start          (sweep_start[RIGHT]),
        .step           (sweep_step[RIGHT]),
        .move           (sweep_move[RIGHT]),
        .direction      (sweep_direction[RIGHT]),
        .clear          (sweep_clear[RIGHT]),
        .dwell          (sweep_dwell[RIGHT]),
        .verdict        (sweep_verdict[RIGHT]),
        .return_quarter (sweep_return_quarter[RIGHT]),
        .return_whole   (sweep_return_whole[RIGHT]),
        .label          (sweep_label[RIGHT]),
        .last           (sweep_last[RIGHT]),
        .scan           (sweep_scan[RIGHT]),
        .result_write   (sweep_result_write[RIGHT]),
        .result_target  (sweep_result_target[RIGHT]),
        .result_phase   (sweep_result_phase[RIGHT]),
        .result_found   (sweep_result_found[RIGHT])
      );
    end

    lane_rx #(
      .ARRIVAL_LIMIT (ARRIVAL_LIMIT)
    ) receiver (
      .lane_in        (lane_in[lane]),
      .edge_clk       (RIGHT ? edge_clock_right : edge_clock_left),
      .io_reset       (RIGHT ? io_reset_right : io_reset_left),
      .gear_clk       (RIGHT ? gear_clock_right : gear_clock_left),
      .gear_reset     (RIGHT ? gear_reset_right : gear_reset_left),
      .count_valid    (RIGHT ? count_valid_right : count_valid_left),
      .count_step     (RIGHT ? count_step_right : count_step_left),
      .board_crossing (RIGHT ? crossing_right[9:0] : crossing_left[9:0]),
      .retrain        (RIGHT ? retrain_right : retrain_left),
      .sweep_start          (sweep_start[RIGHT]),
      .sweep_step           (sweep_step[RIGHT]),
      .sweep_move           (sweep_move[RIGHT]),
      .sweep_direction      (sweep_direction[RIGHT]),
      .sweep_clear          (sweep_clear[RIGHT]),
      .sweep_dwell          (sweep_dwell[RIGHT]),
      .sweep_verdict        (sweep_verdict[RIGHT]),
      .sweep_return_quarter (sweep_return_quarter[RIGHT]),
      .sweep_return_whole   (sweep_return_whole[RIGHT]),
      .sweep_label          (sweep_label[RIGHT]),
      .sweep_last           (sweep_last[RIGHT]),
      .sweep_scan           (sweep_scan[RIGHT][lane % 12]),
      .sweep_result_write   (sweep_result_write[RIGHT][lane % 12]),
      .sweep_result_target  (sweep_result_target[RIGHT]),
      .sweep_result_phase   (sweep_result_phase[RIGHT]),
      .sweep_result_found   (sweep_result_found[RIGHT]),
      .restart_request      (),
      .word_strobe    (),
      .word_payload   (),
      .word_parity_ok (),
      .word_crossing  (),
      .word_window    (),
      .word_first_bit (),
      .locked         (),
      .delay_tap      (),
      .parity_errors  (),
      .framing_errors (),
      .lock_losses    (),
      .core_clk       (core_clock),
      .core_reset     (core_reset),
      .read_crossing  (read_crossing),
      .read_word      (lane_read_word[lane])
    );
  end

  // ------------------------------------------------------------------
  // Output lane transmitters
  // ------------------------------------------------------------------
  // Trigger lanes 0 to 3 and readout lanes 0 and 1 are on the left, the
  // others on the right. The output framing and the readout are not built
  // yet, so the core writes nothing and every lane sends idle words
  // without framing.
  logic [11:0] output_lanes;

  for (genvar lane = 0; lane < 12; lane++) begin : lane_transmitter
    localparam bit RIGHT = (lane >= 4 && lane < 8) || lane >= 10;

    lane_tx transmitter (
      .core_clk       (core_clock),
      .core_reset     (core_reset),
      .core_write     (1'b0),
      .core_crossing  (6'd0),
      .core_word      (14'd0),
      .edge_clk       (RIGHT ? edge_clock_right : edge_clock_left),
      .io_reset       (RIGHT ? io_reset_right : io_reset_left),
      .gear_clk       (RIGHT ? gear_clock_right : gear_clock_left),
      .gear_reset     (RIGHT ? gear_reset_right : gear_reset_left),
      .count_valid    (RIGHT ? count_valid_right : count_valid_left),
      .count_step     (RIGHT ? count_step_right : count_step_left),
      .board_crossing (RIGHT ? crossing_right[5:0] : crossing_left[5:0]),
      .lane_out       (output_lanes[lane])
    );
  end

  assign trig_out = output_lanes[7:0];
  assign ro_out   = output_lanes[11:8];

  // ------------------------------------------------------------------
  // Spy register path
  // ------------------------------------------------------------------
  // The hit windows and the control unit's spy buffer are not connected
  // yet. Until they are, the read ports of all 25 receivers are folded
  // into one core register, which reaches led[3] through the local
  // domain, so that synthesis keeps the receivers.
  logic [11:0] spy_fold;
  logic [11:0] spy_core;
  logic        spy_local;

  always_comb begin
    spy_fold = fcmd_read_word;
    for (int lane = 0; lane < 24; lane++)
      spy_fold = spy_fold ^ lane_read_word[lane];
  end

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset)
      spy_core <= '0;
    else
      spy_core <= spy_fold;

  bit_sync spy_sync (
    .clk      (local_clock),
    .data_in  (^spy_core),
    .data_out (spy_local)
  );

  // ------------------------------------------------------------------
  // Status LEDs
  // ------------------------------------------------------------------
  always_ff @(posedge local_clock or posedge local_reset)
    if (local_reset)
      led <= '0;
    else
      led <= {spy_local, (count_errors != 3'b000), running, clock_present};

  // ------------------------------------------------------------------
  // Ethernet PHY
  // ------------------------------------------------------------------
  // The control unit is not built yet. The PHY is held in reset while
  // the local clock is not locked, the MAC pins are idle and mdio is
  // left undriven.
  assign phy_resetn   = !local_reset;
  assign rgmii_txc    = 1'b0;
  assign rgmii_tx_ctl = 1'b0;
  assign rgmii_txd    = 4'd0;
  assign mdc          = 1'b0;

  // ------------------------------------------------------------------
  // Configuration flash and reboot
  // ------------------------------------------------------------------
  // Image control is not built yet. The flash is deselected with its
  // clock driven low through USRMCLK, and PROGRAMN is released (the pin
  // is open drain).
  USRMCLK flash_clock (
    .USRMCLKI  (1'b0),
    .USRMCLKTS (1'b0)
  );

  assign flash_csn    = 1'b1;
  assign flash_mosi   = 1'b0;
  assign flash_wpn    = 1'b1;
  assign flash_holdn  = 1'b1;
  assign programn_out = 1'b1;

endmodule
