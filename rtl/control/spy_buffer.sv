// ----------------------------------------------------------------------
// spy_buffer.sv  Ring of 512 crossings of every lane word
// ----------------------------------------------------------------------
module spy_buffer #(
  parameter int LANES = 25
) (
  // core domain
  input  logic                   core_clock,
  input  logic                   core_reset,
  input  logic                   count_valid,
  input  logic                   phase,
  input  logic [11:0]            crossing,
  input  logic [LANES-1:0][11:0] lane_words,
  input  logic [LANES-1:0]       lane_locks,
  input  logic                   l1a,
  input  logic                   bc0,
  input  logic                   lane_error,

  // local domain
  input  logic                   clock,
  input  logic                   reset,
  input  logic [10:0]            control,
  input  logic                   arm,
  input  logic                   disarm,
  input  logic                   core_unavailable,
  output logic                   busy,
  output logic [2:0]             status,
  output logic [11:0]            trigger_crossing,
  output logic [8:0]             start_row,
  input  logic [13:0]            read_address,
  output logic [12:0]            read_data
);

  localparam int ROW_BITS = 13 * LANES;

  // ------------------------------------------------------------------
  // Ring memory, written by the core and read by the local domain
  // ------------------------------------------------------------------
  // The window is read only while nothing is written, so Yosys is told to
  // leave out collision logic.
  (* no_rw_check *) logic [ROW_BITS-1:0] ring [0:511];
  logic                row_write;
  logic [8:0]          row;
  logic [ROW_BITS-1:0] row_data;
  logic [ROW_BITS-1:0] read_row;
  logic [ROW_BITS-1:0] read_row_held;
  logic [4:0]          read_lane;
  logic [4:0]          read_lane_held;

  always_ff @(posedge core_clock)
    if (row_write)
      ring[row] <= row_data;

  // The second register is the EBR output register.
  always_ff @(posedge clock) begin
    read_row       <= ring[read_address[8:0]];
    read_lane      <= read_address[13:9];
    read_row_held  <= read_row;
    read_lane_held <= read_lane;
    read_data      <= read_row_held[13 * read_lane_held +: 13];
  end

  always_comb
    for (int lane = 0; lane < LANES; lane++)
      row_data[13 * lane +: 13] = {lane_locks[lane], lane_words[lane]};

  // ------------------------------------------------------------------
  // Commands into the core domain
  // ------------------------------------------------------------------
  // The command toggles and their echoes have no reset, so a command
  // that meets a core reset is consumed and lost, and the local side
  // never waits for an echo that cannot come.
  //
  // SPY_CONTROL is copied with the arm toggle and reaches the core without
  // a synchronizer. The copy is steady two core cycles before the core
  // takes it and until the echo, because a second arm is refused while
  // the first is pending.
  logic        arm_toggle, disarm_toggle;
  logic [10:0] control_held;
  logic [1:0]  arm_sync, disarm_sync;
  logic        arm_seen, disarm_seen;
  logic        arm_pulse, disarm_pulse;
  logic        arm_answer, arm_echo;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      arm_toggle    <= 1'b0;
      disarm_toggle <= 1'b0;
      control_held  <= '0;
    end else begin
      arm_toggle    <= arm_toggle ^ arm;
      disarm_toggle <= disarm_toggle ^ disarm;
      if (arm)
        control_held <= control;
    end

  always_ff @(posedge core_clock) begin
    arm_sync    <= {arm_sync[0], arm_toggle};
    disarm_sync <= {disarm_sync[0], disarm_toggle};
    arm_seen    <= arm_sync[1];
    disarm_seen <= disarm_sync[1];
  end

  assign arm_pulse    = arm_sync[1] != arm_seen;
  assign disarm_pulse = disarm_sync[1] != disarm_seen;

  bit_sync arm_echo_sync (
    .clk      (clock),
    .data_in  (arm_answer),
    .data_out (arm_echo)
  );

  // ------------------------------------------------------------------
  // Capture, core domain
  // ------------------------------------------------------------------
  typedef enum logic [1:0] {IDLE, ARMED, CAPTURING, DONE} state_t;

  state_t      state;
  logic [2:0]  flags, flags_target, flags_next, flags_extra;
  logic [1:0]  trigger_select;
  logic [8:0]  rows_before;
  logic [9:0]  filled;
  logic [8:0]  after_left;
  logic [2:0]  events_held;
  logic [2:0]  events;
  logic        triggered;
  logic [11:0] core_trigger_crossing;
  logic [8:0]  core_start_row;

  assign events = events_held | {lane_error, bc0, l1a};

  always_comb
    case (trigger_select)
      2'd0:    triggered = 1'b1;
      2'd1:    triggered = events[0];
      2'd2:    triggered = events[1];
      default: triggered = events[2];
    endcase

  assign row_write = (state == ARMED || state == CAPTURING) && count_valid && phase;

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      state                 <= IDLE;
      trigger_select        <= '0;
      rows_before           <= '0;
      filled                <= '0;
      after_left            <= '0;
      events_held           <= '0;
      row                   <= '0;
      core_trigger_crossing <= '0;
      core_start_row        <= '0;
    end else begin
      events_held <= phase ? 3'b000 : {lane_error, bc0, l1a};

      if (disarm_pulse)
        state <= IDLE;
      else if (arm_pulse) begin
        state          <= ARMED;
        trigger_select <= control_held[1:0];
        rows_before    <= control_held[10:2];
        filled         <= '0;
      end else if (row_write) begin
        row <= row + 1'b1;
        if (state == ARMED) begin
          if (filled != 10'd512)
            filled <= filled + 1'b1;
          if (filled >= {1'b0, rows_before} && triggered) begin
            core_trigger_crossing <= crossing;
            core_start_row        <= row - rows_before;
            after_left            <= 9'd511 - rows_before;
            if (rows_before == 9'd511)
              state <= DONE;
            else
              state <= CAPTURING;
          end
        end else begin
          after_left <= after_left - 1'b1;
          if (after_left == 9'd1)
            state <= DONE;
        end
      end
    end

  // ------------------------------------------------------------------
  // Status flags, core domain
  // ------------------------------------------------------------------
  // The flags {done, capturing, armed} cross to the local domain as
  // flip-flops that follow the state one bit per cycle, setting the new
  // flag before clearing the old ones (done first), so every sample is a
  // state or a step between two. Busy (armed or capturing) then never
  // drops between ARMED and CAPTURING, and done shows only once both are
  // clear, at least a cycle after the trigger crossing and start row
  // are loaded. The arm echo follows once the flags have reached the
  // state, so a pending arm ends only when the flags show it.
  always_comb begin
    case (state)
      ARMED:     flags_target = 3'b001;
      CAPTURING: flags_target = 3'b010;
      DONE:      flags_target = 3'b100;
      default:   flags_target = 3'b000;
    endcase

    flags_extra = flags & ~flags_target;
    flags_next  = flags;
    if ((flags_target & ~flags) != 3'b000)
      flags_next = flags | flags_target;
    else if (flags_extra[2])
      flags_next[2] = 1'b0;
    else if (flags_extra[0])
      flags_next[0] = 1'b0;
    else if (flags_extra[1])
      flags_next[1] = 1'b0;
  end

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset)
      flags <= '0;
    else
      flags <= flags_next;

  always_ff @(posedge core_clock)
    if (flags == flags_target)
      arm_answer <= arm_seen;

  // ------------------------------------------------------------------
  // Status into the local domain
  // ------------------------------------------------------------------
  // A core reset clears several flags at once. The local side ignores
  // them while it sees the core unavailable, from the local cycle in
  // which the reset controller asserts the reset.
  logic [2:0] status_sync;
  logic       armed, capturing, done;
  logic       arm_pending;

  bit_sync #(.WIDTH(24)) status_to_local (
    .clk      (clock),
    .data_in  ({flags, core_trigger_crossing, core_start_row}),
    .data_out ({status_sync, trigger_crossing, start_row})
  );

  assign capturing   = status_sync[1] && !core_unavailable;
  assign armed       = status_sync[0] && !status_sync[1] && !core_unavailable;
  assign done        = status_sync[2] && status_sync[1:0] == 2'b00 && !core_unavailable;
  assign arm_pending = arm_toggle != arm_echo && !core_unavailable;
  assign busy        = arm_pending || armed || capturing;
  assign status      = {done && !arm_pending, capturing, armed || arm_pending};

endmodule
