// ----------------------------------------------------------------------
// tb_link.sv  Lane receiver, elastic buffer and transmitter testbench
// ----------------------------------------------------------------------
`timescale 1ps / 1fs

module tb_link;

  // ----------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------
  // One tick is half a bit, so every clock is a whole number of ticks:
  // edge 4, gear 8, core 14, crossing 28.
  localparam real         TICK          = 25000.0 / 28.0;
  localparam int          ORBIT         = 3584;
  localparam int          LANES         = 4;
  localparam int          TX_LANE       = 3;
  localparam int          EB_OFFSET     = 4;
  localparam int          TX_LEAD       = 4;
  localparam int          ARRIVAL_LIMIT = 2;
  localparam int          FIRST_CROSSING = ORBIT - 600;
  localparam int          LAST_WINDOW   = 1100;
  localparam logic [11:0] IDLE_PAYLOAD  = 12'h2AA;
  localparam real         JITTER_PS     = 80.0;
  localparam real         TAP_PS        = 25.0;
  localparam real         CENTER_LIMIT  = 220.0;

  // Scenario, in board windows. The count loads on the BC0 of window 448.
  localparam int LOAD_WINDOW    = 448;
  localparam int PARITY_WINDOW  = 600;
  localparam int ONE_BAD_WINDOW = 610;
  localparam int TWO_BAD_WINDOW = 620;
  localparam int TRAIN_WINDOW   = 700;
  localparam int SPOIL_WINDOW   = 762;
  localparam int SILENT_FIRST   = 790;
  localparam int SILENT_LAST    = 895;
  localparam int L1A_WINDOW     = 930;

  // The command lane sends an L1A in crossings b + 5 and b + 8 after every
  // count load in crossing b, and its reads of the LOAD_CHECKED crossings
  // from b are checked on their own. Its frame is wrong in windows
  // RELOCK_WINDOW and RELOCK_WINDOW + 1, so it loses lock and trains from
  // window 832, and an L1A follows every L1A_SPACING windows around that.
  localparam int RELOCK_WINDOW  = 780;
  localparam int L1A_FIRST      = 764;
  localparam int L1A_LAST       = 908;
  localparam int L1A_SPACING    = 4;
  localparam int LOAD_CHECKED   = 40;

  // A gear reset in mid-traffic, in board crossings. Lanes train again from
  // window 1024, and the transmitter resumes with the next whole window.
  localparam int RESET_ASSERT   = 975 * 8 + 3;
  localparam int RESET_RELEASE  = 977 * 8 + 5;
  localparam int RESET_WINDOW   = RESET_ASSERT / 8;
  localparam int TX_RESTART     = (RESET_RELEASE / 8 + 1) * 8;

  // A clock outage as the receivers see it: every domain held in reset and
  // the count invalid from OUTAGE_ASSERT, the resets released in turn from
  // OUTAGE_RELEASE, and the count loaded again on the BC0 of RELOAD_WINDOW.
  // The command lane sends distinctive words in the last FILL_WINDOWS
  // windows before the outage, and no word from before it may be read.
  localparam int OUTAGE_ASSERT  = 1104 * 8 + 3;
  localparam int OUTAGE_RELEASE = 1110 * 8 + 5;
  localparam int OUTAGE_WINDOW  = OUTAGE_ASSERT / 8;
  localparam int RELOAD_WINDOW  = 1344;
  localparam int FILL_WINDOWS   = 4;
  localparam int FINAL_WINDOW   = RELOAD_WINDOW + 144;
  localparam int WINDOWS        = FINAL_WINDOW + 8;

  // Lane line delays and drift, in ps and ps per microsecond
  real lane_offset [0:LANES];
  real lane_drift  [0:LANES];

  // Planted faults, chosen by +fault=NAME
  localparam int FAULT_NONE         = 0;
  localparam int FAULT_STUCK_MOVE   = 1;
  localparam int FAULT_WINDOW_SHIFT = 2;
  localparam int FAULT_PAYLOAD      = 3;
  localparam int FAULT_NO_WINDOW    = 4;
  localparam int FAULT_COUNTER      = 5;
  localparam int FAULT_TX_SLOT      = 6;
  localparam int FAULT_TRAIN_LATE   = 7;
  localparam int FAULT_BC0_LATE     = 8;
  localparam int FAULT_NO_SPOIL     = 9;
  localparam int FAULT_EXTRA_STROBE = 10;
  localparam int FAULT_STALE_READ   = 11;
  localparam int FAULT_LOAD_WORD    = 12;
  localparam int FAULT_EXTRA_L1A    = 13;

  string fault_name;
  int    fault = FAULT_NONE;

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------
  logic  edge_clk = 1'b1;
  logic  gear_clk = 1'b1;
  logic  core_clk = 1'b1;
  longint tick    = 0;
  event  bit_tick;

  initial forever begin
    #(TICK);
    tick     = tick + 1;
    edge_clk = (tick % 4) < 2;
    gear_clk = (tick % 8) < 4;
    core_clk = (tick % 14) < 7;
    if (tick % 2 == 0)
      -> bit_tick;
  end

  function automatic int crossing_at_tick(longint at);
    return FIRST_CROSSING + int'(at / 28);
  endfunction

  // ----------------------------------------------------------------------
  // Line words
  // ----------------------------------------------------------------------
  function automatic int unsigned mix(input int unsigned a, input int unsigned b);
    int unsigned h;
    h = a * 32'h9E3779B1 ^ (b + 32'h7F4A7C15) * 32'h85EBCA77;
    h = h ^ (h >> 15);
    h = h * 32'hC2B2AE3D;
    return h ^ (h >> 13);
  endfunction

  function automatic logic [11:0] hit_payload(input int lane, input int crossing);
    int unsigned h;
    h = mix(lane + 1, crossing);
    if (h[0] == 1'b0)
      return IDLE_PAYLOAD;
    return {1'b1, h[4:1], h[5], 6'(h[11:6] % 48)};
  endfunction

  function automatic logic [11:0] command_payload(input int crossing, input logic intended);
    int bc0_at;
    int train_at;
    bc0_at   = (!intended && fault == FAULT_BC0_LATE) ? 8 : 0;
    train_at = TRAIN_WINDOW * 8 + ((!intended && fault == FAULT_TRAIN_LATE) ? 11 : 3);
    if (crossing % ORBIT == bc0_at)
      return {1'b1, 1'b1, 3'b0, 7'b0};
    if (crossing == train_at)
      return {1'b1, 3'b0, 1'b1, 7'b0};
    if (crossing == L1A_WINDOW * 8 + 5)
      return {1'b1, 1'b0, 1'b1, 2'b0, 7'(L1A_WINDOW - 12)};
    if (crossing % ORBIT == 5 || crossing % ORBIT == 8)
      return {1'b1, 1'b0, 1'b1, 2'b0, 7'(crossing / 8)};
    if (crossing % 8 == 5 && crossing / 8 >= L1A_FIRST && crossing / 8 <= L1A_LAST
        && (crossing / 8 - L1A_FIRST) % L1A_SPACING == 0)
      return {1'b1, 1'b0, 1'b1, 2'b0, 7'(crossing / 8)};
    if (crossing / 8 >= OUTAGE_WINDOW - FILL_WINDOWS && crossing < OUTAGE_ASSERT)
      return {1'b0, 11'(crossing)};
    return IDLE_PAYLOAD;
  endfunction

  function automatic logic frame_bit(input int crossing);
    int window;
    int position;
    window   = (crossing % ORBIT) / 8;
    position = crossing % 8;
    if (position < 4)
      return 1'b1;
    if (position == 4)
      return 1'b0;
    return window[7 - position];
  endfunction

  // Lane index LANES is the command lane.
  function automatic logic silent(input int lane, input int crossing);
    return lane == 1 && crossing / 8 >= SILENT_FIRST && crossing / 8 <= SILENT_LAST;
  endfunction

  // The reference sees the intended words, without the planted input faults.
  function automatic logic [13:0] line_word(input int lane, input int crossing,
                                            input logic intended = 1'b0);
    logic [11:0] payload;
    logic        f;
    logic [13:0] word;
    int          window;
    window  = crossing / 8;
    payload = (lane == LANES) ? command_payload(crossing, intended) : hit_payload(lane, crossing);
    f       = frame_bit(crossing);

    // framing wrong with good parity
    if (lane == 0 && (window == ONE_BAD_WINDOW || window == SPOIL_WINDOW) && crossing % 8 == 4)
      f = 1'b1;
    if (lane == 2 && (window == TWO_BAD_WINDOW || window == TWO_BAD_WINDOW + 1) && crossing % 8 == 2)
      f = 1'b0;
    if (!intended && fault == FAULT_WINDOW_SHIFT && lane == 0 && crossing % 8 >= 5)
      f = frame_bit(crossing + 8);
    if (lane == LANES && window == RELOCK_WINDOW && crossing % 8 == 4)
      f = 1'b1;
    if (lane == LANES && window == RELOCK_WINDOW + 1 && crossing % 8 == 7)
      f = ~f;

    word = {f, payload, 1'b0};
    word[0] = ^word;

    if (lane == 0 && crossing == PARITY_WINDOW * 8 + 6)
      word[7] = ~word[7];
    if (!intended && fault == FAULT_COUNTER && lane == 2 && crossing == PARITY_WINDOW * 8 + 2)
      word[9] = ~word[9];
    if (silent(lane, crossing))
      word = '0;
    return word;
  endfunction

  function automatic logic parity_ok(input logic [13:0] word);
    return ~^word;
  endfunction

  // ----------------------------------------------------------------------
  // Serial lines
  // ----------------------------------------------------------------------
  logic [LANES:0] line;
  logic           tx_line;
  logic           tx_out;

  for (genvar lane = 0; lane <= LANES; lane++) begin : drivers
    if (lane != TX_LANE) begin : serial
      always @(bit_tick) begin : send
        int          crossing;
        int          bit_index;
        logic [13:0] word;
        real         delay;
        crossing  = crossing_at_tick(tick);
        bit_index = 13 - int'((tick % 28) / 2);
        word      = line_word(lane, crossing);
        delay     = lane_offset[lane] + lane_drift[lane] * $realtime / 1.0e6
                    + JITTER_PS * (($urandom % 2001) / 1000.0 - 1.0);
        line[lane] <= #(delay) word[bit_index];
      end
    end else begin : loopback
      always @(tx_out) begin : send
        real delay;
        delay = lane_offset[lane] + JITTER_PS * (($urandom % 2001) / 1000.0 - 1.0);
        line[lane] <= #(delay) tx_out;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Board count
  // ----------------------------------------------------------------------
  // Crossing x starts in gear cycle floor(3.5 x), and the count is valid
  // from the BC0 decoded on the command lane.
  logic       io_reset   = 1'b1;
  logic       gear_reset = 1'b1;
  logic       core_reset = 1'b1;
  logic       count_valid = 1'b0;
  logic       count_step  = 1'b0;
  int         board_x;
  logic [9:0] board_crossing;
  longint     gear_cycle = 0;

  always @(posedge gear_clk) begin : count
    int x_now;
    int x_next;
    x_now  = FIRST_CROSSING + int'((2 * gear_cycle + 1) / 7);
    x_next = FIRST_CROSSING + int'((2 * (gear_cycle + 1) + 1) / 7);
    gear_cycle     <= gear_cycle + 1;
    count_step     <= x_next != x_now;
    board_x        <= x_next;
    board_crossing <= 10'(((x_next % ORBIT) / 8) % 128 * 8 + x_next % 8);
  end

  always @(posedge gear_clk)
    if (count_valid && board_x == RESET_ASSERT)
      gear_reset <= 1'b1;
    else if (count_valid && board_x == RESET_RELEASE)
      gear_reset <= 1'b0;

  always @(posedge gear_clk)
    if (board_x == OUTAGE_ASSERT) begin
      io_reset   <= 1'b1;
      gear_reset <= 1'b1;
      core_reset <= 1'b1;
    end else if (board_x == OUTAGE_RELEASE)
      io_reset <= 1'b0;
    else if (board_x == OUTAGE_RELEASE + 1)
      gear_reset <= 1'b0;
    else if (board_x == OUTAGE_RELEASE + 2)
      core_reset <= 1'b0;

  // ----------------------------------------------------------------------
  // Devices under test
  // ----------------------------------------------------------------------
  logic [11:0] read_word [0:LANES];
  logic [5:0]  read_crossing;
  logic [3:0]  retrain;
  logic        fcmd_retrain;
  logic        fcmd_bc0;
  logic        fcmd_l1a;
  logic        fcmd_resync;
  logic        fcmd_train;
  logic [6:0]  fcmd_window;
  logic [2:0]  fcmd_crossing;
  logic [7:0]  parity_errors [0:LANES];
  logic [7:0]  framing_errors [0:LANES];
  logic [7:0]  lock_losses [0:LANES];
  logic        locked [0:LANES];
  logic [6:0]  delay_tap [0:LANES];

  logic                  sweep_start, sweep_move, sweep_direction, sweep_clear, sweep_dwell;
  logic                  sweep_verdict, sweep_return_whole, sweep_last, sweep_result_found;
  logic [2:0]            sweep_step;
  logic [3:0]            sweep_label, sweep_result_phase;
  logic [4:0]            sweep_return_quarter, sweep_result_target;
  logic [LANES-1:0][13:0] sweep_scan;
  logic [LANES-1:0]      sweep_result_write;

  sweep_sequencer #(.ARRIVAL_LIMIT(ARRIVAL_LIMIT), .LANES(LANES)) sweep (
    .clk            (gear_clk),
    .reset          (gear_reset),
    .count_valid    (count_valid),
    .count_step     (count_step),
    .board_crossing (board_crossing[8:0]),
    .restart        (1'b0),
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

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    lane_rx #(.ARRIVAL_LIMIT(ARRIVAL_LIMIT)) receiver (
      .lane_in        (line[lane]),
      .edge_clk       (edge_clk),
      .io_reset       (io_reset),
      .gear_clk       (gear_clk),
      .gear_reset     (gear_reset),
      .count_valid    (count_valid),
      .count_step     (count_step),
      .board_crossing (board_crossing),
      .retrain        (fcmd_retrain),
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
      .sweep_scan           (sweep_scan[lane]),
      .sweep_result_write   (sweep_result_write[lane]),
      .sweep_result_target  (sweep_result_target),
      .sweep_result_phase   (sweep_result_phase),
      .sweep_result_found   (sweep_result_found),
      .restart_request      (),
      .word_strobe    (),
      .word_payload   (),
      .word_parity_ok (),
      .word_crossing  (),
      .word_window    (),
      .word_first_bit (),
      .locked         (locked[lane]),
      .delay_tap      (delay_tap[lane]),
      .parity_errors  (parity_errors[lane]),
      .framing_errors (framing_errors[lane]),
      .lock_losses    (lock_losses[lane]),
      .core_clk       (core_clk),
      .core_reset     (core_reset),
      .read_crossing  (read_crossing),
      .read_word      (read_word[lane])
    );
  end

  fcmd_rx #(.ARRIVAL_LIMIT(ARRIVAL_LIMIT)) command (
    .lane_in          (line[LANES]),
    .edge_clk         (edge_clk),
    .io_reset         (io_reset),
    .gear_clk         (gear_clk),
    .gear_reset       (gear_reset),
    .count_valid      (count_valid),
    .count_step       (count_step),
    .board_crossing   (board_crossing),
    .frame_start      (),
    .frame_bit        (),
    .command_strobe   (),
    .bc0              (fcmd_bc0),
    .l1a              (fcmd_l1a),
    .resync           (fcmd_resync),
    .train            (fcmd_train),
    .tag              (),
    .command_window   (fcmd_window),
    .command_crossing (fcmd_crossing),
    .retrain          (fcmd_retrain),
    .locked           (locked[LANES]),
    .delay_tap        (delay_tap[LANES]),
    .parity_errors    (parity_errors[LANES]),
    .framing_errors   (framing_errors[LANES]),
    .lock_losses      (lock_losses[LANES]),
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .read_crossing    (read_crossing),
    .read_word        (read_word[LANES])
  );

  // ----------------------------------------------------------------------
  // Core side: buffer reads and transmitter writes
  // ----------------------------------------------------------------------
  longint      core_cycle = 0;
  logic        tx_write   = 1'b0;
  logic [5:0]  tx_crossing;
  logic [13:0] tx_word;

  always @(posedge core_clk) begin : core_side
    int x;
    core_cycle <= core_cycle + 1;
    x = FIRST_CROSSING + int'((core_cycle + 1) / 2);
    read_crossing <= 6'((x - EB_OFFSET) % 64);
    tx_write      <= count_valid;
    tx_crossing   <= 6'((x + TX_LEAD) % 64);
    tx_word       <= line_word(TX_LANE, x + TX_LEAD + 1);
  end

  lane_tx transmitter (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .core_write     (tx_write),
    .core_crossing  (tx_crossing),
    .core_word      (tx_word),
    .edge_clk       (edge_clk),
    .io_reset       (io_reset),
    .gear_clk       (gear_clk),
    .gear_reset     (gear_reset),
    .count_valid    (count_valid),
    .count_step     (count_step),
    .board_crossing (board_crossing[5:0]),
    .lane_out       (tx_out)
  );

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------
  // Every check is listed, so that one that never runs fails the test.
  localparam int CHECKS = 11;

  string check_names [0:CHECKS-1] = '{"training", "lock", "words", "stale", "counters",
                                       "fcmd_bc0", "fcmd_train", "tx_timing", "delivery",
                                       "load", "commands"};
  int    failures [0:CHECKS-1];
  int    passes   [0:CHECKS-1];

  task automatic check(input string name, input logic good, input string message);
    int index;
    index = -1;
    for (int i = 0; i < CHECKS; i++)
      if (check_names[i] == name)
        index = i;
    if (index < 0)
      $fatal(1, "check %s is not listed", name);
    if (good)
      passes[index]++;
    else begin
      if (failures[index] < 5)
        $display("[%0t] FAIL %s: %s", $realtime, name, message);
      failures[index]++;
    end
  endtask

  // ----------------------------------------------------------------------
  // Reference lock rule
  // ----------------------------------------------------------------------
  // Lock by window for every lane, from the frames as sent: a parity error
  // makes a frame unclean, and a wrong framing bit on a word with good
  // parity makes it wrong.
  typedef enum {WAITING, TRAINING, LOCKED} lock_state_t;

  // Counts are kept in three parts, up to the gear reset, up to the outage
  // and after it, because each clears the counters. The lock of the command
  // lane is the model's (command_model.py).
  logic reference_lock [0:LANES][0:WINDOWS-1];
  int   reference_parity [0:LANES][0:2];
  int   reference_framing [0:LANES][0:2];
  int   reference_losses [0:LANES][0:2];
  logic [7:0] command_model [0:WINDOWS*8-1];

  function automatic int retrain_window(input int train_crossing);
    int window;
    window = train_crossing / 8 + 2;
    return (window + 63) / 64 * 64;
  endfunction

  task automatic build_reference();
    int retrain_at;
    retrain_at = retrain_window(TRAIN_WINDOW * 8 + 3);
    for (int lane = 0; lane <= LANES; lane++) begin
      lock_state_t state;
      int          interval_last;
      int          clean_run;
      int          wrong_run;
      logic        spoiled;
      state = WAITING;
      clean_run = 0;
      wrong_run = 0;
      spoiled   = 1'b0;
      interval_last = 0;
      for (int part = 0; part < 3; part++) begin
        reference_parity[lane][part]  = 0;
        reference_framing[lane][part] = 0;
        reference_losses[lane][part]  = 0;
      end
      if (lane == LANES)
        state = LOCKED;
      for (int window = 0; window < WINDOWS; window++) begin
        logic clean;
        logic wrong;
        int   part;
        part = (window > OUTAGE_WINDOW) ? 2 : (window > RESET_WINDOW) ? 1 : 0;
        if (window < LOAD_WINDOW) begin
          reference_lock[lane][window] = 1'b0;
          continue;
        end

        // halted from the reset until it ends, and from the outage until
        // the count is loaded again
        if ((window >= RESET_WINDOW && window <= RESET_RELEASE / 8)
            || (window >= OUTAGE_WINDOW && window < RELOAD_WINDOW)) begin
          reference_lock[lane][window] = (window == RESET_WINDOW || window == OUTAGE_WINDOW)
                                         && state == LOCKED;
          state = WAITING;
          continue;
        end
        if (window == RELOAD_WINDOW && lane == LANES) begin
          state     = LOCKED;
          wrong_run = 0;
        end
        if (window % 64 == 0 && window > LOAD_WINDOW && window != RELOAD_WINDOW
            && (state == WAITING || (window == retrain_at && lane != LANES))) begin
          state         = TRAINING;
          interval_last = window + 63;
          clean_run     = 0;
          spoiled       = 1'b0;
        end

        clean = 1'b1;
        wrong = 1'b0;
        for (int position = 0; position < 8; position++) begin
          logic [13:0] word;
          int          crossing;
          crossing = window * 8 + position;
          word     = line_word(lane, crossing, 1'b1);
          if (!parity_ok(word)) begin
            clean = 1'b0;
            if (state == LOCKED)
              reference_parity[lane][part]++;
          end else if (word[13] != frame_bit(crossing)) begin
            clean = 1'b0;
            wrong = 1'b1;
          end
        end
        reference_lock[lane][window] = state == LOCKED;

        if (state == LOCKED) begin
          if (wrong) begin
            reference_framing[lane][part]++;
            wrong_run++;
          end else
            wrong_run = 0;
          if (wrong_run >= 2) begin
            state = WAITING;
            reference_losses[lane][part]++;
          end
        end else if (state == TRAINING) begin
          clean_run = clean ? clean_run + 1 : 0;
          if (wrong && window % 64 >= 56)
            spoiled = 1'b1;
          if (window == interval_last) begin
            if (clean_run >= 2 && !spoiled) begin
              state     = LOCKED;
              wrong_run = 0;
            end else begin
              interval_last += 64;
              spoiled       = 1'b0;
            end
          end
        end
      end
    end

    for (int window = LOAD_WINDOW; window < WINDOWS; window++)
      reference_lock[LANES][window] = command_model[window * 8][0];
  endtask

  // ----------------------------------------------------------------------
  // Count load on BC0
  // ----------------------------------------------------------------------
  always @(posedge gear_clk)
    if (board_x == OUTAGE_ASSERT)
      count_valid <= 1'b0;
    else if (fcmd_bc0 && !count_valid) begin
      check("fcmd_bc0", board_x % ORBIT >= 1 && board_x % ORBIT <= ARRIVAL_LIMIT + 1,
            $sformatf("BC0 decoded at board crossing %0d", board_x % ORBIT));
      check("fcmd_bc0", fcmd_window[5:0] == 6'd0, $sformatf("BC0 in window %0d", fcmd_window));
      count_valid <= 1'b1;
    end

  always @(posedge gear_clk)
    if (fcmd_train)
      check("fcmd_train", board_x / 8 == TRAIN_WINDOW,
            $sformatf("TRAIN decoded in window %0d", board_x / 8));

  // ----------------------------------------------------------------------
  // Lock and word checks
  // ----------------------------------------------------------------------
  // Every lane has passed its frame boundary by crossing 4 of a board
  // window, and the core reads crossing x in crossing x + EB_OFFSET.
  always @(posedge gear_clk)
    if (count_valid && count_step && board_x % 8 == 4 && board_x / 8 < WINDOWS
        && board_x / 8 != RESET_WINDOW && board_x / 8 != OUTAGE_WINDOW) begin
      for (int lane = 0; lane <= LANES; lane++)
        check("lock", locked[lane] == reference_lock[lane][board_x / 8],
              $sformatf("lane %0d window %0d locked %0d expected %0d", lane, board_x / 8,
                        locked[lane], reference_lock[lane][board_x / 8]));
    end

  function automatic logic near_reset(input int read_at);
    return (read_at >= RESET_ASSERT - 1 && read_at <= RESET_ASSERT + 2)
        || (read_at >= OUTAGE_ASSERT - 1 && read_at <= OUTAGE_ASSERT + 2);
  endfunction

  // crossing of the count load that crossing x follows within LOAD_CHECKED
  // crossings, or -1
  function automatic int load_before(input int x);
    if (x >= LOAD_WINDOW * 8 && x < LOAD_WINDOW * 8 + LOAD_CHECKED)
      return LOAD_WINDOW * 8;
    if (x >= RELOAD_WINDOW * 8 && x < RELOAD_WINDOW * 8 + LOAD_CHECKED)
      return RELOAD_WINDOW * 8;
    return -1;
  endfunction

  always @(posedge core_clk) begin : words
    int          crossing;
    int          load;
    logic [13:0] word;
    logic [11:0] expected;
    // read_word now holds the read issued two core edges ago
    crossing = FIRST_CROSSING + int'((core_cycle - 1) / 2) - EB_OFFSET;
    if (core_cycle[0] == 1'b0 && crossing / 8 >= LOAD_WINDOW && crossing / 8 < WINDOWS) begin
      for (int lane = 0; lane <= LANES; lane++) begin
        logic delivered;
        // A gear reset loses every word not yet read when it starts, and
        // the synchronizer leaves a read or two either way.
        if (near_reset(crossing + EB_OFFSET))
          continue;
        delivered = reference_lock[lane][crossing / 8]
                    && !(crossing + EB_OFFSET > RESET_ASSERT && crossing / 8 <= RESET_RELEASE / 8)
                    && !(crossing + EB_OFFSET > OUTAGE_ASSERT && crossing / 8 < RELOAD_WINDOW);
        word     = line_word(lane, crossing, 1'b1);
        expected = (delivered && parity_ok(word)) ? word[12:1] : IDLE_PAYLOAD;

        // The core reads from the word of crossing b + 5 after a count load
        // in crossing b.
        load = load_before(crossing);
        if (lane == LANES && load >= 0) begin
          if (crossing >= load + 5)
            check("load", read_word[lane] === expected,
                  $sformatf("command lane crossing b+%0d after the load in window %0d read %h expected %h%s",
                            crossing - load, load / 8, read_word[lane], expected,
                            (expected[11] && expected[9]) ? " (L1A)" : ""));
          continue;
        end
        if (delivered)
          check("words", read_word[lane] == expected,
                $sformatf("lane %0d crossing %0d read %h expected %h", lane, crossing,
                          read_word[lane], expected));
        else
          check("stale", read_word[lane] == IDLE_PAYLOAD,
                $sformatf("lane %0d crossing %0d read %h while not locked", lane, crossing,
                          read_word[lane]));
      end
    end
  end

  // ----------------------------------------------------------------------
  // Word delivery
  // ----------------------------------------------------------------------
  // A receiver delivers one line word per crossing. Each strobe is placed at
  // the crossing that its window and position name, searched back from the
  // board count. In a window where the lane is locked the word must be the
  // one sent, and it must follow the word of the crossing before unless
  // that crossing lies in an unlocked window.
  localparam int DELIVERY_SEARCH = 16;

  int last_delivered [0:LANES];

  task automatic delivery(input int lane, input logic [11:0] payload, input logic parity,
                          input logic [2:0] position, input logic [6:0] window);
    int          crossing;
    int          previous;
    logic [13:0] word;
    crossing = -1;
    for (int x = board_x - DELIVERY_SEARCH; x <= board_x; x++)
      if (x % 8 == position && ((x % ORBIT) / 8) % 128 == window)
        crossing = x;
    previous = last_delivered[lane];
    last_delivered[lane] = crossing;

    if (crossing < 0) begin
      if (board_x / 8 < WINDOWS && reference_lock[lane][board_x / 8]
          && reference_lock[lane][board_x / 8 - 1])
        check("delivery", 1'b0, $sformatf("lane %0d delivered window %0d position %0d near crossing %0d",
                                          lane, window, position, board_x));
      return;
    end
    if (crossing / 8 >= WINDOWS || !reference_lock[lane][crossing / 8])
      return;

    word = line_word(lane, crossing);
    check("delivery", payload == word[12:1] && parity == parity_ok(word),
          $sformatf("lane %0d crossing %0d delivered %h parity %b, sent %h parity %b", lane, crossing,
                    payload, parity, word[12:1], parity_ok(word)));
    if (position != 3'd0 || reference_lock[lane][crossing / 8 - 1])
      check("delivery", previous == crossing - 1,
            $sformatf("lane %0d crossing %0d delivered after crossing %0d", lane, crossing, previous));
  endtask

  for (genvar lane = 0; lane <= LANES; lane++) begin : delivered
    if (lane < LANES) begin : input_lane
      always @(posedge gear_clk)
        if (lanes[lane].receiver.word_strobe)
          delivery(lane, lanes[lane].receiver.word_payload, lanes[lane].receiver.word_parity_ok,
                   lanes[lane].receiver.word_crossing, lanes[lane].receiver.word_window);
    end else begin : command_lane
      always @(posedge gear_clk)
        if (command.receiver.word_strobe)
          delivery(lane, command.receiver.word_payload, command.receiver.word_parity_ok,
                   command.receiver.word_crossing, command.receiver.word_window);
    end
  end

  // ----------------------------------------------------------------------
  // Commands acted on
  // ----------------------------------------------------------------------
  // Each decoded command is placed at its crossing as in the delivery
  // check, and every crossing with a count loaded is compared with the
  // model's commands once its decode is due. Commands sent in the last
  // crossings before a reset may be lost either way.
  localparam int COMMAND_LAG = 24;
  localparam int RESET_LOSS  = 4;

  logic [7:0] command_seen [0:WINDOWS*8-1];

  function automatic string command_names(input logic [7:0] bits);
    string names;
    names = "";
    if (bits[1]) names = {names, " BC0"};
    if (bits[2]) names = {names, " L1A"};
    if (bits[3]) names = {names, " TRAIN"};
    if (bits[4]) names = {names, " RESYNC"};
    if (names == "")
      names = " none";
    return names;
  endfunction

  function automatic logic compared(input int x);
    if (x < LOAD_WINDOW * 8 || x >= WINDOWS * 8)
      return 1'b0;
    if (x >= RESET_ASSERT - RESET_LOSS && x < RESET_ASSERT)
      return 1'b0;
    return x < OUTAGE_ASSERT - RESET_LOSS || x >= RELOAD_WINDOW * 8;
  endfunction

  always @(posedge gear_clk)
    if (fcmd_bc0 || fcmd_l1a || fcmd_train || fcmd_resync) begin : decoded
      int crossing;
      crossing = -1;
      for (int x = board_x - DELIVERY_SEARCH; x <= board_x; x++)
        if (x % 8 == fcmd_crossing && ((x % ORBIT) / 8) % 128 == fcmd_window)
          crossing = x;
      if (crossing >= FIRST_CROSSING && crossing < WINDOWS * 8)
        command_seen[crossing] = command_seen[crossing]
                                 | {3'b0, fcmd_resync, fcmd_train, fcmd_l1a, fcmd_bc0, 1'b0};
    end

  always @(posedge gear_clk)
    if (count_step && compared(board_x - COMMAND_LAG)) begin : command_check
      int x;
      x = board_x - COMMAND_LAG;
      check("commands", command_seen[x][4:1] == command_model[x][4:1],
            $sformatf("crossing %0d (window %0d) decoded%s, model%s", x, x / 8,
                      command_names(command_seen[x]), command_names(command_model[x])));
    end

  // ----------------------------------------------------------------------
  // Training checks
  // ----------------------------------------------------------------------
  // The sampling point is checked against the middle of the bit as the
  // line sees it, from the tap the delay cell really holds.
  longint sweep_began [0:LANES];
  logic   sweep_open  [0:LANES];
  logic   was_framed  [0:LANES];

  // A sweep over a live line must frame the lane within 51 windows of 28
  // gear cycles after it starts, so that its first framed frame is at
  // most window 52 of the interval and the lock rule sees windows 56 on.
  function automatic logic line_live(input int lane, input int first_window, input int last_window);
    for (int window = first_window; window <= last_window; window++)
      if (silent(lane, window * 8))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic real sample_error(input int lane, input int tap);
    real delay;
    real phase;
    delay = lane_offset[lane] + lane_drift[lane] * $realtime / 1.0e6 + tap * TAP_PS;
    phase = -delay;
    while (phase < 0.0)
      phase += 2.0 * TICK;
    while (phase >= 2.0 * TICK)
      phase -= 2.0 * TICK;
    return phase - TICK;
  endfunction

  for (genvar lane = 0; lane <= LANES; lane++) begin : training
    if (lane < LANES) begin : input_lane
      always @(posedge gear_clk) begin
        if (lanes[lane].receiver.joining) begin
          sweep_began[lane] = gear_cycle;
          sweep_open[lane]  = 1'b1;
        end
        if (sweep_open[lane] && gear_cycle - sweep_began[lane] == 51 * 28) begin
          sweep_open[lane] = 1'b0;
          if (line_live(lane, board_x / 8 - 52, board_x / 8))
            check("training", 1'b0, $sformatf("lane %0d not framed 51 windows into its sweep", lane));
        end
        if (lanes[lane].receiver.framed && !was_framed[lane]) begin : framed
          real error;
          real windows;
          sweep_open[lane] = 1'b0;
          error   = sample_error(lane, lanes[lane].receiver.input_delay.tap);
          windows = (gear_cycle - sweep_began[lane]) / 28.0;
          $display("[%0t] lane %0d framed: tap %0d, sample %0.0f ps from bit centre, %0.1f windows",
                   $realtime, lane, delay_tap[lane], error, windows);
          check("training", error < CENTER_LIMIT && error > -CENTER_LIMIT,
                $sformatf("lane %0d samples %0.0f ps from the bit centre", lane, error));
          check("training", delay_tap[lane] == lanes[lane].receiver.input_delay.tap,
                $sformatf("lane %0d reports tap %0d, delay cell holds %0d", lane, delay_tap[lane],
                          lanes[lane].receiver.input_delay.tap));
          check("training", windows < 51.0,
                $sformatf("lane %0d took %0.1f windows to frame", lane, windows));
        end
        was_framed[lane] <= lanes[lane].receiver.framed;
      end
    end else begin : command_lane
      always @(posedge gear_clk) begin
        if (command.receiver.framed && !was_framed[lane]) begin
          real error;
          error = sample_error(lane, command.receiver.input_delay.tap);
          $display("[%0t] command lane framed: tap %0d, sample %0.0f ps from bit centre",
                   $realtime, delay_tap[lane], error);
          check("training", error < CENTER_LIMIT && error > -CENTER_LIMIT,
                $sformatf("command lane samples %0.0f ps from the bit centre", error));
        end
        was_framed[lane] <= command.receiver.framed;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Transmitter pin timing
  // ----------------------------------------------------------------------
  // The word read for crossing x leaves TX_LATENCY ticks after the crossing
  // starts, so the core writes each word one crossing ahead and the line
  // carries the word of crossing x + 1 from the start of x + 1. Each bit is
  // checked in the middle of its slot.
  localparam int TX_LATENCY = 28;

  always @(bit_tick) begin : tx_timing
    int          crossing;
    int          bit_index;
    logic [13:0] word;
    longint      at;
    at = tick - TX_LATENCY;
    crossing  = crossing_at_tick(at) + 1;
    bit_index = 13 - int'((at % 28) / 2);
    word      = line_word(TX_LANE, crossing);
    if (crossing - 1 > RESET_ASSERT + 1 && crossing - 1 < TX_RESTART)
      word = 14'h0555;
    #(TICK);
    if (count_valid && (crossing - 1) / 8 > LOAD_WINDOW && crossing < OUTAGE_ASSERT
        && !(crossing - 1 >= RESET_ASSERT && crossing - 1 <= RESET_ASSERT + 1))
      check("tx_timing", tx_out === word[bit_index],
            $sformatf("crossing %0d bit %0d sent %b expected %b", crossing, bit_index, tx_out,
                      word[bit_index]));
  end

  // ----------------------------------------------------------------------
  // Planted faults
  // ----------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("fault=%s", fault_name))
      fault_name = "none";
    // Icarus compares strings with == but not in a case statement.
    if (fault_name == "none")                 fault = FAULT_NONE;
    else if (fault_name == "stuck_move")      fault = FAULT_STUCK_MOVE;
    else if (fault_name == "window_shift")    fault = FAULT_WINDOW_SHIFT;
    else if (fault_name == "payload")         fault = FAULT_PAYLOAD;
    else if (fault_name == "no_window_check") fault = FAULT_NO_WINDOW;
    else if (fault_name == "counter")         fault = FAULT_COUNTER;
    else if (fault_name == "tx_slot")         fault = FAULT_TX_SLOT;
    else if (fault_name == "train_late")      fault = FAULT_TRAIN_LATE;
    else if (fault_name == "bc0_late")        fault = FAULT_BC0_LATE;
    else if (fault_name == "no_spoil")        fault = FAULT_NO_SPOIL;
    else if (fault_name == "extra_strobe")    fault = FAULT_EXTRA_STROBE;
    else if (fault_name == "stale_read")      fault = FAULT_STALE_READ;
    else if (fault_name == "load_word")       fault = FAULT_LOAD_WORD;
    else if (fault_name == "extra_l1a")       fault = FAULT_EXTRA_L1A;
    else $fatal(1, "unknown fault %s", fault_name);
    $display("fault %s", fault_name);

    case (fault)
      FAULT_STUCK_MOVE:
        force lanes[0].receiver.delay_move = 1'b0;
      FAULT_NO_SPOIL:
        force lanes[0].receiver.spoiled = 1'b0;
      FAULT_PAYLOAD: begin
        wait (board_x / 8 == PARITY_WINDOW + 3);
        force lanes[1].receiver.buffer_entry[3] = 1'b1;
        wait (board_x / 8 == PARITY_WINDOW + 4);
        release lanes[1].receiver.buffer_entry[3];
      end
      FAULT_EXTRA_STROBE: begin
        wait (board_x / 8 == PARITY_WINDOW + 5);
        force lanes[2].receiver.word_strobe = 1'b1;
        repeat (10) @(posedge gear_clk);
        release lanes[2].receiver.word_strobe;
      end
      FAULT_TX_SLOT: begin
        wait (board_x / 8 == PARITY_WINDOW);
        force transmitter.slot_now = 3'd1;
        @(posedge gear_clk);
        release transmitter.slot_now;
      end
      // a hit word of lane 0 from before the outage, read after it
      FAULT_STALE_READ: begin : stale_read
        logic [11:0] old_word;
        int          at;
        at = OUTAGE_ASSERT - 1;
        while (hit_payload(0, at) == IDLE_PAYLOAD)
          at--;
        old_word = hit_payload(0, at);
        wait (board_x == OUTAGE_RELEASE + 40);
        force lanes[0].receiver.read_word = old_word;
        repeat (20) @(posedge core_clk);
        release lanes[0].receiver.read_word;
      end
      // a wrong command word read in the first crossings after the second load
      FAULT_LOAD_WORD: begin
        wait (board_x == RELOAD_WINDOW * 8 + 9);
        force command.read_word = 12'h123;
        wait (board_x == RELOAD_WINDOW * 8 + 20);
        release command.read_word;
      end
      FAULT_EXTRA_L1A: begin
        wait (board_x == PARITY_WINDOW * 8 + 2);
        @(negedge gear_clk);
        force fcmd_l1a = 1'b1;
        @(negedge gear_clk);
        release fcmd_l1a;
      end
      default: ;
    endcase
  end

  // Icarus evaluates a forced expression once, so this force is repeated.
  always @(lanes[1].receiver.buffer.entry_lock or lanes[1].receiver.buffer.closed_sync)
    if (fault == FAULT_NO_WINDOW)
      force lanes[1].receiver.buffer.current =
        !lanes[1].receiver.buffer.closed_sync[1] && lanes[1].receiver.buffer.entry_lock;

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------
  function automatic int gray_to_binary(input logic [7:0] gray);
    logic [7:0] value;
    value[7] = gray[7];
    for (int i = 6; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  task automatic check_counters(input int part);
    for (int lane = 0; lane <= LANES; lane++) begin
      check("counters", gray_to_binary(parity_errors[lane]) == reference_parity[lane][part],
            $sformatf("lane %0d parity errors %0d expected %0d", lane,
                      gray_to_binary(parity_errors[lane]), reference_parity[lane][part]));
      check("counters", gray_to_binary(framing_errors[lane]) == reference_framing[lane][part],
            $sformatf("lane %0d framing errors %0d expected %0d", lane,
                      gray_to_binary(framing_errors[lane]), reference_framing[lane][part]));
      check("counters", gray_to_binary(lock_losses[lane]) == reference_losses[lane][part],
            $sformatf("lane %0d lock losses %0d expected %0d", lane,
                      gray_to_binary(lock_losses[lane]), reference_losses[lane][part]));
    end
  endtask

  // +dump_command=FILE writes the scenario and the intended command-lane
  // words for command_model.py and stops. +command_model=FILE reads its
  // answer, one byte per crossing from FIRST_CROSSING.
  task automatic dump_command(input string path);
    int handle;
    handle = $fopen(path, "w");
    if (handle == 0)
      $fatal(1, "cannot write %s", path);
    $fdisplay(handle, "first %0d", FIRST_CROSSING);
    $fdisplay(handle, "load %0d", LOAD_WINDOW * 8);
    $fdisplay(handle, "load %0d", RELOAD_WINDOW * 8);
    $fdisplay(handle, "hold %0d %0d", RESET_ASSERT, RESET_RELEASE);
    $fdisplay(handle, "hold %0d %0d", OUTAGE_ASSERT, RELOAD_WINDOW * 8);
    for (int x = FIRST_CROSSING; x < WINDOWS * 8; x++)
      $fdisplay(handle, "word %h", line_word(LANES, x, 1'b1));
    $fclose(handle);
  endtask

  initial begin
    string path;
    if ($value$plusargs("dump_command=%s", path)) begin
      dump_command(path);
      $finish;
    end
    if (!$value$plusargs("command_model=%s", path))
      $fatal(1, "no +command_model file");
    for (int x = 0; x < WINDOWS * 8; x++) begin
      command_model[x] = 8'hxx;
      command_seen[x]  = 8'h00;
    end
    $readmemh(path, command_model, FIRST_CROSSING);
    if ($isunknown(command_model[FIRST_CROSSING]) || $isunknown(command_model[WINDOWS * 8 - 1]))
      $fatal(1, "%s does not cover crossings %0d to %0d", path, FIRST_CROSSING, WINDOWS * 8 - 1);

    lane_offset[0] = 1900.0;  lane_drift[0] = 0.0;
    lane_offset[1] = 2650.0;  lane_drift[1] = 4.0;
    lane_offset[2] = 700.0;   lane_drift[2] = -2.5;
    lane_offset[3] = 1200.0;  lane_drift[3] = 0.0;
    lane_offset[4] = 1500.0;  lane_drift[4] = 0.0;
    for (int lane = 0; lane <= LANES; lane++) begin
      was_framed[lane]     = 1'b0;
      sweep_open[lane]     = 1'b0;
      last_delivered[lane] = -1;
    end
    for (int i = 0; i < CHECKS; i++) begin
      failures[i] = 0;
      passes[i]   = 0;
    end
    line = '0;
    build_reference();

    repeat (10) @(posedge gear_clk);
    io_reset <= 1'b0;
    repeat (10) @(posedge gear_clk);
    gear_reset <= 1'b0;
    repeat (12) @(posedge core_clk);
    core_reset <= 1'b0;

    wait (board_x / 8 == RESET_WINDOW - 2);
    check_counters(0);
    wait (board_x / 8 == LAST_WINDOW);
    repeat (30) @(posedge core_clk);
    check_counters(1);
    wait (board_x / 8 == FINAL_WINDOW);
    repeat (30) @(posedge core_clk);
    check_counters(2);

    begin
      int total;
      total = 0;
      for (int i = 0; i < CHECKS; i++) begin
        $display("CHECK %-10s %6d passed %6d failed", check_names[i], passes[i], failures[i]);
        total += failures[i];
        if (passes[i] + failures[i] == 0) begin
          $display("CHECK %-10s never ran", check_names[i]);
          total++;
        end
      end
      if (total == 0)
        $display("RESULT PASS");
      else
        $display("RESULT FAIL");
    end
    $finish;
  end

endmodule
