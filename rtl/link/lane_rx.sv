// ----------------------------------------------------------------------
// lane_rx.sv  Lane receiver with delay training and frame lock
// ----------------------------------------------------------------------
module lane_rx #(
  parameter int ARRIVAL_LIMIT = 2,
  parameter int COUNTER_WIDTH = 8,
  parameter bit COMMAND_LANE  = 1'b0
) (
  input  logic                     lane_in,
  input  logic                     edge_clk,
  input  logic                     io_reset,

  input  logic                     gear_clk,
  input  logic                     gear_reset,
  input  logic                     count_valid,
  input  logic                     count_step,
  input  logic [9:0]               board_crossing,
  input  logic                     retrain,

  // shared delay sweep schedule
  input  logic                     sweep_start,
  input  logic [2:0]               sweep_step,
  input  logic                     sweep_move,
  input  logic                     sweep_direction,
  input  logic                     sweep_clear,
  input  logic                     sweep_dwell,
  input  logic                     sweep_verdict,
  input  logic [4:0]               sweep_return_quarter,
  input  logic                     sweep_return_whole,
  input  logic [3:0]               sweep_label,
  input  logic                     sweep_last,
  output logic [13:0]              sweep_scan,
  input  logic                     sweep_result_write,
  input  logic [4:0]               sweep_result_target,
  input  logic [3:0]               sweep_result_phase,
  input  logic                     sweep_result_found,
  output logic                     restart_request,

  output logic                     word_strobe,
  output logic [11:0]              word_payload,
  output logic                     word_parity_ok,
  output logic [2:0]               word_crossing,
  output logic [6:0]               word_window,
  output logic [1:0]               word_first_bit,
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

  // Steps of sweep_sequencer
  localparam logic [2:0] SWEEP   = 3'd1;
  localparam logic [2:0] RETURN  = 3'd3;
  localparam logic [2:0] SLIP    = 3'd4;
  localparam logic [2:0] CONFIRM = 3'd5;
  localparam logic [2:0] SEARCH  = 3'd6;

  // Frames of a training interval from this window on are checked for the
  // lock, earlier ones belong to the sweep and the frame search.
  localparam logic [5:0] SWEEP_WINDOWS = 6'd56;

  logic free_running;

  assign free_running = COMMAND_LANE && !count_valid;

  // ----------------------------------------------------------------------
  // Delay line and DDR input
  // ----------------------------------------------------------------------
  // IDDRX2F takes the reset of the clock sequence, which falls while the
  // edge clock is stopped, so that its word boundary starts with CLKDIVF.
  // Released under a running edge clock, the cell could cut its words at
  // either edge-clock phase.
  logic       delay_loadn;
  logic       delay_move;
  logic       delay_direction;
  logic       delayed_in;
  logic [3:0] nibble;

  DELAYF input_delay (
    .A         (lane_in),
    .LOADN     (delay_loadn),
    .MOVE      (delay_move),
    .DIRECTION (delay_direction),
    .Z         (delayed_in),
    .CFLAG     ()
  );

  IDDRX2F deserializer (
    .D       (delayed_in),
    .SCLK    (gear_clk),
    .ECLK    (edge_clk),
    .RST     (io_reset),
    .ALIGNWD (1'b0),
    .Q0      (nibble[3]),
    .Q1      (nibble[2]),
    .Q2      (nibble[1]),
    .Q3      (nibble[0])
  );

  // ----------------------------------------------------------------------
  // Gearbox 4 to 14
  // ----------------------------------------------------------------------
  // The stream is kept MSB first with the newest bit at history[0]. A slip
  // drops one bit: turning the one-bit preshift off drops the bit between
  // two nibbles, turning it on repeats one and is paired with dropping two.
  // A word ends on Q3, Q2, Q1 or Q0 of the newest nibble, so its first bit
  // sat 13 bits earlier at Q2, Q1, Q0 or Q3 (word_start, Q0 = 0). A lane
  // that joins a sweep restarts the gearbox, so that the sweep verdicts
  // meet it in a known state.
  logic        joining;
  logic        slip;
  logic        preshift;
  logic        last_bit;
  logic [2:0]  fill_pairs;
  logic [16:0] history;
  logic        word_valid;
  logic [13:0] word;
  logic [1:0]  word_start;

  logic        preshift_now;
  logic [3:0]  shifted;
  logic [3:0]  pairs_new;
  logic [16:0] history_new;
  logic        emit;

  always_comb begin
    preshift_now = preshift ^ slip;
    shifted      = preshift_now ? {last_bit, nibble[3:1]} : nibble;
    pairs_new    = {1'b0, fill_pairs} + 4'd2 - {3'b0, slip & ~preshift};
    history_new  = {history[12:0], shifted};
    emit         = pairs_new >= 4'd7;
  end

  always_ff @(posedge gear_clk) begin
    preshift   <= preshift_now;
    last_bit   <= nibble[0];
    history    <= history_new;
    fill_pairs <= emit ? 3'(pairs_new - 4'd7) : pairs_new[2:0];
    word_valid <= emit;
    if (emit) begin
      word       <= (pairs_new == 4'd8) ? history_new[15:2] : history_new[13:0];
      word_start <= {pairs_new != 4'd8, 1'b0} - {1'b0, preshift_now};
    end
    if (gear_reset || joining) begin
      preshift   <= 1'b0;
      fill_pairs <= '0;
      word_valid <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Word check stage
  // ----------------------------------------------------------------------
  logic        check_valid;
  logic [13:1] check_word;
  logic [1:0]  check_start;
  logic        parity_ok;

  always_ff @(posedge gear_clk) begin
    check_valid <= word_valid && !gear_reset;
    check_word  <= word[13:1];
    check_start <= word_start;
    parity_ok   <= ~^word;
  end

  // ----------------------------------------------------------------------
  // Parity scan over the fourteen bit phases
  // ----------------------------------------------------------------------
  // Slot s of the scan collects parity errors of the 14-bit windows that
  // end on a bit s (mod 14) bits older than the newest one, so during the
  // dwell the register turns by four slots a cycle and new windows always
  // enter slots 0 to 3. After the dwell it holds still for the run tracker
  // of the sequencer.
  logic [3:0]  window_parity;
  logic [13:0] phase_errors;

  assign window_parity[0] = ^history[13:0];
  assign window_parity[1] = window_parity[0] ^ history[0] ^ history[14];
  assign window_parity[2] = window_parity[1] ^ history[1] ^ history[15];
  assign window_parity[3] = window_parity[2] ^ history[2] ^ history[16];
  assign sweep_scan       = phase_errors;

  always_ff @(posedge gear_clk)
    if (sweep_clear)
      phase_errors <= '0;
    else if (sweep_dwell)
      phase_errors <= {phase_errors[9:0], phase_errors[13:10] | window_parity};

  // ----------------------------------------------------------------------
  // Delay sweep and bit alignment
  // ----------------------------------------------------------------------
  // The lane follows the schedule of its side from the start it joins. The
  // sequencer finds the widest clean run from the scans and hands the lane
  // the middle of it (target, in steps of 4 taps) and its bit phase. The
  // return stops at the target, the gearbox drops bits until the slip
  // label names the phase, the word parity is confirmed and the frame
  // marker must appear. A failure leaves the lane unframed until the next
  // start.
  logic       training;
  logic       join_wanted;
  logic [4:0] target;
  logic [3:0] best_phase;
  logic       found;
  logic       arrived;
  logic       slip_done;
  logic       confirm_error;
  logic       marker_seen;
  logic       marker_found;
  logic       framed;
  logic       at_target;
  logic       fail;

  assign joining   = sweep_start && join_wanted;
  assign at_target = sweep_return_whole && sweep_return_quarter == target;
  assign slip      = training && sweep_step == SLIP && !slip_done;
  assign delay_tap = {target, 2'b00};

  always_comb begin
    fail = 1'b0;
    if (training)
      case (sweep_step)
        RETURN:  fail = !found;
        CONFIRM: fail = sweep_verdict && confirm_error;
        SEARCH:  fail = sweep_last && !marker_found && !framed;
        default: fail = 1'b0;
      endcase
  end

  always_ff @(posedge gear_clk) begin
    delay_loadn     <= !joining;
    delay_move      <= training && sweep_move
                    && (sweep_step == SWEEP || (sweep_step == RETURN && !arrived && !at_target));
    delay_direction <= sweep_direction;

    if (training && sweep_result_write) begin
      target     <= sweep_result_target;
      best_phase <= sweep_result_phase;
      found      <= sweep_result_found;
    end
    if (sweep_step == RETURN && at_target)
      arrived <= 1'b1;
    if (sweep_step == RETURN)
      slip_done <= 1'b0;
    if (slip && sweep_label == best_phase)
      slip_done <= 1'b1;
    if (sweep_clear)
      confirm_error <= 1'b0;
    else if (check_valid && !parity_ok)
      confirm_error <= 1'b1;

    if (fail || sweep_last)
      training <= 1'b0;

    if (joining) begin
      training <= 1'b1;
      found    <= 1'b0;
      arrived  <= 1'b0;
    end

    if (gear_reset) begin
      training    <= 1'b0;
      delay_loadn <= 1'b0;
      delay_move  <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Frame tracking
  // ----------------------------------------------------------------------
  logic [3:0] marker_history;
  logic [2:0] next_crossing;
  logic [6:0] lane_window;
  logic [2:0] expected_number;
  logic       number_known;
  logic       frame_wrong;
  logic       frame_dirty;

  logic       count_seen;
  logic       frame_bit;
  logic [2:0] crossing_now;
  logic [6:0] window_now;
  logic [2:0] number_now;
  logic       expected_bit;
  logic       bit_wrong;
  logic       late;
  logic       tracking;
  logic       frame_end;
  logic       wrong_end;
  logic       dirty_end;
  logic       searching;

  always_comb begin
    frame_bit    = check_word[13];
    crossing_now = next_crossing;
    window_now   = (crossing_now == 3'd0) ? board_crossing[9:3] : lane_window;
    marker_seen  = marker_history == 4'b1111 && !frame_bit;
    searching    = training && sweep_step == SEARCH && !marker_found;
    tracking     = framed || (marker_found && crossing_now == 3'd0);
    number_now   = free_running ? expected_number : window_now[2:0];

    case (crossing_now)
      3'd4:    expected_bit = 1'b0;
      3'd5:    expected_bit = number_now[2];
      3'd6:    expected_bit = number_now[1];
      3'd7:    expected_bit = number_now[0];
      default: expected_bit = 1'b1;
    endcase

    // Framing is judged on words with good parity only, and a frame with a
    // parity error is never clean.
    bit_wrong = parity_ok && frame_bit != expected_bit;

    // A frame that starts after the board count has passed ARRIVAL_LIMIT in
    // its window is wrong, so that no lane is locked whose words would reach
    // the elastic buffer after the core reads them.
    late = crossing_now == 3'd0 && !free_running && board_crossing[2:0] > 3'(ARRIVAL_LIMIT);
    frame_end = check_valid && framed && crossing_now == 3'd7;
    wrong_end = frame_wrong | bit_wrong;
    dirty_end = frame_dirty | bit_wrong | ~parity_ok | (free_running && !number_known);
  end

  always_ff @(posedge gear_clk) begin
    count_seen <= count_valid;

    if (check_valid) begin
      marker_history <= {marker_history[2:0], frame_bit};
      next_crossing  <= next_crossing + 1'b1;

      if (searching && marker_seen) begin
        next_crossing <= 3'd5;
        marker_found  <= 1'b1;
      end

      if (tracking) begin
        if (crossing_now == 3'd0) begin
          lane_window  <= board_crossing[9:3];
          framed       <= 1'b1;
          marker_found <= 1'b0;
          frame_wrong  <= bit_wrong | late;
          frame_dirty  <= bit_wrong | late | ~parity_ok;
        end else begin
          frame_wrong <= wrong_end;
          frame_dirty <= frame_dirty | bit_wrong | ~parity_ok;
        end
      end

      if (frame_end) begin
        expected_number <= (locked ? expected_number : {marker_history[1:0], frame_bit}) + 1'b1;
        number_known    <= 1'b1;
      end
    end

    // The count loads in crossing 2 of the frame whose BC0 loads it, and
    // that frame took its window before the count was valid. Retake the
    // window at the load, or the frame is judged and buffered under a
    // stale number.
    if (COMMAND_LANE && count_valid && !count_seen)
      lane_window <= board_crossing[9:3];

    if (joining || gear_reset) begin
      framed       <= 1'b0;
      marker_found <= 1'b0;
      number_known <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Lock
  // ----------------------------------------------------------------------
  // Input lanes and a counted command lane train in whole intervals of 64
  // windows. A lane joins the sweep of its side when it is unframed or
  // when its last interval ended without a lock, and eligible marks an
  // interval that it trained from its start. A wrong frame from window
  // SWEEP_WINDOWS of the interval on spoils the lock.
  logic       eligible;
  logic       train_due;
  logic       spoiled;
  logic [1:0] dirty_run;
  logic       clean_last;
  logic       wrong_last;
  logic       fresh;
  logic       interval_end;
  logic       lose_lock;
  logic       count_parity;
  logic       count_framing;
  logic       count_loss;

  always_comb begin
    interval_end = frame_end && window_now[5:0] == 6'd63 && !free_running;
    lose_lock    = frame_end && locked && wrong_end && wrong_last;
    join_wanted  = free_running || !framed || train_due;

    // A command lane without a count starts over at once, because there is
    // no interval to wait for.
    restart_request = free_running
                   && (fresh || fail || lose_lock || (frame_end && !locked && dirty_end && dirty_run == 2'd3));

    count_parity  = check_valid && framed && locked && !parity_ok;
    count_framing = frame_end && locked && wrong_end;
    count_loss    = lose_lock;
  end

  always_ff @(posedge gear_clk) begin
    fresh <= gear_reset;

    if (frame_end) begin
      clean_last <= !dirty_end;
      wrong_last <= locked && wrong_end;
      dirty_run  <= !dirty_end ? 2'd0 : (dirty_run == 2'd3) ? dirty_run : dirty_run + 1'b1;
      if (!locked && wrong_end && window_now[5:0] >= SWEEP_WINDOWS)
        spoiled <= 1'b1;

      // A lock without a count was not won over a training interval, so it
      // clears eligible too, and a later loss of lock trains again.
      if (free_running) begin
        if (!locked && !dirty_end && clean_last) begin
          locked   <= 1'b1;
          eligible <= 1'b0;
        end
      end else if (interval_end) begin
        train_due <= 1'b1;
        if (retrain && !COMMAND_LANE)
          locked <= 1'b0;
        else if (locked && !lose_lock)
          train_due <= 1'b0;
        else if (!locked && eligible && !dirty_end && clean_last && !spoiled) begin
          locked    <= 1'b1;
          train_due <= 1'b0;
          eligible  <= 1'b0;
        end
      end

      if (lose_lock && !(interval_end && retrain && !COMMAND_LANE))
        locked <= 1'b0;
    end

    if (joining) begin
      eligible   <= 1'b1;
      train_due  <= 1'b0;
      spoiled    <= 1'b0;
      dirty_run  <= 2'd0;
      clean_last <= 1'b0;
      wrong_last <= 1'b0;
      locked     <= 1'b0;
    end

    if (gear_reset) begin
      locked     <= 1'b0;
      eligible   <= 1'b0;
      train_due  <= 1'b0;
      spoiled    <= 1'b0;
      dirty_run  <= 2'd0;
      clean_last <= 1'b0;
      wrong_last <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Error counters
  // ----------------------------------------------------------------------
  // Binary counts are published in Gray code so that another domain can
  // sample them through a two-flop synchronizer.
  // The count steps take a register of their own, because the lock
  // decision behind them is the longest path of a placed receiver.
  logic [COUNTER_WIDTH-1:0] parity_count;
  logic [COUNTER_WIDTH-1:0] framing_count;
  logic [COUNTER_WIDTH-1:0] loss_count;
  logic                     parity_step, framing_step, loss_step;

  always_ff @(posedge gear_clk) begin
    parity_step    <= count_parity;
    framing_step   <= count_framing;
    loss_step      <= count_loss;
    parity_count   <= parity_count + COUNTER_WIDTH'(parity_step);
    framing_count  <= framing_count + COUNTER_WIDTH'(framing_step);
    loss_count     <= loss_count + COUNTER_WIDTH'(loss_step);
    parity_errors  <= parity_count ^ (parity_count >> 1);
    framing_errors <= framing_count ^ (framing_count >> 1);
    lock_losses    <= loss_count ^ (loss_count >> 1);
    if (gear_reset) begin
      parity_step    <= 1'b0;
      framing_step   <= 1'b0;
      loss_step      <= 1'b0;
      parity_count   <= '0;
      framing_count  <= '0;
      loss_count     <= '0;
      parity_errors  <= '0;
      framing_errors <= '0;
      lock_losses    <= '0;
    end
  end

  // ----------------------------------------------------------------------
  // Word outputs
  // ----------------------------------------------------------------------
  always_ff @(posedge gear_clk) begin
    word_strobe    <= check_valid && tracking;
    word_payload   <= check_word[12:1];
    word_parity_ok <= parity_ok;
    word_crossing  <= crossing_now;
    word_window    <= window_now;
    word_first_bit <= check_start;
    if (gear_reset)
      word_strobe <= 1'b0;
  end

  // ----------------------------------------------------------------------
  // Elastic buffer writes
  // ----------------------------------------------------------------------
  // A locked lane writes its own words, with the lock flag clear for a word
  // of bad parity so that it reads as idle. Any other lane writes entries
  // with the lock flag clear at the board count, so that no entry of an
  // earlier lock survives to be read again. The buffer is closed, and its
  // lock flags cleared, while the lane is in reset or has no count.
  logic        buffer_hold;
  logic        buffer_write;
  logic [3:0]  buffer_address;
  logic [14:0] buffer_entry;
  logic        buffer_lock;

  logic        write_now;
  logic [3:0]  address_now;

  always_comb begin
    buffer_hold = gear_reset || !count_valid;
    write_now   = 1'b0;
    address_now = board_crossing[3:0];
    if (count_valid && locked) begin
      write_now   = check_valid;
      address_now = {window_now[0], crossing_now};
    end else if (count_valid && count_step)
      write_now = 1'b1;
  end

  always_ff @(posedge gear_clk) begin
    buffer_write   <= write_now && !buffer_hold;
    buffer_address <= address_now;
    buffer_lock    <= count_valid && locked && parity_ok;
    buffer_entry   <= {(count_valid && locked) ? window_now[2:0] : board_crossing[5:3],
                       check_word[12:1]};
  end

  elastic_buffer buffer (
    .gear_clk      (gear_clk),
    .hold          (buffer_hold),
    .write         (buffer_write),
    .write_address (buffer_address),
    .write_entry   (buffer_entry),
    .write_lock    (buffer_lock),
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .read_crossing (read_crossing),
    .read_word     (read_word)
  );

endmodule
