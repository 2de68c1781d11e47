// ----------------------------------------------------------------------
// reset_controller.sv  Crossing clock recovery and domain reset sequence
// ----------------------------------------------------------------------
module reset_controller #(
  parameter int STEP_CYCLES    = 8,
  parameter int LOCK_HOLD      = 256,
  parameter int LOCK_TIMEOUT   = 1 << 20,
  parameter int CHECK_TIMEOUT  = 1 << 17,
  parameter int RETURN_CREDIT  = 9
) (
  input  logic        clk,
  input  logic        reset,

  // crossing clock and PLL
  input  logic        clock_present,
  input  logic [3:0]  ticks,
  input  logic [15:0] relock_wait,
  input  logic        pll_locked_async,
  output logic        pll_reset,

  // edge and gear clock sequence
  output logic        stop_left,
  output logic        stop_right,
  output logic        divider_reset_left,
  output logic        divider_reset_right,
  output logic        infra_reset_left,
  output logic        infra_reset_right,

  // phase checks
  input  logic        right_done_async,
  input  logic        right_good_async,
  input  logic        left_done_async,
  input  logic        left_same_async,
  input  logic        left_marginal_async,

  // domain resets
  input  logic        core_reset_request,
  input  logic        gear_left_reset_request,
  input  logic        gear_right_reset_request,
  output logic        core_reset,
  output logic        gear_left_reset,
  output logic        gear_right_reset,
  output logic        load_enable,

  // status
  output logic [3:0]  state,
  output logic        running,
  output logic [15:0] right_retries,
  output logic [15:0] left_retries,
  output logic [15:0] marginal_count,
  output logic [15:0] lock_failures,
  output logic [15:0] late_count
);

  // ------------------------------------------------------------------
  // States
  // ------------------------------------------------------------------
  localparam logic [3:0] LOST        = 4'd0;
  localparam logic [3:0] RETURNING   = 4'd1;
  localparam logic [3:0] PLL_WAIT    = 4'd2;
  localparam logic [3:0] RIGHT_STOP  = 4'd3;
  localparam logic [3:0] RIGHT_START = 4'd4;
  localparam logic [3:0] RIGHT_RUN   = 4'd5;
  localparam logic [3:0] RIGHT_CHECK = 4'd6;
  localparam logic [3:0] LEFT_STOP   = 4'd7;
  localparam logic [3:0] LEFT_START  = 4'd8;
  localparam logic [3:0] LEFT_RUN    = 4'd9;
  localparam logic [3:0] LEFT_CHECK  = 4'd10;
  localparam logic [3:0] RUN         = 4'd11;

  // ------------------------------------------------------------------
  // Synchronized inputs
  // ------------------------------------------------------------------
  logic pll_locked;
  logic right_done, right_good;
  logic left_done, left_same, left_marginal;

  bit_sync #(.WIDTH(6)) input_sync (
    .clk      (clk),
    .data_in  ({pll_locked_async, right_done_async, right_good_async,
                left_done_async, left_same_async, left_marginal_async}),
    .data_out ({pll_locked, right_done, right_good,
                left_done, left_same, left_marginal})
  );

  // ------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------
  localparam int HOLD_WIDTH = $clog2(LOCK_HOLD + 1);

  logic [20:0]           timer;
  logic [HOLD_WIDTH-1:0] hold;
  logic [15:0]           since_return;
  logic [16:0]           since_sum;
  logic                  waited;
  logic [3:0]            jitter;
  logic                  lock_lost;

  assign lock_lost = (state >= RIGHT_STOP) && !pll_locked;
  assign since_sum = {1'b0, since_return} + 17'(ticks);
  assign waited    = since_return >= relock_wait;

  // ------------------------------------------------------------------
  // Crossings since the clock returned
  // ------------------------------------------------------------------
  // The PLL is released as soon as the clock is back, and lock, edge
  // clock sequences and phase checks run while RELOCK_WAIT is counted.
  // The count may load only once the wait is over, so that the board
  // loads on the first BC0 at least RELOCK_WAIT crossings after the
  // return whenever the wait is longer than the recovery. The monitor
  // declares the clock present RETURN_CREDIT crossings after its first
  // edge, give or take one, and the count starts from there.
  always_ff @(posedge clk or posedge reset)
    if (reset)
      since_return <= '0;
    else if (!clock_present || lock_lost)
      since_return <= '0;
    else if (state == LOST)
      since_return <= 16'(RETURN_CREDIT);
    else
      since_return <= since_sum[16] ? 16'hffff : since_sum[15:0];

  function automatic logic [15:0] bump(input logic [15:0] count);
    return (count == 16'hffff) ? count : count + 16'd1;
  endfunction

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      state          <= LOST;
      timer          <= '0;
      hold           <= '0;
      jitter         <= 4'b0001;
      right_retries  <= '0;
      left_retries   <= '0;
      marginal_count <= '0;
      lock_failures  <= '0;
      late_count     <= '0;
    end else if (!clock_present) begin
      state <= LOST;
      timer <= '0;
    end else if (lock_lost) begin
      state         <= RETURNING;
      timer         <= '0;
      lock_failures <= bump(lock_failures);
    end else begin
      timer <= timer + 1'b1;
      case (state)
        LOST: begin
          state <= RETURNING;
          timer <= '0;
        end

        RETURNING: begin
          hold <= '0;
          if (timer == 21'(LOCK_HOLD)) begin
            state <= PLL_WAIT;
            timer <= '0;
          end
        end

        PLL_WAIT: begin
          hold <= pll_locked ? hold + 1'b1 : '0;
          if (hold == HOLD_WIDTH'(LOCK_HOLD)) begin
            state <= RIGHT_STOP;
            timer <= '0;
            hold  <= '0;
          end else if (timer == 21'(LOCK_TIMEOUT)) begin
            timer         <= '0;
            hold          <= '0;
            state         <= RETURNING;
            lock_failures <= bump(lock_failures);
          end
        end

        // The clock may return in a fixed ratio to the local clock, and then
        // every restart would release STOP at the same edge-clock phase and
        // choose the same divider phase. The start step therefore lasts a
        // pseudo-random 1 to 15 extra cycles.
        RIGHT_START, LEFT_START:
          if (timer == 21'(STEP_CYCLES) + 21'(jitter)) begin
            state  <= state + 4'd1;
            timer  <= '0;
            jitter <= {jitter[2:0], jitter[3] ^ jitter[2]};
          end

        RIGHT_STOP, LEFT_STOP, RIGHT_RUN, LEFT_RUN:
          if (timer == 21'(STEP_CYCLES)) begin
            state <= state + 4'd1;
            timer <= '0;
          end

        RIGHT_CHECK:
          if (right_done || timer == 21'(CHECK_TIMEOUT)) begin
            timer <= '0;
            if (right_done && right_good) begin
              state <= LEFT_STOP;
            end else begin
              state         <= RIGHT_STOP;
              right_retries <= bump(right_retries);
            end
          end

        LEFT_CHECK:
          if (left_done || timer == 21'(CHECK_TIMEOUT)) begin
            timer <= '0;
            if (left_done && left_same) begin
              state <= RUN;
              if (waited)
                late_count <= bump(late_count);
            end else begin
              state        <= LEFT_STOP;
              left_retries <= bump(left_retries);
              if (left_marginal)
                marginal_count <= bump(marginal_count);
            end
          end

        RUN:
          timer <= '0;

        default:
          state <= LOST;
      endcase
    end

  // ------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------
  // The divider reset and the IDDRX2F and ODDRX2F resets rise two cycles
  // after STOP and fall while the edge clock is still stopped, so that
  // the divider and the I/O registers all start on the first edge after
  // STOP falls.
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      pll_reset           <= 1'b1;
      stop_right          <= 1'b1;
      stop_left           <= 1'b1;
      divider_reset_right <= 1'b1;
      divider_reset_left  <= 1'b1;
      infra_reset_right   <= 1'b1;
      infra_reset_left    <= 1'b1;
      core_reset          <= 1'b1;
      gear_right_reset    <= 1'b1;
      gear_left_reset     <= 1'b1;
      load_enable         <= 1'b0;
      running             <= 1'b0;
    end else begin
      pll_reset           <= (state <= RETURNING);
      stop_right          <= (state <= RIGHT_START);
      infra_reset_right   <= !(state >= RIGHT_CHECK);
      stop_left           <= (state <= LEFT_START);
      infra_reset_left    <= !(state >= LEFT_CHECK);
      running             <= (state == RUN);
      load_enable         <= (state == RUN) && waited;
      core_reset          <= (state != RUN) || core_reset_request;
      gear_right_reset    <= (state != RUN) || gear_right_reset_request;
      gear_left_reset     <= (state != RUN) || gear_left_reset_request;

      if (state < RIGHT_STOP || (state == RIGHT_STOP && timer >= 21'd2))
        divider_reset_right <= 1'b1;
      else if (state != RIGHT_STOP)
        divider_reset_right <= 1'b0;

      if (state < LEFT_STOP || (state == LEFT_STOP && timer >= 21'd2))
        divider_reset_left <= 1'b1;
      else if (state != LEFT_STOP)
        divider_reset_left <= 1'b0;
    end

endmodule
