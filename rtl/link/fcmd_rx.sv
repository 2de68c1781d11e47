// ----------------------------------------------------------------------
// fcmd_rx.sv  Fast-command receiver, command decode and retrain arming
// ----------------------------------------------------------------------
module fcmd_rx #(
  parameter int ARRIVAL_LIMIT = 2,
  parameter int COUNTER_WIDTH = 8
) (
  input  logic                     lane_in,
  input  logic                     edge_clk,
  input  logic                     io_reset,

  input  logic                     gear_clk,
  input  logic                     gear_reset,
  input  logic                     count_valid,
  input  logic                     count_step,
  input  logic [9:0]               board_crossing,

  output logic                     frame_start,
  output logic [1:0]               frame_bit,
  output logic                     command_strobe,
  output logic                     bc0,
  output logic                     l1a,
  output logic                     resync,
  output logic                     train,
  output logic [6:0]               tag,
  output logic [6:0]               command_window,
  output logic [2:0]               command_crossing,
  output logic                     retrain,
  output logic                     locked,
  output logic [6:0]               delay_tap,
  output logic [COUNTER_WIDTH-1:0] parity_errors,
  output logic [COUNTER_WIDTH-1:0] framing_errors,
  output logic [COUNTER_WIDTH-1:0] lock_losses,

  input  logic                     core_clk,
  input  logic                     core_reset,
  input  logic [5:0]               read_crossing,
  output logic [11:0]              read_word
);

  // The command lane has a sweep schedule of its own, because without a
  // count it starts over at once after a failure.
  logic        sweep_start, sweep_move, sweep_direction, sweep_clear, sweep_dwell, sweep_verdict;
  logic        sweep_return_whole, sweep_last, restart_request;
  logic        sweep_result_write, sweep_result_found;
  logic [2:0]  sweep_step;
  logic [3:0]  sweep_label, sweep_result_phase;
  logic [4:0]  sweep_return_quarter, sweep_result_target;
  logic [13:0] sweep_scan;

  sweep_sequencer #(
    .ARRIVAL_LIMIT (ARRIVAL_LIMIT),
    .LANES         (1)
  ) sweep (
    .clk            (gear_clk),
    .reset          (gear_reset),
    .count_valid    (count_valid),
    .count_step     (count_step),
    .board_crossing (board_crossing[8:0]),
    .restart        (restart_request),
    .start          (sweep_start),
    .step           (sweep_step),
    .move           (sweep_move),
    .direction      (sweep_direction),
    .clear          (sweep_clear),
    .dwell          (sweep_dwell),
    .verdict        (sweep_verdict),
    .return_quarter (sweep_return_quarter),
    .return_whole   (sweep_return_whole),
    .label          (sweep_label),
    .last           (sweep_last),
    .scan           (sweep_scan),
    .result_write   (sweep_result_write),
    .result_target  (sweep_result_target),
    .result_phase   (sweep_result_phase),
    .result_found   (sweep_result_found)
  );

  logic        word_strobe;
  logic [11:0] word_payload;
  logic        word_parity_ok;
  logic [2:0]  word_crossing;
  logic [6:0]  word_window;
  logic [1:0]  word_first_bit;

  lane_rx #(
    .ARRIVAL_LIMIT (ARRIVAL_LIMIT),
    .COUNTER_WIDTH (COUNTER_WIDTH),
    .COMMAND_LANE  (1'b1)
  ) receiver (
    .lane_in        (lane_in),
    .edge_clk       (edge_clk),
    .io_reset       (io_reset),
    .gear_clk       (gear_clk),
    .gear_reset     (gear_reset),
    .count_valid    (count_valid),
    .count_step     (count_step),
    .board_crossing (board_crossing),
    .retrain        (1'b0),
    .sweep_start          (sweep_start),
    .sweep_step           (sweep_step),
    .sweep_move           (sweep_move),
    .sweep_direction      (sweep_direction),
    .sweep_clear          (sweep_clear),
    .sweep_dwell          (sweep_dwell),
    .sweep_verdict        (sweep_verdict),
    .sweep_return_quarter (sweep_return_quarter),
    .sweep_return_whole   (sweep_return_whole),
    .sweep_label          (sweep_label),
    .sweep_last           (sweep_last),
    .sweep_scan           (sweep_scan),
    .sweep_result_write   (sweep_result_write),
    .sweep_result_target  (sweep_result_target),
    .sweep_result_phase   (sweep_result_phase),
    .sweep_result_found   (sweep_result_found),
    .restart_request      (restart_request),
    .word_strobe    (word_strobe),
    .word_payload   (word_payload),
    .word_parity_ok (word_parity_ok),
    .word_crossing  (word_crossing),
    .word_window    (word_window),
    .word_first_bit (word_first_bit),
    .locked         (locked),
    .delay_tap      (delay_tap),
    .parity_errors  (parity_errors),
    .framing_errors (framing_errors),
    .lock_losses    (lock_losses),
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .read_crossing  (read_crossing),
    .read_word      (read_word)
  );

  // ----------------------------------------------------------------------
  // Command decode
  // ----------------------------------------------------------------------
  // frame_start follows the IDDRX2F word that holds the frame's first bit
  // by 7 gear cycles when frame_bit is 0 to 2 and by 8 when it is 3.
  logic accepted;

  assign accepted = word_strobe && locked && word_parity_ok;

  always_ff @(posedge gear_clk) begin
    frame_start      <= word_strobe && locked && word_crossing == 3'd0;
    frame_bit        <= word_first_bit;
    command_strobe   <= accepted && word_payload[11];
    bc0              <= accepted && word_payload[11] && word_payload[10];
    l1a              <= accepted && word_payload[11] && word_payload[9];
    resync           <= accepted && word_payload[11] && word_payload[8];
    train            <= accepted && word_payload[11] && word_payload[7];
    tag              <= word_payload[6:0];
    command_window   <= word_window;
    command_crossing <= word_crossing;
    if (gear_reset) begin
      frame_start    <= 1'b0;
      command_strobe <= 1'b0;
      bc0            <= 1'b0;
      l1a            <= 1'b0;
      resync         <= 1'b0;
      train          <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Retrain arming
  // ----------------------------------------------------------------------
  // A TRAIN in window w retrains the input lanes from the first window at or
  // after w + 2 whose number is a multiple of 64. Every input lane samples
  // retrain with the last word of an interval, between the last crossing of
  // the board interval and ARRIVAL_LIMIT crossings into the next, so the
  // flag for the coming boundary (this_interval) only moves at the end of
  // the first board window. A TRAIN in the last window of an interval, or
  // one that arrives while lanes may still be sampling, arms the interval
  // after.
  logic next_interval;
  logic this_interval;
  logic arm_later;
  logic boundary_passed;

  always_comb begin
    arm_later       = command_window[5:0] == 6'd63 || board_crossing[8:3] == 6'd0;
    boundary_passed = count_step && board_crossing[8:0] == 9'd8;
  end

  always_ff @(posedge gear_clk) begin
    if (boundary_passed) begin
      this_interval <= next_interval;
      next_interval <= 1'b0;
    end
    if (train && count_valid) begin
      if (arm_later)
        next_interval <= 1'b1;
      else
        this_interval <= 1'b1;
    end
    if (gear_reset || !count_valid) begin
      this_interval <= 1'b0;
      next_interval <= 1'b0;
    end
  end

  assign retrain = this_interval;

endmodule
