// ----------------------------------------------------------------------
// clock_reset.sv  Clocks, resets and crossing count of the board
// ----------------------------------------------------------------------
module clock_reset #(
  parameter int ORBIT_CROSSINGS = 3584,
  parameter int FRAME_LATENCY   = 7,
  parameter int LOCK_HOLD       = 256,
  parameter int LOCK_TIMEOUT    = 1 << 20,
  parameter int CHECK_TIMEOUT   = 1 << 17
) (
  input  logic        xclk,
  input  logic        oscillator,
  input  logic        eth_rx_clock,

  // local domain control
  input  logic [15:0] relock_wait,
  input  logic        local_reset_request,
  input  logic        core_reset_request,
  input  logic        gear_left_reset_request,
  input  logic        gear_right_reset_request,
  input  logic        eth_rx_reset_request,

  // command frame, right gear domain
  input  logic        fcmd_locked,
  input  logic        fcmd_frame,
  input  logic [1:0]  fcmd_frame_bit,
  input  logic        fcmd_bc0,

  // local domain
  output logic        local_clock,
  output logic        local_reset,

  // eth_rx domain
  output logic        eth_rx_reset,

  // core domain
  output logic        core_clock,
  output logic        core_reset,
  output logic [11:0] core_crossing,
  output logic        core_phase,
  output logic        core_count_valid,
  output logic        core_window_start,

  // left side
  output logic        edge_clock_left,
  output logic        gear_clock_left,
  output logic        io_reset_left,
  output logic        gear_reset_left,
  output logic [2:0]  pair_phase_left,
  output logic [11:0] crossing_left,
  output logic        count_valid_left,
  output logic        count_step_left,
  output logic        window_mark_left,

  // right side
  output logic        edge_clock_right,
  output logic        gear_clock_right,
  output logic        io_reset_right,
  output logic        gear_reset_right,
  output logic        fcmd_reset,
  output logic [2:0]  pair_phase_right,
  output logic [11:0] crossing_right,
  output logic        count_valid_right,
  output logic        count_step_right,
  output logic        window_mark_right,

  // status, local domain
  output logic        clock_present,
  output logic        pll_locked,
  output logic        running,
  output logic [3:0]  state,
  output logic [15:0] loss_count,
  output logic [15:0] lock_failures,
  output logic [15:0] late_count,
  output logic [15:0] right_retries,
  output logic [15:0] left_retries,
  output logic [15:0] marginal_count,
  output logic [1:0]  frame_bit,
  output logic [2:0]  count_errors
);

  // ------------------------------------------------------------------
  // Local clock and its resets
  // ------------------------------------------------------------------
  // The controller has its own reset, so a local reset from the register
  // bus restarts the bus and its counters but leaves the trigger clocks
  // alone.
  logic local_locked;
  logic controller_reset;

  local_pll oscillator_pll (
    .oscillator  (oscillator),
    .local_clock (local_clock),
    .locked      (local_locked)
  );

  reset_sync controller_reset_sync (
    .clk       (local_clock),
    .reset_in  (!local_locked),
    .reset_out (controller_reset)
  );

  reset_sync local_reset_sync (
    .clk       (local_clock),
    .reset_in  (!local_locked || local_reset_request),
    .reset_out (local_reset)
  );

  reset_sync eth_rx_reset_sync (
    .clk       (eth_rx_clock),
    .reset_in  (local_reset || eth_rx_reset_request),
    .reset_out (eth_rx_reset)
  );

  // ------------------------------------------------------------------
  // Crossing clock presence
  // ------------------------------------------------------------------
  logic [3:0] presence_gray;
  logic [3:0] ticks;

  presence_counter presence (
    .xclk (xclk),
    .gray (presence_gray)
  );

  clock_monitor monitor (
    .clk        (local_clock),
    .reset      (controller_reset),
    .gray_async (presence_gray),
    .present    (clock_present),
    .ticks      (ticks),
    .loss_count (loss_count)
  );

  // ------------------------------------------------------------------
  // Crossing PLL and edge clocks
  // ------------------------------------------------------------------
  // The lower-left PLL cannot reach the right-side edge clocks over the
  // dedicated edge routing, so its CLKOP crosses the device through the
  // edge clock bridge. Both sides then run from one VCO.
  logic pll_reset;
  logic pll_locked_raw;
  logic edge_source;
  logic edge_bridged;
  logic stop_left, stop_right;
  logic divider_reset_left, divider_reset_right;

  crossing_pll xclk_pll (
    .xclk       (xclk),
    .reset      (pll_reset),
    .edge_clock (edge_source),
    .core_clock (core_clock),
    .locked     (pll_locked_raw)
  );

  ECLKBRIDGECS edge_bridge (
    .CLK0   (edge_source),
    .CLK1   (),
    .SEL    (1'b0),
    .ECSOUT (edge_bridged)
  );

  gear_clock left_clock (
    .edge_in       (edge_source),
    .stop          (stop_left),
    .divider_reset (divider_reset_left),
    .edge_clock    (edge_clock_left),
    .gear_clock    (gear_clock_left)
  );

  gear_clock right_clock (
    .edge_in       (edge_bridged),
    .stop          (stop_right),
    .divider_reset (divider_reset_right),
    .edge_clock    (edge_clock_right),
    .gear_clock    (gear_clock_right)
  );

  assign io_reset_left  = divider_reset_left;
  assign io_reset_right = divider_reset_right;

  // ------------------------------------------------------------------
  // RELOCK_WAIT into the controller's reset domain
  // ------------------------------------------------------------------
  // The register is cleared by the local reset, which is asserted
  // asynchronously. The controller takes a value only when two samples
  // behind a two-flop synchronizer agree, so it never sees a mix of two
  // values. It counts the longest wait until the first agreement.
  logic [15:0] relock_wait_settled, relock_wait_previous, relock_wait_held;

  bit_sync #(.WIDTH(16)) relock_wait_sync (
    .clk      (local_clock),
    .data_in  (relock_wait),
    .data_out (relock_wait_settled)
  );

  always_ff @(posedge local_clock or posedge controller_reset)
    if (controller_reset) begin
      relock_wait_previous <= '1;
      relock_wait_held     <= '1;
    end else begin
      relock_wait_previous <= relock_wait_settled;
      if (relock_wait_settled == relock_wait_previous)
        relock_wait_held <= relock_wait_settled;
    end

  // ------------------------------------------------------------------
  // Reset controller
  // ------------------------------------------------------------------
  logic infra_reset_left_request, infra_reset_right_request;
  logic core_reset_raw, gear_left_reset_raw, gear_right_reset_raw;
  logic load_enable;
  logic right_done, right_good;
  logic left_done, left_same, left_marginal;

  reset_controller #(
    .LOCK_HOLD     (LOCK_HOLD),
    .LOCK_TIMEOUT  (LOCK_TIMEOUT),
    .CHECK_TIMEOUT (CHECK_TIMEOUT)
  ) controller (
    .clk                      (local_clock),
    .reset                    (controller_reset),
    .clock_present            (clock_present),
    .ticks                    (ticks),
    .relock_wait              (relock_wait_held),
    .pll_locked_async         (pll_locked_raw),
    .pll_reset                (pll_reset),
    .stop_left                (stop_left),
    .stop_right               (stop_right),
    .divider_reset_left       (divider_reset_left),
    .divider_reset_right      (divider_reset_right),
    .infra_reset_left         (infra_reset_left_request),
    .infra_reset_right        (infra_reset_right_request),
    .right_done_async         (right_done),
    .right_good_async         (right_good),
    .left_done_async          (left_done),
    .left_same_async          (left_same),
    .left_marginal_async      (left_marginal),
    .core_reset_request       (core_reset_request),
    .gear_left_reset_request  (gear_left_reset_request),
    .gear_right_reset_request (gear_right_reset_request),
    .core_reset               (core_reset_raw),
    .gear_left_reset          (gear_left_reset_raw),
    .gear_right_reset         (gear_right_reset_raw),
    .load_enable              (load_enable),
    .state                    (state),
    .running                  (running),
    .right_retries            (right_retries),
    .left_retries             (left_retries),
    .marginal_count           (marginal_count),
    .lock_failures            (lock_failures),
    .late_count               (late_count)
  );

  // ------------------------------------------------------------------
  // Domain reset synchronizers
  // ------------------------------------------------------------------
  logic infra_reset_left, infra_reset_right;

  reset_sync core_reset_sync (
    .clk       (core_clock),
    .reset_in  (core_reset_raw),
    .reset_out (core_reset)
  );

  reset_sync left_infra_reset_sync (
    .clk       (gear_clock_left),
    .reset_in  (infra_reset_left_request),
    .reset_out (infra_reset_left)
  );

  reset_sync right_infra_reset_sync (
    .clk       (gear_clock_right),
    .reset_in  (infra_reset_right_request),
    .reset_out (infra_reset_right)
  );

  reset_sync left_gear_reset_sync (
    .clk       (gear_clock_left),
    .reset_in  (gear_left_reset_raw),
    .reset_out (gear_reset_left)
  );

  reset_sync right_gear_reset_sync (
    .clk       (gear_clock_right),
    .reset_in  (gear_right_reset_raw),
    .reset_out (gear_reset_right)
  );

  // The command receiver gets its own copy of the right infrastructure
  // reset, so that the placer can put it beside the receiver's I/O
  // register at the right edge.
  reset_sync fcmd_reset_sync (
    .clk       (gear_clock_right),
    .reset_in  (infra_reset_right_request),
    .reset_out (fcmd_reset)
  );

  // ------------------------------------------------------------------
  // Right side: phase check and count master
  // ------------------------------------------------------------------
  logic        load_enable_right;
  logic [2:0]  master_pair;
  logic [11:0] master_crossing;
  logic        master_valid, master_step, master_mark;
  logic [1:0]  frame_bit_right;
  logic       right_toggle;
  logic       window_toggle;
  logic [8:0] window_number;
  logic       master_error;

  bit_sync right_load_sync (
    .clk      (gear_clock_right),
    .data_in  (load_enable),
    .data_out (load_enable_right)
  );

  frame_phase_check phase_check (
    .clk            (gear_clock_right),
    .reset          (infra_reset_right),
    .fcmd_locked    (fcmd_locked),
    .fcmd_frame     (fcmd_frame),
    .fcmd_frame_bit (fcmd_frame_bit),
    .done           (right_done),
    .good           (right_good),
    .frame_bit      (frame_bit_right),
    .cycle_toggle   (right_toggle)
  );

  count_master #(
    .ORBIT_CROSSINGS (ORBIT_CROSSINGS),
    .FRAME_LATENCY   (FRAME_LATENCY)
  ) master (
    .clk           (gear_clock_right),
    .reset         (infra_reset_right),
    .load_enable   (load_enable_right),
    .fcmd_frame    (fcmd_frame),
    .fcmd_bc0      (fcmd_bc0),
    .pair_phase    (master_pair),
    .crossing      (master_crossing),
    .valid         (master_valid),
    .count_step    (master_step),
    .window_mark   (master_mark),
    .window_toggle (window_toggle),
    .window_number (window_number),
    .count_error   (master_error)
  );

  // ------------------------------------------------------------------
  // Left side: phase probe and count follower
  // ------------------------------------------------------------------
  logic        load_enable_left;
  logic [2:0]  follower_pair;
  logic [11:0] follower_crossing;
  logic        follower_valid, follower_step, follower_mark;
  logic        follower_error;

  bit_sync left_load_sync (
    .clk      (gear_clock_left),
    .data_in  (load_enable),
    .data_out (load_enable_left)
  );

  side_phase_probe probe (
    .clk          (gear_clock_left),
    .reset        (infra_reset_left),
    .right_toggle (right_toggle),
    .done         (left_done),
    .same         (left_same),
    .marginal     (left_marginal)
  );

  count_follower #(
    .ORBIT_CROSSINGS (ORBIT_CROSSINGS)
  ) follower (
    .clk          (gear_clock_left),
    .reset        (infra_reset_left),
    .load_enable  (load_enable_left),
    .right_mark   (master_mark),
    .right_window (window_number),
    .pair_phase   (follower_pair),
    .crossing     (follower_crossing),
    .valid        (follower_valid),
    .count_step   (follower_step),
    .window_mark  (follower_mark),
    .count_error  (follower_error)
  );

  // ------------------------------------------------------------------
  // Count distribution
  // ------------------------------------------------------------------
  // One register stage per side carries the count to the lanes along the
  // device edge. Both sides pass through it, so the lanes of both sides
  // still see the same count in the same gear cycle.
  always_ff @(posedge gear_clock_right) begin
    pair_phase_right  <= master_pair;
    crossing_right    <= master_crossing;
    count_valid_right <= master_valid;
    count_step_right  <= master_step;
    window_mark_right <= master_mark;
  end

  always_ff @(posedge gear_clock_left) begin
    pair_phase_left  <= follower_pair;
    crossing_left    <= follower_crossing;
    count_valid_left <= follower_valid;
    count_step_left  <= follower_step;
    window_mark_left <= follower_mark;
  end

  // ------------------------------------------------------------------
  // Core count
  // ------------------------------------------------------------------
  // The core count belongs to the clock infrastructure and keeps running
  // through a core reset, so that the passes after the release are valid
  // by the span rule alone and not after a reload of the count.
  logic core_error;
  logic core_infra_reset;

  reset_sync core_infra_reset_sync (
    .clk       (core_clock),
    .reset_in  (!running),
    .reset_out (core_infra_reset)
  );

  core_count #(
    .ORBIT_CROSSINGS (ORBIT_CROSSINGS)
  ) core_counter (
    .clk                 (core_clock),
    .reset               (core_infra_reset),
    .window_toggle_async (window_toggle),
    .window_number_async (window_number),
    .crossing            (core_crossing),
    .phase               (core_phase),
    .valid               (core_count_valid),
    .window_start        (core_window_start),
    .count_error         (core_error)
  );

  // ------------------------------------------------------------------
  // Status into the local domain
  // ------------------------------------------------------------------
  bit_sync #(.WIDTH(6)) status_sync (
    .clk      (local_clock),
    .data_in  ({frame_bit_right, pll_locked_raw, core_error, follower_error, master_error}),
    .data_out ({frame_bit, pll_locked, count_errors})
  );

endmodule
