// ----------------------------------------------------------------------
// tsf_top.sv  Sector board top level
// ----------------------------------------------------------------------
module tsf_top
  import hit_geometry::SUPERLAYERS;
  import hit_geometry::LANES;
#(
  parameter int ORBIT_CROSSINGS = 3584,
  parameter int RELOCK_WAIT     = 4000,
  parameter int EB_OFFSET       = 4,
  parameter int ARRIVAL_LIMIT   = 2,
  parameter int FRAME_WRITE     = 35,
  parameter int OUTPUT_LATENCY  = 36,
  parameter int QUIET_CYCLES    = 1 << 27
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
  // verilator lint_off UNUSEDSIGNAL
  // The PHY runs from its straps and its interrupt has no use.
  input  logic        phy_intn,
  // verilator lint_on UNUSEDSIGNAL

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
  logic        core_clock, core_phase, core_count_valid;
  logic [11:0] core_crossing;
  logic        edge_clock_left, gear_clock_left, io_reset_left;
  logic        edge_clock_right, gear_clock_right, io_reset_right;
  // Every domain reset is asserted asynchronously and released by
  // reset_sync, so units may take it either way.
  // verilator lint_off SYNCASYNCNET
  logic        core_reset, gear_reset_left, gear_reset_right, fcmd_reset;
  // verilator lint_on SYNCASYNCNET
  logic [11:0] crossing_right;
  // The left side counts windows modulo 128 only.
  // verilator lint_off UNUSEDSIGNAL
  logic [11:0] crossing_left;
  // verilator lint_on UNUSEDSIGNAL
  logic        count_valid_left, count_valid_right;
  logic        count_step_left, count_step_right;
  logic        clock_present, pll_locked, running;
  logic [3:0]  state;
  logic [15:0] loss_count, lock_failures, late_count, right_retries, left_retries, marginal_count;
  logic [2:0]  count_errors;

  logic        core_reset_request, gear_left_reset_request, gear_right_reset_request;
  logic        eth_rx_reset_request;

  logic        fcmd_locked, fcmd_frame, fcmd_bc0;
  logic [1:0]  fcmd_frame_bit;

  // RELOCK_WAIT is the reset value of its register, which drives the
  // reset controller.
  logic [15:0] relock_wait;

  clock_reset #(
    .ORBIT_CROSSINGS (ORBIT_CROSSINGS)
  ) clocks (
    .xclk                     (xclk_in),
    .oscillator               (osc_25m),
    .eth_rx_clock             (rgmii_rxc),
    .relock_wait              (relock_wait),
    .local_reset_request      (1'b0),
    .core_reset_request       (core_reset_request),
    .gear_left_reset_request  (gear_left_reset_request),
    .gear_right_reset_request (gear_right_reset_request),
    .eth_rx_reset_request     (eth_rx_reset_request),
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
    .core_window_start        (),
    .edge_clock_left          (edge_clock_left),
    .gear_clock_left          (gear_clock_left),
    .io_reset_left            (io_reset_left),
    .gear_reset_left          (gear_reset_left),
    .pair_phase_left          (),
    .crossing_left            (crossing_left),
    .count_valid_left         (count_valid_left),
    .count_step_left          (count_step_left),
    .window_mark_left         (),
    .edge_clock_right         (edge_clock_right),
    .gear_clock_right         (gear_clock_right),
    .io_reset_right           (io_reset_right),
    .gear_reset_right         (gear_reset_right),
    .fcmd_reset               (fcmd_reset),
    .pair_phase_right         (),
    .crossing_right           (crossing_right),
    .count_valid_right        (count_valid_right),
    .count_step_right         (count_step_right),
    .window_mark_right        (),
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
    .frame_bit                (),
    .count_errors             (count_errors)
  );

  // The reset controller registers each domain reset as the request or
  // "not running" at the same edge as running itself, so the local view
  // of a domain reset is rebuilt from running and the registered request.
  logic [2:0] reset_request_held;
  logic       core_reset_local, gear_left_reset_local, gear_right_reset_local;

  always_ff @(posedge local_clock)
    reset_request_held <= {gear_right_reset_request, gear_left_reset_request, core_reset_request};

  assign core_reset_local       = !running || reset_request_held[0];
  assign gear_left_reset_local  = !running || reset_request_held[1];
  assign gear_right_reset_local = !running || reset_request_held[2];

  // The clock meter needs a crossing-domain count of its own, because the
  // one of the clock monitor stays inside clock_reset.
  logic [3:0] presence_gray;

  presence_counter meter_presence (
    .xclk (xclk_in),
    .gray (presence_gray)
  );

  // ------------------------------------------------------------------
  // Core read position and word time
  // ------------------------------------------------------------------
  // The core reads the word of crossing x in its own crossing
  // x + EB_OFFSET. The orbit is a multiple of 64 crossings, so the low
  // six bits need no orbit wrap.
  logic [5:0] read_crossing;

  assign read_crossing = core_crossing[5:0] - 6'(EB_OFFSET);

  // The buffers register the word they read, so the word of crossing x is
  // held through the core cycle after each of the two of its read. Every
  // unit that takes read words runs in word time, the core count less
  // EB_OFFSET crossings and one cycle later, and sees the word of crossing
  // x in both cycles of its crossing x.
  //
  // After a count load the trigger path is held dead until crossing
  // ORBIT_CROSSINGS - 24 + EB_OFFSET of the loading orbit, which makes the
  // first window of the next orbit the first valid pass (specification
  // sections 11.3 and 12.4). The hit windows would count a pass valid five
  // windows after the load, so the hold, not their count, sets the rule.
  localparam int FIRST_READ = ORBIT_CROSSINGS - 24 + EB_OFFSET;

  logic        orbit_done;
  logic        core_dead;
  logic [11:0] crossing_back;
  logic [11:0] word_crossing;
  logic        word_phase, word_count_valid, word_dead, word_reset;
  logic [3:0]  word_cycle;

  always_ff @(posedge core_clock)
    if (!core_count_valid)
      orbit_done <= 1'b0;
    else if (core_crossing == 12'(FIRST_READ))
      orbit_done <= 1'b1;

  assign core_dead     = core_reset || !core_count_valid
                         || !(orbit_done || core_crossing == 12'(FIRST_READ));
  assign crossing_back = core_crossing >= 12'(EB_OFFSET) ? core_crossing - 12'(EB_OFFSET)
                                                         : core_crossing + 12'(ORBIT_CROSSINGS - EB_OFFSET);

  always_ff @(posedge core_clock) begin
    word_crossing    <= crossing_back;
    word_phase       <= core_phase;
    word_count_valid <= core_count_valid;
    word_dead        <= core_dead;
    word_reset       <= core_reset;
  end

  assign word_cycle = {word_crossing[2:0], word_phase};

  // ------------------------------------------------------------------
  // Fast-command receiver, right side
  // ------------------------------------------------------------------
  logic        fcmd_retrain;
  logic [11:0] fcmd_read_word;
  logic        fcmd_resync, fcmd_train;
  logic [6:0]  fcmd_window;
  logic [2:0]  fcmd_crossing;
  logic [6:0]  fcmd_delay;
  logic [7:0]  fcmd_parity_gray, fcmd_framing_gray, fcmd_losses_gray;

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
    .resync           (fcmd_resync),
    .train            (fcmd_train),
    .tag              (),
    .command_window   (fcmd_window),
    .command_crossing (fcmd_crossing),
    .retrain          (fcmd_retrain),
    .locked           (fcmd_locked),
    .delay_tap        (fcmd_delay),
    .parity_errors    (fcmd_parity_gray),
    .framing_errors   (fcmd_framing_gray),
    .lock_losses      (fcmd_losses_gray),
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

  // Command counters and alignment, right gear domain. A BC0 is counted
  // as a mismatch unless its word is crossing 0 of window 0 and the count
  // is still in the first window of its orbit, which the word reaches
  // within ARRIVAL_LIMIT crossings.
  logic [7:0] fcmd_bc0_mismatch, fcmd_resync_count, fcmd_train_count;
  logic [1:0] fcmd_align;

  always_ff @(posedge gear_clock_right)
    if (fcmd_reset) begin
      fcmd_bc0_mismatch <= '0;
      fcmd_resync_count <= '0;
      fcmd_train_count  <= '0;
      fcmd_align        <= '0;
    end else begin
      if (fcmd_bc0 && count_valid_right
          && !(fcmd_window == 7'd0 && fcmd_crossing == 3'd0 && crossing_right[11:3] == 9'd0))
        fcmd_bc0_mismatch <= fcmd_bc0_mismatch + 8'd1;
      if (fcmd_resync)
        fcmd_resync_count <= fcmd_resync_count + 8'd1;
      if (fcmd_train)
        fcmd_train_count <= fcmd_train_count + 8'd1;
      if (fcmd_frame)
        fcmd_align <= fcmd_frame_bit;
    end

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

  logic [23:0]       lane_locked;
  logic [23:0]       lane_last_word;
  logic [23:0][2:0]  lane_word_window;
  logic [23:0][1:0]  lane_align;
  logic [23:0][6:0]  lane_delay;
  logic [23:0][7:0]  lane_parity_gray, lane_framing_gray, lane_losses_gray;

  for (genvar lane = 0; lane < 24; lane++) begin : lane_receiver
    localparam bit RIGHT = lane >= 12;

    logic       clock, reset;
    logic       strobe;
    logic [2:0] position;
    // Only the window bits that index the latency stamps are taken.
    // verilator lint_off UNUSEDSIGNAL
    logic [6:0] window;
    // verilator lint_on UNUSEDSIGNAL
    logic [1:0] first_bit;
    logic       last_word;
    logic [2:0] last_window;
    logic [1:0] align;

    assign clock = RIGHT ? gear_clock_right : gear_clock_left;
    assign reset = RIGHT ? gear_reset_right : gear_reset_left;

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
      .word_strobe    (strobe),
      .word_payload   (),
      .word_parity_ok (),
      .word_crossing  (position),
      .word_window    (window),
      .word_first_bit (first_bit),
      .locked         (lane_locked[lane]),
      .delay_tap      (lane_delay[lane]),
      .parity_errors  (lane_parity_gray[lane]),
      .framing_errors (lane_framing_gray[lane]),
      .lock_losses    (lane_losses_gray[lane]),
      .core_clk       (core_clock),
      .core_reset     (core_reset),
      .read_crossing  (read_crossing),
      .read_word      (lane_read_word[lane])
    );

    // Bit-slip position and last-word arrival of a locked lane
    always_ff @(posedge clock) begin
      last_word   <= strobe && lane_locked[lane] && position == 3'd7;
      last_window <= window[2:0];
      if (reset)
        align <= '0;
      else if (strobe)
        align <= first_bit;
    end

    assign lane_last_word[lane]   = last_word;
    assign lane_word_window[lane] = last_window;
    assign lane_align[lane]       = align;
  end

  // ------------------------------------------------------------------
  // Lane errors for the spy trigger
  // ------------------------------------------------------------------
  // Any step of a parity or framing count of a side is stretched over
  // eight gear cycles, longer than four core cycles, and taken into the
  // core through two flip-flops. A Gray count changes its parity with
  // every step, so the parity bit of each count is enough to watch. The
  // parities, their comparison and the stretch take a register each.
  logic [1:0] lane_error_gear;
  logic [1:0] lane_error_core;
  logic       spy_lane_error;

  for (genvar side = 0; side < 2; side++) begin : error_stretch
    localparam int FIRST = 12 * side;

    logic             clock;
    logic [12:0][1:0] seen;
    logic [12:0][1:0] now, now_held;
    logic             changed;
    logic [2:0]       hold;
    logic             error;

    assign clock = side == 1 ? gear_clock_right : gear_clock_left;

    always_comb begin
      for (int lane = 0; lane < 12; lane++)
        now[lane] = {^lane_parity_gray[FIRST + lane], ^lane_framing_gray[FIRST + lane]};
      now[12] = side == 1 ? {^fcmd_parity_gray, ^fcmd_framing_gray} : 2'd0;
    end

    always_ff @(posedge clock) begin
      now_held <= now;
      seen     <= now_held;
      changed  <= seen != now_held;
      if (changed) begin
        error <= 1'b1;
        hold  <= 3'd7;
      end else if (hold != 3'd0)
        hold <= hold - 3'd1;
      else
        error <= 1'b0;
    end

    assign lane_error_gear[side] = error;
  end

  bit_sync #(.WIDTH(2)) lane_error_sync (
    .clk      (core_clock),
    .data_in  (lane_error_gear),
    .data_out (lane_error_core)
  );

  assign spy_lane_error = |lane_error_core;

  // ------------------------------------------------------------------
  // Read words in word time
  // ------------------------------------------------------------------
  logic [LANES-1:0]      hit_valid;
  logic [LANES-1:0][3:0] hit_age;
  logic [LANES-1:0]      hit_fine;
  logic [LANES-1:0][5:0] hit_address;
  logic                  fcmd_l1a, fcmd_bc0_read;
  logic [6:0]            fcmd_tag;

  always_comb
    for (int lane = 0; lane < LANES; lane++) begin
      hit_valid[lane]   = lane_read_word[lane][11];
      hit_age[lane]     = lane_read_word[lane][10:7];
      hit_fine[lane]    = lane_read_word[lane][6];
      hit_address[lane] = lane_read_word[lane][5:0];
    end

  assign fcmd_l1a      = fcmd_read_word[11] && fcmd_read_word[9];
  assign fcmd_bc0_read = fcmd_read_word[11] && fcmd_read_word[10];
  assign fcmd_tag      = fcmd_read_word[6:0];

  // ------------------------------------------------------------------
  // Hit windows, segment finders and selection
  // ------------------------------------------------------------------
  localparam int SL = SUPERLAYERS;

  logic [LANES-1:0]     bad_address;
  logic                 pass_valid;
  logic [SL-1:0]        dropped_valid;
  logic [SL-1:0][5:0]   dropped;

  // Segments of the selection, taken by the fit engines
  logic [SL-1:0][1:0]                                         segment_valid;
  logic [SL-1:0][1:0][6:0]                                    segment_cell;
  // The fit engines take the layer pattern from the hit flags.
  // verilator lint_off UNUSEDSIGNAL
  logic [SL-1:0][1:0][hit_geometry::LAYERS-1:0]               segment_layers;
  // verilator lint_on UNUSEDSIGNAL
  logic [SL-1:0][1:0][hit_geometry::HOURGLASS-1:0]            segment_first_hit;
  logic [SL-1:0][1:0][hit_geometry::HOURGLASS-1:0]            segment_second_hit;
  logic [SL-1:0][1:0][hit_geometry::HOURGLASS-1:0][3:0]       segment_first_time;
  logic [SL-1:0][1:0][hit_geometry::HOURGLASS-1:0][3:0]       segment_second_time;

  hit_segments hits (
    .clk                 (core_clock),
    .reset               (word_dead),
    .count_valid         (word_count_valid),
    .crossing            (word_crossing),
    .phase               (word_phase),
    .hit_valid           (hit_valid),
    .hit_age             (hit_age),
    .hit_fine            (hit_fine),
    .hit_address         (hit_address),
    .bad_address         (bad_address),
    .pass_valid          (pass_valid),
    .pass_window         (),
    .segment_valid       (segment_valid),
    .segment_cell        (segment_cell),
    .segment_layers      (segment_layers),
    .segment_first_hit   (segment_first_hit),
    .segment_second_hit  (segment_second_hit),
    .segment_first_time  (segment_first_time),
    .segment_second_time (segment_second_time),
    .dropped_valid       (dropped_valid),
    .dropped             (dropped)
  );

  // ------------------------------------------------------------------
  // Fit engines, acceptance and vote bus
  // ------------------------------------------------------------------
  logic [1:0]        vote_valid;
  logic [1:0][2:0]   vote_superlayer;
  logic [1:0][12:0]  vote_phi;
  logic [11:0]       fit_accepted;
  logic [11:0]       fit_bus_drops;
  logic [11:0]       fit_start_drops;

  fit_unit fit (
    .clk                 (core_clock),
    .rst                 (word_dead),
    .cycle               (word_cycle),
    .segment_valid       (segment_valid),
    .segment_cell        (segment_cell),
    .segment_first_hit   (segment_first_hit),
    .segment_second_hit  (segment_second_hit),
    .segment_first_time  (segment_first_time),
    .segment_second_time (segment_second_time),
    .vote0_valid         (vote_valid[0]),
    .vote0_superlayer    (vote_superlayer[0]),
    .vote0_phi           (vote_phi[0]),
    .vote1_valid         (vote_valid[1]),
    .vote1_superlayer    (vote_superlayer[1]),
    .vote1_phi           (vote_phi[1]),
    .fit_accepted        (fit_accepted),
    .fit_bus_drops       (fit_bus_drops),
    .fit_start_drops     (fit_start_drops)
  );

  // ------------------------------------------------------------------
  // Pass schedule
  // ------------------------------------------------------------------
  // In word time, window w ends at cycle 0 of window w + 1 (W0), nine
  // core cycles after the core count ends it. The selection ends by W0+15,
  // the fit unit drives the vote bus from W0+22 (VOTE_START) and the Hough
  // unit ends the peak stream 24 to 31 cycles later, by W0+53. That is core
  // cycle 62 after the window end, the first frame write of pass w in the
  // merge unit (2 FRAME_WRITE - 8). The pass record (validity and
  // segment-stage counts) is written at the vote window start and moves one
  // stage a window, so stage 1 holds pass w from W0+39 to W0+54, over the
  // whole stream.
  localparam int VOTE_START = 22;

  typedef struct packed {
    logic        valid;
    logic [11:0] accepted;
    logic [11:0] selection;
    logic [11:0] bus;
  } pass_record_t;

  logic                  vote_window_start;
  logic                  pass_valid_held;
  logic [SL-1:0][5:0]    selection_latched;
  logic [11:0]           selection_sum;
  pass_record_t [1:0]    pass_records;
  pass_record_t          stream_pass;

  assign vote_window_start = word_cycle == 4'(VOTE_START % 16);

  // The selection field counts the kept segments that the selection does
  // not offer and the offers that no engine starts.
  always_comb begin
    selection_sum = fit_start_drops;
    for (int sl = 0; sl < SL; sl++)
      selection_sum = selection_sum + 12'(selection_latched[sl]);
  end

  always_ff @(posedge core_clock) begin
    for (int sl = 0; sl < SL; sl++)
      if (dropped_valid[sl])
        selection_latched[sl] <= dropped[sl];
    if (vote_window_start) begin
      pass_valid_held           <= pass_valid;
      pass_records[1]           <= pass_records[0];
      pass_records[0].valid     <= pass_valid_held;
      pass_records[0].accepted  <= fit_accepted;
      pass_records[0].selection <= selection_sum;
      pass_records[0].bus       <= fit_bus_drops;
    end
    if (word_dead) begin
      pass_valid_held       <= 1'b0;
      pass_records[0].valid <= 1'b0;
      pass_records[1].valid <= 1'b0;
    end
  end

  assign stream_pass = pass_records[1];

  // ------------------------------------------------------------------
  // Hough vote banks and peak finding
  // ------------------------------------------------------------------
  logic        peak0_valid, peak1_valid, peak_last;
  logic [27:0] peak0_word, peak1_word;
  logic [11:0] queue_full_drops, window_end_drops, list_full_drops, peak_overflow_drops;

  hough_unit hough (
    .clk                 (core_clock),
    .rst                 (word_dead),
    .window_start        (vote_window_start),
    .vote0_valid         (vote_valid[0]),
    .vote0_superlayer    (vote_superlayer[0]),
    .vote0_phi           (vote_phi[0]),
    .vote1_valid         (vote_valid[1]),
    .vote1_superlayer    (vote_superlayer[1]),
    .vote1_phi           (vote_phi[1]),
    .peak0_valid         (peak0_valid),
    .peak0_word          (peak0_word),
    .peak1_valid         (peak1_valid),
    .peak1_word          (peak1_word),
    .peak_last           (peak_last),
    .queue_full_drops    (queue_full_drops),
    .window_end_drops    (window_end_drops),
    .list_full_drops     (list_full_drops),
    .peak_overflow_drops (peak_overflow_drops)
  );

  // ------------------------------------------------------------------
  // Candidate merge, sort and trigger frame
  // ------------------------------------------------------------------
  // The merge keeps its own schedule on the core count. It runs through
  // the hold after a count load, so that the passes of that hold go out as
  // frames of invalid passes, as the specification requires of every slot
  // after the load.
  logic             trigger_write;
  logic [5:0]       trigger_crossing;
  logic [7:0][13:0] trigger_words;
  logic             candidate_write;
  logic [5:0]       candidate_pass;
  logic [3:0]       candidate_index;
  logic [23:0]      candidate_word;
  logic             report_write;
  // The readout keys its pass table by the low five window bits.
  // verilator lint_off UNUSEDSIGNAL
  logic [5:0]       report_window;
  // verilator lint_on UNUSEDSIGNAL
  logic             report_valid;
  logic [4:0]       report_candidates, report_duplicates, report_repeats, report_not_owned;

  // The merge takes a registered copy of the core reset, which keeps the
  // wide reset net off its schedule logic.
  logic merge_reset;

  always_ff @(posedge core_clock)
    merge_reset <= core_reset;

  merge_unit #(
    .FRAME_WRITE    (FRAME_WRITE),
    .OUTPUT_LATENCY (OUTPUT_LATENCY)
  ) merge (
    .clk                 (core_clock),
    .reset               (merge_reset),
    .count_valid         (core_count_valid),
    .crossing            (core_crossing[8:0]),
    .phase               (core_phase),
    .peak0_valid         (peak0_valid),
    .peak0_word          (peak0_word),
    .peak1_valid         (peak1_valid),
    .peak1_word          (peak1_word),
    .peak_last           (peak_last),
    .pass_valid          (stream_pass.valid),
    .accepted_segments   (stream_pass.accepted),
    .selection_drops     (stream_pass.selection),
    .bus_drops           (stream_pass.bus),
    .queue_full_drops    (queue_full_drops),
    .window_end_drops    (window_end_drops),
    .list_full_drops     (list_full_drops),
    .peak_overflow_drops (peak_overflow_drops),
    .lane_write          (trigger_write),
    .lane_crossing       (trigger_crossing),
    .lane_words          (trigger_words),
    .candidate_write     (candidate_write),
    .candidate_pass      (candidate_pass),
    .candidate_index     (candidate_index),
    .candidate_word      (candidate_word),
    .report_write        (report_write),
    .report_window       (report_window),
    .report_valid        (report_valid),
    .report_candidates   (report_candidates),
    .report_duplicates   (report_duplicates),
    .report_repeats      (report_repeats),
    .report_not_owned    (report_not_owned),
    .stream_error        ()
  );

  // ------------------------------------------------------------------
  // Readout
  // ------------------------------------------------------------------
  // The readout counters live in the local domain (section 4.9 of the
  // interface document). The unit's own counters are cleared with the
  // core, and every step of a count is carried over as a toggle.
  //
  // The readout runs through the hold after a count load, unlike the
  // trigger path, so every accept from the load on gets an event, one of
  // an invalid pass until the first valid pass (specification section
  // 11.3).
  logic             readout_write;
  logic [5:0]       readout_crossing;
  logic [3:0][13:0] readout_words;
  logic             readout_clear;
  // A count moves by at most one a cycle, so its low bit carries every
  // step and the rest of it is not read.
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0]      readout_accepts, readout_events;
  logic [15:0]      readout_overflows, readout_rule_violations, readout_tag_mismatches;
  logic [15:0]      readout_phase_errors, readout_invalid_events, readout_truncations;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]       readout_max_events;
  logic [10:0]      readout_max_rows;

  readout_unit #(
    .OUTPUT_LATENCY (OUTPUT_LATENCY),
    .EB_OFFSET      (EB_OFFSET)
  ) readout (
    .clk             (core_clock),
    .reset           (word_reset),
    .count_valid     (word_count_valid),
    .crossing        (word_crossing),
    .phase           (word_phase),
    .hit_valid       (hit_valid),
    .hit_age         (hit_age),
    .hit_fine        (hit_fine),
    .hit_address     (hit_address),
    .l1a             (fcmd_l1a),
    .l1a_tag         (fcmd_tag),
    .candidate_write (candidate_write),
    .candidate_pass  (candidate_pass),
    .candidate_index (candidate_index),
    .candidate_word  (candidate_word),
    .pass_write      (report_write),
    .pass_window     (report_window[4:0]),
    .pass_valid      (report_valid),
    .pass_candidates (report_candidates),
    .row_strobe      (),
    .row_crossing    (),
    .row_payload     (),
    .lane_write      (readout_write),
    .lane_crossing   (readout_crossing),
    .lane_words      (readout_words),
    .counter_clear   (readout_clear),
    .accepts         (readout_accepts),
    .events          (readout_events),
    .overflows       (readout_overflows),
    .rule_violations (readout_rule_violations),
    .tag_mismatches  (readout_tag_mismatches),
    .phase_errors    (readout_phase_errors),
    .invalid_events  (readout_invalid_events),
    .truncations     (readout_truncations),
    .max_events      (readout_max_events),
    .max_rows        (readout_max_rows),
    .late_header     ()
  );

  // ------------------------------------------------------------------
  // Output lane writes and output enable
  // ------------------------------------------------------------------
  // An enable bit is taken at the first write of each frame: position 5
  // of a trigger frame, position 0 of a readout frame. Both frames start
  // in board crossing 8(w + 1) + OUTPUT_LATENCY of a window. A lane
  // that is not enabled is written the idle line word without framing.
  localparam logic [13:0] IDLE_LINE = 14'h0555;

  logic [1:0]        output_enable, enable_core;
  logic [1:0]        frame_enable;
  logic [1:0]        output_sending;
  logic [1:0][4:0]   write_gap;
  logic [11:0]       output_write;
  logic [11:0][5:0]  output_crossing;
  logic [11:0][13:0] output_word;
  logic [1:0]        frame_first;

  bit_sync #(.WIDTH(2)) enable_sync (
    .clk      (core_clock),
    .data_in  (output_enable),
    .data_out (enable_core)
  );

  localparam logic [2:0] TRIGGER_FIRST = 3'(5 + OUTPUT_LATENCY);
  localparam logic [2:0] READOUT_FIRST = 3'(OUTPUT_LATENCY);

  assign frame_first[0] = trigger_write && trigger_crossing[2:0] == TRIGGER_FIRST;
  assign frame_first[1] = readout_write && readout_crossing[2:0] == READOUT_FIRST;

  always_ff @(posedge core_clock) begin
    for (int group = 0; group < 2; group++)
      if (frame_first[group])
        frame_enable[group] <= enable_core[group];
    for (int group = 0; group < 2; group++) begin
      logic written;
      written = group == 0 ? trigger_write : readout_write;
      if (written) begin
        write_gap[group]      <= '0;
        output_sending[group] <= frame_first[group] ? enable_core[group] : frame_enable[group];
      end else if (write_gap[group] != 5'd31)
        write_gap[group] <= write_gap[group] + 5'd1;
      else
        output_sending[group] <= 1'b0;
    end
    if (!core_count_valid) begin
      output_sending <= '0;
      frame_enable   <= '0;
    end
  end

  always_comb
    for (int lane = 0; lane < 12; lane++)
      if (lane < 8) begin
        output_write[lane]    = trigger_write;
        output_crossing[lane] = trigger_crossing;
        output_word[lane]     = (frame_first[0] ? enable_core[0] : frame_enable[0])
                                ? trigger_words[lane] : IDLE_LINE;
      end else begin
        output_write[lane]    = readout_write;
        output_crossing[lane] = readout_crossing;
        output_word[lane]     = (frame_first[1] ? enable_core[1] : frame_enable[1])
                                ? readout_words[lane - 8] : IDLE_LINE;
      end

  // ------------------------------------------------------------------
  // First frames after a count load
  // ------------------------------------------------------------------
  // The output buffers still hold entries of an earlier run when the count
  // loads, so a side sends idle words until the first slot that the core
  // has written whole. The count loads in crossing b, the first of a
  // 64-crossing block, and the core count starts with crossing b + 9, after
  // the right count (from b + 2) and the first window toggle (b + 8). The
  // first trigger frame written whole is that of pass b/8 - 3 in crossing
  // b + 20. Readout rows wait in the ring of readout_lanes first, so the
  // first whole readout frame is sent from crossing b + 44.
  localparam int         CORE_START    = 9;
  localparam logic [5:0] TRIGGER_START = 6'(OUTPUT_LATENCY - 8 * ((FRAME_WRITE - 4 - CORE_START) / 8));
  localparam logic [5:0] READOUT_START = 6'(OUTPUT_LATENCY + 8);

  logic [1:0][1:0] send_valid;

  for (genvar side = 0; side < 2; side++) begin : send_start
    logic       clock, valid, step;
    logic [5:0] crossing;
    logic [1:0] start, ready;

    assign clock    = side == 1 ? gear_clock_right : gear_clock_left;
    assign valid    = side == 1 ? count_valid_right : count_valid_left;
    assign step     = side == 1 ? count_step_right : count_step_left;
    assign crossing = side == 1 ? crossing_right[5:0] : crossing_left[5:0];
    assign start    = {step && crossing == READOUT_START, step && crossing == TRIGGER_START};

    always_ff @(posedge clock)
      if (!valid)
        ready <= '0;
      else
        ready <= ready | start;

    assign send_valid[side] = {2{valid}} & (ready | start);
  end

  // ------------------------------------------------------------------
  // Output lane transmitters
  // ------------------------------------------------------------------
  // Trigger lanes 0 to 3 and readout lanes 0 and 1 are on the left, the
  // others on the right. The frame writers run through a core reset and
  // send the frames of invalid passes and idle readout rows, so the lane
  // buffers take their writes whenever the core count is valid.
  logic [11:0] output_lanes;
  logic        output_reset;

  assign output_reset = !core_count_valid;

  for (genvar lane = 0; lane < 12; lane++) begin : lane_transmitter
    localparam bit RIGHT = (lane >= 4 && lane < 8) || lane >= 10;

    lane_tx #(
      .FRAME_POSITION (OUTPUT_LATENCY % 8)
    ) transmitter (
      .core_clk       (core_clock),
      .core_reset     (output_reset),
      .core_write     (output_write[lane]),
      .core_crossing  (output_crossing[lane]),
      .core_word      (output_word[lane]),
      .edge_clk       (RIGHT ? edge_clock_right : edge_clock_left),
      .io_reset       (RIGHT ? io_reset_right : io_reset_left),
      .gear_clk       (RIGHT ? gear_clock_right : gear_clock_left),
      .gear_reset     (RIGHT ? gear_reset_right : gear_reset_left),
      .count_valid    (send_valid[RIGHT][lane >= 8]),
      .count_step     (RIGHT ? count_step_right : count_step_left),
      .board_crossing (RIGHT ? crossing_right[5:0] : crossing_left[5:0]),
      .lane_out       (output_lanes[lane])
    );
  end

  assign trig_out = output_lanes[7:0];
  assign ro_out   = output_lanes[11:8];

  // ------------------------------------------------------------------
  // Measured latency, gear domains
  // ------------------------------------------------------------------
  // A side stamps the gear cycle in which the last of its locked input
  // lanes passes the word check of crossing 8w + 7, and measures from it
  // to the gear cycle that loads the first word of pass w's frame, board
  // crossing 8(w + 1) + OUTPUT_LATENCY. The last word of the side is
  // found a cycle before its stamp is written, with the count of its own
  // cycle, and the stamp is read, subtracted and compared in three
  // registered steps.
  localparam logic [2:0] FRAME_POSITION = 3'(OUTPUT_LATENCY);
  localparam logic [2:0] FRAME_WINDOWS  = 3'(OUTPUT_LATENCY / 8 + 1);

  logic [1:0][15:0] latency_min, latency_max;

  for (genvar side = 0; side < 2; side++) begin : latency_meter
    localparam int FIRST = 12 * side;

    logic             clock, reset, step, valid;
    logic [5:0]       crossing;
    logic [15:0]      cycles;
    logic [7:0][15:0] arrival;
    logic [7:0]       arrived;
    logic             last_word, arriving;
    logic [2:0]       last_window, arriving_window;
    logic [15:0]      arriving_cycles;
    logic [2:0]       frame_window;
    logic             frame_load;
    logic             taken, measured_valid;
    logic [15:0]      taken_cycles, taken_arrival;
    logic [15:0]      measured;
    logic [15:0]      minimum, maximum;

    assign clock    = side == 1 ? gear_clock_right : gear_clock_left;
    assign reset    = side == 1 ? gear_reset_right : gear_reset_left;
    assign step     = side == 1 ? count_step_right : count_step_left;
    assign valid    = side == 1 ? count_valid_right : count_valid_left;
    assign crossing = side == 1 ? crossing_right[5:0] : crossing_left[5:0];

    always_comb begin
      last_word   = 1'b0;
      last_window = '0;
      for (int lane = 11; lane >= 0; lane--)
        if (lane_last_word[FIRST + lane]) begin
          last_word   = 1'b1;
          last_window = lane_word_window[FIRST + lane];
        end
      frame_window = crossing[5:3] - FRAME_WINDOWS;
      frame_load   = valid && step && crossing[2:0] == FRAME_POSITION;
    end

    always_ff @(posedge clock)
      if (reset) begin
        cycles         <= '0;
        arriving       <= 1'b0;
        arrived        <= '0;
        taken          <= 1'b0;
        measured_valid <= 1'b0;
        minimum        <= 16'hFFFF;
        maximum        <= '0;
      end else begin
        cycles          <= cycles + 16'd1;
        arriving        <= last_word;
        arriving_window <= last_window;
        arriving_cycles <= cycles;
        if (arriving) begin
          arrival[arriving_window] <= arriving_cycles;
          arrived[arriving_window] <= 1'b1;
        end
        if (frame_load)
          arrived[frame_window] <= 1'b0;

        taken          <= frame_load && arrived[frame_window];
        taken_cycles   <= cycles;
        taken_arrival  <= arrival[frame_window];
        measured_valid <= taken;
        measured       <= taken_cycles - taken_arrival;

        if (measured_valid && measured < minimum)
          minimum <= measured;
        if (measured_valid && measured > maximum)
          maximum <= measured;
      end

    assign latency_min[side] = minimum;
    assign latency_max[side] = maximum;
  end

  // ------------------------------------------------------------------
  // Gear register buses
  // ------------------------------------------------------------------
  // Receiver blocks at 0x100 + 0x10 n, fast-command extras at offsets 8
  // to 10 of block 24, latency at 0x344 to 0x347. Every gear register is
  // read only. In the port's read cycle every block registers its word
  // for the offset of the address, and in the next cycle, when the port
  // takes the data, the block is chosen.
  function automatic logic [7:0] from_gray(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int bit_index = 6; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    return binary;
  endfunction

  function automatic logic [7:0] lane_word(input logic [3:0] offset, input logic locked,
                                           input logic [6:0] delay, input logic [1:0] align,
                                           input logic [7:0] losses, input logic [7:0] parity,
                                           input logic [7:0] framing);
    case (offset)
      4'h0:    return {7'd0, locked};
      4'h1:    return {1'b0, delay};
      4'h2:    return {6'd0, align};
      4'h3:    return from_gray(losses);
      4'h4:    return from_gray(parity);
      4'h5:    return from_gray(framing);
      default: return '0;
    endcase
  endfunction

  logic [15:0] gear_left_bus_address, gear_right_bus_address;
  logic [31:0] gear_left_bus_read_data, gear_right_bus_read_data;

  for (genvar side = 0; side < 2; side++) begin : gear_registers
    localparam int FIRST  = 12 * side;
    localparam int BLOCKS = side == 1 ? 13 : 12;

    logic                    clock;
    logic [15:0]             address;
    logic [5:0]              block;
    logic [3:0]              offset;
    logic [BLOCKS-1:0][7:0]  block_word;
    logic [3:0]              chosen;
    logic                    block_hit, latency_hit;
    logic [15:0]             latency_word;
    logic [31:0]             value;

    assign clock   = side == 1 ? gear_clock_right : gear_clock_left;
    assign address = side == 1 ? gear_right_bus_address : gear_left_bus_address;
    assign block   = 6'(address[9:4] - 6'd16);
    assign offset  = address[3:0];

    always_ff @(posedge clock) begin
      for (int lane = 0; lane < 12; lane++)
        block_word[lane] <= lane_word(offset, lane_locked[FIRST + lane], lane_delay[FIRST + lane],
                                      lane_align[FIRST + lane], lane_losses_gray[FIRST + lane],
                                      lane_parity_gray[FIRST + lane], lane_framing_gray[FIRST + lane]);
      if (side == 1)
        case (offset)
          4'h8:    block_word[BLOCKS - 1] <= fcmd_bc0_mismatch;
          4'h9:    block_word[BLOCKS - 1] <= fcmd_resync_count;
          4'hA:    block_word[BLOCKS - 1] <= fcmd_train_count;
          default: block_word[BLOCKS - 1] <= lane_word(offset, fcmd_locked, fcmd_delay, fcmd_align,
                                                       fcmd_losses_gray, fcmd_parity_gray, fcmd_framing_gray);
        endcase
      chosen       <= 4'(block - 6'(FIRST));
      block_hit    <= address[15:10] == 6'd0 && block - 6'(FIRST) < 6'(BLOCKS);
      latency_hit  <= {address[15:1], 1'b0} == 16'h344 + 16'(2 * side);
      latency_word <= address[0] ? latency_max[side] : latency_min[side];
    end

    always_comb
      if (block_hit)
        value = {24'd0, block_word[chosen]};
      else if (latency_hit)
        value = {16'd0, latency_word};
      else
        value = '0;

    if (side == 1) begin : right
      assign gear_right_bus_read_data = value;
    end else begin : left
      assign gear_left_bus_read_data = value;
    end
  end

  // ------------------------------------------------------------------
  // Core registers
  // ------------------------------------------------------------------
  // Bad addresses per lane and the trigger path counters, cleared by a
  // core reset, and the timing constants. A counter written in the cycle
  // of an event takes the written value plus the event.
  localparam int TRIGGER_COUNTERS = 22;

  logic [15:0]       core_bus_address;
  logic              core_bus_write;
  logic [31:0]       core_bus_write_data, core_bus_read_data;
  logic [LANES-1:0][15:0]             bad_address_count;
  logic [TRIGGER_COUNTERS-1:0][31:0]  trigger_count;
  logic [TRIGGER_COUNTERS-1:0][31:0]  trigger_step;
  logic [TRIGGER_COUNTERS-1:0][31:0]  trigger_next;
  logic              pass_counted;
  logic [2:0]        histogram_bin;

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset)
      bad_address_count <= '0;
    else
      for (int lane = 0; lane < LANES; lane++)
        if (bad_address[lane] && bad_address_count[lane] != 16'hFFFF)
          bad_address_count[lane] <= bad_address_count[lane] + 16'd1;

  // Segment and vote counts are taken with the peak stream of a valid
  // pass, the merge counts with its report.
  assign pass_counted  = peak_last && stream_pass.valid;
  assign histogram_bin = stream_pass.accepted >= 12'd28 ? 3'd7 : 3'(stream_pass.accepted[4:2]);

  always_comb begin
    trigger_step = '0;
    if (report_write) begin
      trigger_step[0] = 32'(report_valid);
      trigger_step[1] = 32'(!report_valid);
    end
    if (report_write && report_valid) begin
      trigger_step[17] = 32'(report_duplicates);
      trigger_step[18] = 32'(report_repeats);
      trigger_step[19] = 32'(report_not_owned);
      trigger_step[21] = 32'(report_candidates);
    end
    if (pass_counted) begin
      trigger_step[3 + 32'(histogram_bin)] = 32'd1;
      trigger_step[11] = 32'(stream_pass.selection);
      trigger_step[12] = 32'(stream_pass.bus);
      trigger_step[13] = 32'(queue_full_drops);
      trigger_step[14] = 32'(window_end_drops);
      trigger_step[15] = 32'(list_full_drops);
      trigger_step[16] = 32'(peak_overflow_drops);
    end
  end

  always_comb
    for (int index = 0; index < TRIGGER_COUNTERS; index++) begin
      logic [31:0] base;
      logic [32:0] sum;
      base = core_bus_write && core_bus_address == 16'h300 + 16'(index) ? core_bus_write_data
                                                                          : trigger_count[index];
      sum  = {1'b0, base} + {1'b0, trigger_step[index]};
      if (index == 2)
        trigger_next[index] = pass_counted && 32'(stream_pass.accepted) > base
                              ? 32'(stream_pass.accepted) : base;
      else
        trigger_next[index] = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
    end

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset)
      trigger_count <= '0;
    else
      trigger_count <= trigger_next;

  always_ff @(posedge core_clock) begin
    logic [5:0] block;
    block              = 6'(core_bus_address[9:4] - 6'd16);
    core_bus_read_data <= '0;
    if (core_bus_address[15:10] == 6'd0 && core_bus_address[3:0] == 4'h6 && block < 6'(LANES)
        && core_bus_address[9:8] != 2'b11)
      core_bus_read_data <= {16'd0, bad_address_count[block[4:0]]};
    else if (core_bus_address >= 16'h300 && core_bus_address < 16'h300 + 16'(TRIGGER_COUNTERS))
      core_bus_read_data <= trigger_count[5'(core_bus_address - 16'h300)];
    else if (core_bus_address == 16'h340)
      core_bus_read_data <= 32'(OUTPUT_LATENCY);
    else if (core_bus_address == 16'h341)
      core_bus_read_data <= 32'(EB_OFFSET);
    else if (core_bus_address == 16'h342)
      core_bus_read_data <= 32'(FRAME_WRITE);
  end

  // ------------------------------------------------------------------
  // Readout counters, local domain
  // ------------------------------------------------------------------
  // Eight counts arrive as toggles, one step per crossing at most. The two
  // maxima arrive by request and acknowledge, and a write to either of
  // them restarts the readout's own maxima through the next request.
  localparam int READOUT_COUNTS = 8;

  logic [READOUT_COUNTS-1:0] count_low, count_low_seen, count_toggle, count_toggle_local;
  logic [READOUT_COUNTS-1:0] count_toggle_seen, count_event;
  logic                      clear_seen;

  assign count_low = {readout_truncations[0], readout_invalid_events[0], readout_phase_errors[0],
                      readout_tag_mismatches[0], readout_rule_violations[0], readout_overflows[0],
                      readout_events[0], readout_accepts[0]};

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      count_low_seen <= '0;
      count_toggle   <= '0;
      clear_seen     <= 1'b1;
    end else begin
      count_low_seen <= count_low;
      clear_seen     <= readout_clear;
      if (!clear_seen)
        count_toggle <= count_toggle ^ (count_low ^ count_low_seen);
    end

  bit_sync #(.WIDTH(READOUT_COUNTS)) count_sync (
    .clk      (local_clock),
    .data_in  (count_toggle),
    .data_out (count_toggle_local)
  );

  // A core reset returns the toggles to zero, which must not count. The
  // mask lasts until RESET_STATUS would clear.
  logic [3:0] core_reset_mask;

  always_ff @(posedge local_clock or posedge local_reset)
    if (local_reset)
      core_reset_mask <= 4'd15;
    else if (core_reset_local)
      core_reset_mask <= 4'd15;
    else if (core_reset_mask != 4'd0)
      core_reset_mask <= core_reset_mask - 4'd1;

  always_ff @(posedge local_clock)
    count_toggle_seen <= count_toggle_local;

  assign count_event = (count_toggle_local ^ count_toggle_seen) & {READOUT_COUNTS{core_reset_mask == 4'd0}};

  // Extension registers 0x380 to 0x389. A write takes effect one cycle
  // after the bank offers it, which keeps the bank's read path apart from
  // the counter adders.
  logic [3:0]                      readout_address, write_address;
  logic                            readout_register_write, write_pending;
  logic [31:0]                     readout_write_data, readout_write_mask, readout_read_data;
  logic [31:0]                     write_data, write_mask;
  logic [READOUT_COUNTS-1:0][31:0] readout_registers, readout_next;
  logic [31:0]                     max_events, max_rows;

  always_ff @(posedge local_clock or posedge local_reset)
    if (local_reset)
      write_pending <= 1'b0;
    else
      write_pending <= readout_register_write;

  always_ff @(posedge local_clock) begin
    write_address <= readout_address;
    write_data    <= readout_write_data;
    write_mask    <= readout_write_mask;
  end

  always_comb
    for (int index = 0; index < READOUT_COUNTS; index++) begin
      logic [31:0] base;
      logic [32:0] sum;
      base = readout_registers[index];
      if (write_pending && write_address == 4'(index))
        base = (base & ~write_mask) | (write_data & write_mask);
      sum                 = {1'b0, base} + 33'(count_event[index]);
      readout_next[index] = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
    end

  always_ff @(posedge local_clock or posedge local_reset)
    if (local_reset)
      readout_registers <= '0;
    else
      readout_registers <= readout_next;

  // Maxima by request and acknowledge
  maxima_handshake maxima (
    .core_clock      (core_clock),
    .core_reset      (core_reset),
    .core_max_events (readout_max_events),
    .core_max_rows   (readout_max_rows),
    .readout_clear   (readout_clear),
    .local_clock     (local_clock),
    .local_reset     (local_reset),
    .write_events    (write_pending && write_address == 4'd8),
    .write_rows      (write_pending && write_address == 4'd9),
    .write_data      (write_data),
    .write_mask      (write_mask),
    .max_events      (max_events),
    .max_rows        (max_rows)
  );

  always_comb
    case (readout_address)
      4'd8:    readout_read_data = max_events;
      4'd9:    readout_read_data = max_rows;
      default: readout_read_data = readout_address < 4'd8 ? readout_registers[readout_address[2:0]] : '0;
    endcase

  // ------------------------------------------------------------------
  // Control unit
  // ------------------------------------------------------------------
  logic [1:0]        output_status;
  logic [24:0][11:0] spy_words;
  logic [24:0]       spy_locks;
  logic              spy_l1a, spy_bc0;

  always_comb begin
    for (int lane = 0; lane < 24; lane++)
      spy_words[lane] = lane_read_word[lane];
    spy_words[24] = fcmd_read_word;
  end

  bit_sync #(.WIDTH(25)) spy_lock_sync (
    .clk      (core_clock),
    .data_in  ({fcmd_locked, lane_locked}),
    .data_out (spy_locks)
  );

  assign spy_l1a       = fcmd_l1a;
  assign spy_bc0       = fcmd_bc0_read;
  assign output_status = output_sending;

  control_unit #(
    .QUIET_CYCLES (QUIET_CYCLES),
    .RELOCK_WAIT  (RELOCK_WAIT)
  ) control (
    .local_clock              (local_clock),
    .local_reset              (local_reset),
    .geo_addr                 (geo_addr),
    .led                      (led),
    .rgmii_rxc                (rgmii_rxc),
    .eth_rx_reset             (eth_rx_reset),
    .rgmii_rx_ctl             (rgmii_rx_ctl),
    .rgmii_rxd                (rgmii_rxd),
    .rgmii_txc                (rgmii_txc),
    .rgmii_tx_ctl             (rgmii_tx_ctl),
    .rgmii_txd                (rgmii_txd),
    .eth_rx_reset_request     (eth_rx_reset_request),
    .clock_present            (clock_present),
    .pll_locked               (pll_locked),
    .running                  (running),
    .recovery_state           (state),
    .count_errors             (count_errors),
    .clock_losses             (loss_count),
    .lock_failures            (lock_failures),
    .late_recoveries          (late_count),
    .phase_retries_right      (right_retries),
    .phase_retries_left       (left_retries),
    .phase_mixed_left         (marginal_count),
    .core_reset_local         (core_reset_local),
    .gear_left_reset_local    (gear_left_reset_local),
    .gear_right_reset_local   (gear_right_reset_local),
    .presence_gray            (presence_gray),
    .relock_wait              (relock_wait),
    .core_reset_request       (core_reset_request),
    .gear_left_reset_request  (gear_left_reset_request),
    .gear_right_reset_request (gear_right_reset_request),
    .output_enable            (output_enable),
    .output_status            (output_status),
    .readout_address          (readout_address),
    .readout_write            (readout_register_write),
    .readout_write_data       (readout_write_data),
    .readout_write_mask       (readout_write_mask),
    .readout_read_data        (readout_read_data),
    .core_clock               (core_clock),
    .core_reset               (core_reset),
    .core_bus_address         (core_bus_address),
    .core_bus_read            (),
    .core_bus_write           (core_bus_write),
    .core_bus_write_data      (core_bus_write_data),
    .core_bus_read_data       (core_bus_read_data),
    .core_count_valid         (word_count_valid),
    .core_phase               (word_phase),
    .core_crossing            (word_crossing),
    .spy_words                (spy_words),
    .spy_locks                (spy_locks),
    .spy_l1a                  (spy_l1a),
    .spy_bc0                  (spy_bc0),
    .spy_lane_error           (spy_lane_error),
    .gear_clock_left          (gear_clock_left),
    .gear_reset_left          (gear_reset_left),
    .gear_left_bus_address    (gear_left_bus_address),
    .gear_left_bus_read       (),
    .gear_left_bus_write      (),
    .gear_left_bus_write_data (),
    .gear_left_bus_read_data  (gear_left_bus_read_data),
    .gear_clock_right         (gear_clock_right),
    .gear_reset_right         (gear_reset_right),
    .gear_right_bus_address   (gear_right_bus_address),
    .gear_right_bus_read      (),
    .gear_right_bus_write     (),
    .gear_right_bus_write_data (),
    .gear_right_bus_read_data (gear_right_bus_read_data),
    .flash_csn                (flash_csn),
    .flash_mosi               (flash_mosi),
    .flash_miso               (flash_miso),
    .flash_wpn                (flash_wpn),
    .flash_holdn              (flash_holdn),
    .programn_out             (programn_out)
  );

  // ------------------------------------------------------------------
  // Ethernet PHY management
  // ------------------------------------------------------------------
  // The PHY runs from its straps. It is held in reset with the local
  // domain, mdc stays low and mdio is released.
  assign phy_resetn = !local_reset;
  assign mdc        = 1'b0;

endmodule
