// ----------------------------------------------------------------------
// sweep_sequencer.sv  Delay sweep schedule shared by the lanes of a side
// ----------------------------------------------------------------------
module sweep_sequencer #(
  parameter int ARRIVAL_LIMIT = 2,
  parameter int LANES         = 12
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  count_valid,
  input  logic                  count_step,
  input  logic [8:0]            board_crossing,
  input  logic                  restart,

  output logic                  start,
  output logic [2:0]            step,
  output logic                  move,
  output logic                  direction,
  output logic                  clear,
  output logic                  dwell,
  output logic                  verdict,
  output logic [4:0]            return_quarter,
  output logic                  return_whole,
  output logic [3:0]            label,
  output logic                  last,

  // widest clean run of every lane
  input  logic [LANES-1:0][13:0] scan,
  output logic [LANES-1:0]      result_write,
  output logic [4:0]            result_target,
  output logic [3:0]            result_phase,
  output logic                  result_found
);

  // Sixteen sweep points eight taps apart cover the 128 taps. A point
  // lasts 63 cycles, nine periods of the gearbox, so that every dwell ends
  // with the gearbox and the turning parity scan of the lanes in the same
  // state: tap moves in cycles 0 to 15, the scan cleared in cycle 23 and
  // turning in cycles 24 to 54, then held while the run tracker reads it,
  // one lane a cycle. The return walks the taps down from 120, one every
  // other cycle, and each lane stops at its own target.
  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] SWEEP   = 3'd1;
  localparam logic [2:0] DECIDE  = 3'd2;
  localparam logic [2:0] RETURN  = 3'd3;
  localparam logic [2:0] SLIP    = 3'd4;
  localparam logic [2:0] CONFIRM = 3'd5;
  localparam logic [2:0] SEARCH  = 3'd6;

  localparam int POINT_CYCLES  = 63;
  localparam int MOVE_CYCLES   = 16;
  localparam int CLEAR_CYCLE   = 23;
  localparam int HOLD_CYCLE    = 55;
  localparam int CONFIRM_CYCLE = 56;
  localparam int DECIDE_CYCLES = 16;
  localparam int SLIP_CYCLES   = 14;
  localparam int SEARCH_CYCLES = 64;

  initial
    if (LANES > 16)
      $fatal(1, "sweep_sequencer: too many lanes for the run tracker");

  // ------------------------------------------------------------------
  // Interval start
  // ------------------------------------------------------------------
  // An interval starts at board crossing 0 of every 64th window, and the
  // sweep begins ARRIVAL_LIMIT + 1 crossings later, once every lane has
  // checked its frame of the last window. The count must have run before
  // the interval start, so that no lane trains in the interval of a load.
  logic count_seen;
  logic armed;
  logic begin_now;

  assign begin_now = restart
                  || (armed && count_valid && count_step
                      && board_crossing[8:0] == 9'(ARRIVAL_LIMIT + 1));

  always_ff @(posedge clk) begin
    count_seen <= count_valid;
    if (count_step && board_crossing[8:0] == 9'd0)
      armed <= count_seen && count_valid;
    if (begin_now)
      armed <= 1'b0;
    if (reset) begin
      count_seen <= 1'b0;
      armed      <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Schedule
  // ------------------------------------------------------------------
  logic [5:0] cycle;
  logic [3:0] point;
  logic [6:0] return_tap;
  logic       step_done;

  always_comb
    case (step)
      SWEEP:   step_done = cycle == 6'(POINT_CYCLES - 1) && point == 4'd15;
      DECIDE:  step_done = cycle == 6'(DECIDE_CYCLES - 1);
      RETURN:  step_done = return_tap == 7'd0;
      SLIP:    step_done = cycle == 6'(SLIP_CYCLES - 1);
      CONFIRM: step_done = cycle == 6'(POINT_CYCLES - 1);
      SEARCH:  step_done = cycle == 6'(SEARCH_CYCLES - 1);
      default: step_done = 1'b0;
    endcase

  always_ff @(posedge clk) begin
    start   <= begin_now;
    cycle   <= cycle + 6'd1;
    last    <= 1'b0;
    move    <= 1'b0;
    clear   <= 1'b0;
    dwell   <= 1'b0;
    verdict <= 1'b0;

    case (step)
      SWEEP: begin
        if (cycle == 6'(POINT_CYCLES - 1)) begin
          cycle <= '0;
          point <= point + 4'd1;
        end
        move  <= point != 4'd0 && cycle < 6'(MOVE_CYCLES) && !cycle[0];
        clear <= cycle == 6'(CLEAR_CYCLE - 1);
        dwell <= cycle >= 6'(CLEAR_CYCLE) && cycle < 6'(HOLD_CYCLE - 1);
      end

      RETURN: begin
        move <= !move && return_tap != 7'd0;
        if (move)
          return_tap <= return_tap - 7'd1;
      end

      CONFIRM: begin
        clear   <= cycle == 6'(CLEAR_CYCLE - 1);
        verdict <= cycle == 6'(CONFIRM_CYCLE - 1);
      end

      default: ;
    endcase
    label <= (step == SLIP) ? 4'(cycle + 6'd1) : 4'd0;

    if (step_done) begin
      cycle <= '0;
      step  <= (step == SEARCH) ? IDLE : step + 3'd1;
      last  <= step == SEARCH;
    end

    if (begin_now) begin
      step       <= SWEEP;
      cycle      <= '0;
      point      <= '0;
      return_tap <= 7'd120;
    end

    if (reset) begin
      step  <= IDLE;
      start <= 1'b0;
      move  <= 1'b0;
      last  <= 1'b0;
    end
  end

  assign direction      = step == RETURN;
  assign return_quarter = return_tap[6:2];
  assign return_whole   = return_tap[1:0] == 2'd0;

  // ------------------------------------------------------------------
  // Run tracker
  // ------------------------------------------------------------------
  // From cycle 55 of every point the held scan of one lane a cycle is
  // taken and judged in the next cycle against that lane's run state,
  // which is kept in distributed RAM. When the gearbox cut its last word,
  // slot s of the held scan had windows ending s bits (mod 14) before the
  // newest bit, 2 bits after the cut, so a clean slot s aligns after
  // dropping (2 - s) mod 14 bits. A phase is named by that number less
  // one, the slip in whose cycle the lane stops, and slot_of turns a name
  // back into its slot. A run keeps one clean bit phase. Where the
  // sampling point crosses into the next bit the phase moves by one,
  // which ends the run even if no point landed in the transition. After
  // the last point every lane gets the middle of its widest run.
  localparam int INDEX_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  function automatic int slot_of(input int phase);
    return (15 - phase) % 14;
  endfunction

  typedef struct packed {
    logic [4:0] run_length;
    logic [3:0] run_start;
    logic [3:0] run_phase;
    logic [4:0] best_length;
    logic [3:0] best_start;
    logic [3:0] best_end;
    logic [3:0] best_phase;
  } run_state_t;

  run_state_t runs [LANES];

  // pick: the held scan and the stored state of one lane
  logic [INDEX_BITS:0]   pick_index;
  logic                  pick_valid;
  logic [3:0]            pick_point;
  run_state_t            picked;
  logic [INDEX_BITS-1:0] judge_lane;
  logic                  judge_valid;
  logic [3:0]            judge_point;
  logic [13:0]           judge_scan;
  run_state_t            old_state;
  logic                  run_leads;

  always_comb begin
    picked = runs[pick_index[INDEX_BITS-1:0]];
    if (pick_point == 4'd0) begin
      picked.run_length  = '0;
      picked.best_length = '0;
    end
  end

  always_ff @(posedge clk) begin
    judge_valid <= 1'b0;
    if (step == SWEEP && cycle == 6'(HOLD_CYCLE - 1)) begin
      pick_index <= '0;
      pick_valid <= 1'b1;
      pick_point <= point;
    end else if (pick_valid) begin
      pick_index <= pick_index + 1'b1;
      if (pick_index == (INDEX_BITS + 1)'(LANES - 1))
        pick_valid <= 1'b0;
    end
    if (pick_valid) begin
      judge_valid <= 1'b1;
      judge_lane  <= pick_index[INDEX_BITS-1:0];
      judge_point <= pick_point;
      judge_scan  <= scan[pick_index[INDEX_BITS-1:0]];
      old_state   <= picked;
      run_leads   <= picked.run_length >= picked.best_length;
    end
    if (reset || begin_now)
      pick_valid <= 1'b0;
  end

  // judge: the new state of that lane
  run_state_t new_state;
  logic       any_clean;
  logic [3:0] clean_phase;
  logic       run_clean;

  always_comb begin
    any_clean   = ~&judge_scan;
    clean_phase = '0;
    for (int phase = 13; phase >= 0; phase--)
      if (!judge_scan[slot_of(phase)])
        clean_phase = 4'(phase);
    run_clean = 1'b0;
    for (int phase = 0; phase < 14; phase++)
      if (old_state.run_phase == 4'(phase))
        run_clean = !judge_scan[slot_of(phase)];

    new_state = old_state;
    if (!any_clean)
      new_state.run_length = '0;
    else if (old_state.run_length != 0 && run_clean) begin
      new_state.run_length = old_state.run_length + 5'd1;
      if (run_leads) begin
        new_state.best_length = old_state.run_length + 5'd1;
        new_state.best_start  = old_state.run_start;
        new_state.best_end    = judge_point;
        new_state.best_phase  = old_state.run_phase;
      end
    end else begin
      new_state.run_length = 5'd1;
      new_state.run_start  = judge_point;
      new_state.run_phase  = clean_phase;
      if (old_state.best_length == 0) begin
        new_state.best_length = 5'd1;
        new_state.best_start  = judge_point;
        new_state.best_end    = judge_point;
        new_state.best_phase  = clean_phase;
      end
    end
  end

  always_ff @(posedge clk)
    if (judge_valid)
      runs[judge_lane] <= new_state;

  // result: the middle of the widest run after the last point
  logic [INDEX_BITS-1:0] final_lane;
  logic                  final_valid;
  logic [3:0]            final_start;
  logic [3:0]            final_end;
  logic [3:0]            final_phase;
  logic                  final_found;

  always_ff @(posedge clk) begin
    final_valid   <= judge_valid && judge_point == 4'd15;
    final_lane    <= judge_lane;
    final_start   <= new_state.best_start;
    final_end     <= new_state.best_end;
    final_phase   <= new_state.best_phase;
    final_found   <= new_state.best_length != 0;
    result_write  <= '0;
    result_target <= 5'(final_start) + 5'(final_end);
    result_phase  <= final_phase;
    result_found  <= final_found;
    if (final_valid)
      result_write[final_lane] <= 1'b1;
  end

endmodule
