// ----------------------------------------------------------------------
// clocking_bench.sv  Clock loss and relock harness for clock_reset
// ----------------------------------------------------------------------
`timescale 1ps / 1ps

module clocking_bench #(
  parameter int  ORBIT_CROSSINGS = 256,
  parameter real LINE_DELAY_PS   = 1200.0,
  parameter int  RELOCK_WAIT     = 1000,
  parameter int  LOCK_HOLD       = 64,
  parameter bit  REAL_RECEIVER   = 1'b0,
  parameter bit  MARKED          = 1'b0
) ();

  localparam real CROSSING_PS = 25000.0;
  localparam real BIT_PS      = CROSSING_PS / 14.0;

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------
  logic xclk_free    = 1'b0;
  logic xclk_enable  = 1'b1;
  logic xclk_gate    = 1'b1;
  logic oscillator   = 1'b0;
  logic eth_rx_clock = 1'b0;
  real  origin       = 22500.0;

  initial begin
    #10000;
    forever #(CROSSING_PS / 2) xclk_free = ~xclk_free;
  end

  always @(negedge xclk_free)
    xclk_gate <= xclk_enable;

  wire xclk = xclk_free & xclk_gate;

  initial begin
    #3333;
    forever #20000 oscillator = ~oscillator;
  end

  initial begin
    #1111;
    forever #4000 eth_rx_clock = ~eth_rx_clock;
  end

  // ------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------
  logic       line;
  logic       core_request = 1'b0;
  logic       fcmd_locked, fcmd_frame, fcmd_bc0;
  logic [1:0] fcmd_frame_bit;

  logic        local_clock, local_reset, eth_rx_reset;
  logic        core_clock, core_reset, core_phase, core_count_valid, core_window_start;
  logic [11:0] core_crossing;
  logic        edge_clock_left, gear_clock_left, io_reset_left, gear_reset_left;
  logic [2:0]  pair_phase_left;
  logic [11:0] crossing_left;
  logic        count_valid_left, count_step_left, window_mark_left;
  logic        edge_clock_right, gear_clock_right, io_reset_right, gear_reset_right, fcmd_reset;
  logic [2:0]  pair_phase_right;
  logic [11:0] crossing_right;
  logic        count_valid_right, count_step_right, window_mark_right;
  logic        clock_present, pll_locked, running;
  logic [3:0]  state;
  logic [15:0] loss_count, lock_failures, late_count, right_retries, left_retries, marginal_count;
  logic [1:0]  frame_bit;
  logic [2:0]  count_errors;

  clock_reset #(
    .ORBIT_CROSSINGS (ORBIT_CROSSINGS),
    .LOCK_HOLD       (LOCK_HOLD)
  ) dut (
    .xclk                     (xclk),
    .oscillator               (oscillator),
    .eth_rx_clock             (eth_rx_clock),
    .relock_wait              (16'(RELOCK_WAIT)),
    .local_reset_request      (1'b0),
    .core_reset_request       (core_request),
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

  // The epoch changes at every clock stop, and extra_bc0 names an absolute
  // crossing that carries a BC0 of its own.
  int source_epoch = 1;
  int extra_bc0    = -1;

  fcmd_source #(
    .ORBIT_CROSSINGS (ORBIT_CROSSINGS),
    .CROSSING_PS     (CROSSING_PS),
    .LINE_DELAY_PS   (LINE_DELAY_PS),
    .MARKED          (MARKED)
  ) source (
    .xclk      (xclk),
    .origin    (origin),
    .epoch     (source_epoch),
    .extra_bc0 (extra_bc0),
    .line      (line)
  );

  // ------------------------------------------------------------------
  // Command buffer reads
  // ------------------------------------------------------------------
  // With a count the core reads crossing x in its crossing x + EB_OFFSET,
  // as at the top level. Before the core count runs, the reader steps
  // through every address and window number, so that an entry left from
  // before a count load is met whatever it holds.
  localparam int EB_OFFSET = 4;

  logic [5:0]  read_crossing;
  logic [5:0]  read_scan = '0;
  logic [11:0] read_word;

  always @(posedge core_clock)
    read_scan <= read_scan + 6'd1;

  assign read_crossing = (core_count_valid === 1'b1) ? core_crossing[5:0] - 6'(EB_OFFSET) : read_scan;

  if (REAL_RECEIVER) begin : real_receiver

    fcmd_rx receiver (
      .lane_in          (line),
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
      .retrain          (),
      .locked           (fcmd_locked),
      .delay_tap        (),
      .parity_errors    (),
      .framing_errors   (),
      .lock_losses      (),
      .core_clk         (core_clock),
      .core_reset       (core_reset),
      .read_crossing    (read_crossing),
      .read_word        (read_word)
    );
  end else begin : stand_in
    fcmd_receiver receiver (
      .line           (line),
      .edge_clock     (edge_clock_right),
      .gear_clock     (gear_clock_right),
      .reset          (fcmd_reset),
      .fcmd_locked    (fcmd_locked),
      .fcmd_frame     (fcmd_frame),
      .fcmd_frame_bit (fcmd_frame_bit),
      .fcmd_bc0       (fcmd_bc0)
    );
  end


  // ------------------------------------------------------------------
  // Real receiver checks
  // ------------------------------------------------------------------
  // Frame report: the frame's first bit is found in the IDDRX2F words of
  // the receiver, and every frame_start must name its position and come
  // 7 gear cycles after the word that holds it (8 for position 3).
  // DDR resets: every IDDRX2F and ODDRX2F reset must fall while the edge
  // clock is stopped. Output frames: a right-side transmitter sends a
  // single one at the start of every window, and the time of that bit at
  // the pin is measured against the crossing.
  int  latency_seen [4][12];
  int  frame_reports   = 0;
  int  frame_misses    = 0;
  int  ddr_releases    = 0;
  int  ddr_bad         = 0;
  real epoch_output    = -1.0;
  int  output_frames   = 0;

  if (REAL_RECEIVER) begin : receiver_checks
    localparam int DEPTH      = 8192;
    localparam int FRAME_BITS = 112;

    logic   stream [DEPTH];
    longint edges   = 0;
    longint origin_bit = -1;

    function automatic logic [13:0] word_at(input longint start);
      logic [13:0] word;
      for (int i = 0; i < 14; i++)
        word[13 - i] = stream[(start + i) % DEPTH];
      return word;
    endfunction

    function automatic int frame_window(input longint start);
      logic [13:0] word;
      logic [7:0]  framing;
      for (int slot = 0; slot < 8; slot++) begin
        word = word_at(start + 14 * slot);
        if (^word != 1'b0)
          return -1;
        framing[7 - slot] = word[13];
      end
      return (framing[7:3] == 5'b11110) ? int'(framing[2:0]) : -1;
    endfunction

    // bits of the IDDRX2F word read at gear edge k are 4k (Q0) to 4k + 3
    always @(posedge gear_clock_right) begin : frame_report
      logic [3:0] nibble;
      longint     first;
      longint     start;
      int         latency;
      nibble = real_receiver.receiver.receiver.nibble;
      if (fcmd_reset === 1'b1) begin
        edges      = 0;
        origin_bit = -1;
      end else begin
        for (int i = 0; i < 4; i++)
          stream[(4 * edges + i) % DEPTH] = nibble[3 - i];

        if (fcmd_locked !== 1'b1)
          origin_bit = -1;
        else if (origin_bit < 0 && edges > 3 * FRAME_BITS / 4 + 4) begin
          for (int offset = 0; offset < FRAME_BITS && origin_bit < 0; offset++) begin
            first = 4 * edges - 3 * FRAME_BITS + offset;
            if (frame_window(first) >= 0
                && frame_window(first + FRAME_BITS) == (frame_window(first) + 1) % 8)
              origin_bit = first;
          end
        end

        // The word read at edge k and the frame_start read at edge j were
        // held in cycles k - 1 and j - 1, so the latency is j - k.
        if (fcmd_frame === 1'b1 && origin_bit >= 0) begin
          start = origin_bit + (4 * (edges - 5) + 3 - origin_bit) / FRAME_BITS * FRAME_BITS;
          latency = int'(edges - start / 4);
          frame_reports++;
          if (latency >= 0 && latency < 12 && fcmd_frame_bit == 2'(start % 4))
            latency_seen[fcmd_frame_bit][latency]++;
          else begin
            frame_misses++;
            if (frame_misses <= 5)
              $display("frame report: bit %0d after %0d cycles, first bit at position %0d",
                       fcmd_frame_bit, latency, start % 4);
          end
        end
        edges++;
      end
    end

    realtime last_edge_right = 0.0;

    always @(edge_clock_right)
      last_edge_right = $realtime;

    task automatic ddr_release(input string name);
      ddr_releases++;
      if ($realtime - last_edge_right < 2.0 * 2.0 * BIT_PS) begin
        ddr_bad++;
        if (ddr_bad <= 5)
          $display("%s reset released %0.0f ps after an edge clock edge", name,
                   $realtime - last_edge_right);
      end
    endtask

    always @(negedge real_receiver.receiver.receiver.deserializer.RST)
      ddr_release("IDDRX2F");

    always @(negedge transmitter.serializer.RST)
      ddr_release("ODDRX2F");

    // transmitter with one set bit per window, written four crossings ahead
    logic        tx_line;
    logic        tx_write;
    logic [5:0]  tx_crossing;
    logic [13:0] tx_word;

    always @(posedge core_clock) begin : tx_feed
      logic [11:0] ahead;
      ahead       = core_crossing + 12'd4;
      tx_write    <= core_count_valid === 1'b1;
      tx_crossing <= ahead[5:0];
      tx_word     <= (ahead[2:0] == 3'd0) ? 14'h2001 : 14'h0000;
    end

    lane_tx transmitter (
      .core_clk       (core_clock),
      .core_reset     (core_reset),
      .core_write     (tx_write),
      .core_crossing  (tx_crossing),
      .core_word      (tx_word),
      .edge_clk       (edge_clock_right),
      .io_reset       (io_reset_right),
      .gear_clk       (gear_clock_right),
      .gear_reset     (gear_reset_right),
      .count_valid    (count_valid_right),
      .count_step     (count_step_right),
      .board_crossing (crossing_right[5:0]),
      .lane_out       (tx_line)
    );

    // a rising edge after at least 50 bit times low starts a window
    realtime last_fall = 0.0;
    localparam real WINDOW_PS = 8.0 * CROSSING_PS;

    always @(negedge tx_line)
      last_fall = $realtime;

    always @(posedge tx_line) begin : output_frame
      real value;
      if ($realtime - last_fall > 50.0 * BIT_PS && last_fall > 0.0) begin
        value = $realtime - origin;
        epoch_output  = value - WINDOW_PS * $floor(value / WINDOW_PS);
        output_frames = output_frames + 1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Frame start epochs
  // ------------------------------------------------------------------
  // The epoch of a side is the time of its window mark less the time of
  // the crossing it counts, modulo the orbit. It stays the same across
  // relocks exactly when the output frame starts at the same time.
  localparam real ORBIT_PS = CROSSING_PS * ORBIT_CROSSINGS;

  real epoch_right = -1.0;
  real epoch_left  = -1.0;
  int  marks_right = 0;
  int  marks_left  = 0;

  function automatic real epoch(input realtime at, input logic [11:0] crossing);
    real value;
    value = at - origin - crossing * CROSSING_PS;
    value = value - ORBIT_PS * $floor(value / ORBIT_PS);
    return value;
  endfunction

  always @(posedge window_mark_right) begin : right_mark
    realtime at;
    at = $realtime;
    #1;
    epoch_right = epoch(at, crossing_right);
    marks_right = marks_right + 1;
  end

  always @(posedge window_mark_left) begin : left_mark
    realtime at;
    at = $realtime;
    #1;
    epoch_left = epoch(at, crossing_left);
    marks_left = marks_left + 1;
  end

  // ------------------------------------------------------------------
  // Divider phase forcing
  // ------------------------------------------------------------------
  task automatic set_phase_plans(input logic [63:0] right_plan,
                                 input logic [63:0] left_plan);
    dut.right_clock.divider.phase_plan  = right_plan;
    dut.right_clock.divider.plan_length = 64;
    dut.left_clock.divider.phase_plan   = left_plan;
    dut.left_clock.divider.plan_length  = 64;
  endtask

  function automatic int releases_right();
    return dut.right_clock.divider.releases;
  endfunction

  function automatic int releases_left();
    return dut.left_clock.divider.releases;
  endfunction

  // ------------------------------------------------------------------
  // Count load against RELOCK_WAIT
  // ------------------------------------------------------------------
  // The count must load on the first BC0 at least RELOCK_WAIT crossings
  // after the clock returned, which is within one orbit of that crossing
  // plus the receiver latency.
  realtime returned_at = 22500.0;
  real     load_after  = -1.0;
  bit      powered_up  = 0;

  // At power-up the count starts only once the local PLL has locked and
  // the monitor has seen eight crossing-clock edges.
  always @(posedge clock_present)
    if (!powered_up) begin
      powered_up  = 1;
      returned_at = $realtime - 9 * CROSSING_PS;
    end

  real recovered_after = -1.0;
  real longest_recovery = 0.0;

  always @(posedge count_valid_right)
    load_after = ($realtime - returned_at) / CROSSING_PS;

  always @(posedge running) begin
    recovered_after = ($realtime - returned_at) / CROSSING_PS;
    if (recovered_after > longest_recovery)
      longest_recovery = recovered_after;
  end

  // ------------------------------------------------------------------
  // Phases met by the checks
  // ------------------------------------------------------------------
  bit right_phase_seen [2] = '{0, 0};
  bit left_phase_seen  [2] = '{0, 0};

  always @(posedge dut.right_done) begin
    #1;
    right_phase_seen[dut.frame_bit_right[1]] = 1;
  end

  // read below any forcing of the probe result
  always @(posedge dut.left_done) begin
    #1;
    if (dut.probe.differing == 0)
      left_phase_seen[0] = 1;
    else if (dut.probe.differing == 64)
      left_phase_seen[1] = 1;
  end

  // ------------------------------------------------------------------
  // Lock, measure, lose the clock
  // ------------------------------------------------------------------
  int  failures = 0;
  int  checks   = 0;
  real reference_right;
  real reference_offset;
  real reference_output;

  task automatic expect_true(input bit condition, input string what);
    checks = checks + 1;
    if (!condition) begin
      failures = failures + 1;
      $display("FAIL  %s", what);
    end
  endtask

  // Waits for the board to run and for both counts, then returns the
  // epochs of the next window marks on both sides.
  task automatic settle_and_measure(input int lock_index, output real right, output real left);
    realtime deadline;
    int      seen_right;
    int      seen_left;
    deadline = $realtime + 200_000_000.0;
    wait (running === 1'b1 && count_valid_left === 1'b1 && count_valid_right === 1'b1
          && core_count_valid === 1'b1 || $realtime > deadline);
    expect_true($realtime <= deadline, $sformatf("lock %0d: board running with counts", lock_index));
    seen_right = marks_right;
    seen_left  = marks_left;
    wait (marks_right >= seen_right + 2 && marks_left >= seen_left + 2 || $realtime > deadline);
    #(10 * CROSSING_PS);
    right = epoch_right;
    left  = epoch_left;
  endtask

  task automatic finish(input string label);
    $display("%s: longest recovery %0.1f crossings", label, longest_recovery);
    if (REAL_RECEIVER) begin
      for (int position = 0; position < 4; position++)
        for (int latency = 0; latency < 12; latency++)
          if (latency_seen[position][latency] != 0)
            $display("%s: frame bit %0d reported %0d cycles after its word, %0d frames",
                     label, position, latency, latency_seen[position][latency]);
      $display("%s: %0d frame reports, %0d wrong; %0d DDR resets released, %0d under a running edge clock",
               label, frame_reports, frame_misses, ddr_releases, ddr_bad);
      expect_true(frame_reports > 0 && frame_misses == 0, "frame reports name the first bit");
      for (int position = 0; position < 4; position++)
        for (int latency = 0; latency < 12; latency++)
          if (latency_seen[position][latency] != 0)
            expect_true(latency == 7 + (position == 3),
                        $sformatf("frame bit %0d reported after %0d cycles", position, latency));
      expect_true(latency_seen[0][7] + latency_seen[1][7] > 0, "accepted positions met");
      expect_true(ddr_releases > 0 && ddr_bad == 0, "DDR resets released with the edge clock stopped");
    end
    $display("%s: %0d passed, %0d failed", label, checks - failures, failures);
    if (failures != 0)
      $fatal(1, "%s failed", label);
    $finish;
  endtask

  task automatic core_reset_alone();
    bit          count_dropped;
    bit          reset_seen;
    logic [11:0] start_crossing;
    count_dropped = 0;
    reset_seen    = 0;
    start_crossing = core_crossing;
    core_request  = 1'b1;
    repeat (40) begin
      @(posedge core_clock);
      if (core_count_valid !== 1'b1)
        count_dropped = 1;
      if (core_reset === 1'b1)
        reset_seen = 1;
    end
    core_request = 1'b0;
    repeat (40) @(posedge core_clock);
    expect_true(reset_seen, "core reset asserted on request");
    expect_true(!count_dropped && core_crossing != start_crossing,
                "core count kept running through a core reset");
  endtask

  task automatic run_locks(input int locks, input string label);
    real right;
    real left;
    int  right_before;
    int  left_before;
    int  right_used;
    int  left_used;
    for (int lock_index = 0; lock_index < locks; lock_index++) begin
      right_before = releases_right();
      left_before  = releases_left();
      settle_and_measure(lock_index, right, left);
      right_used = releases_right() - right_before;
      left_used  = releases_left() - left_before;
      $display("%s lock %0d: frame bit %0d, divider starts right %0d left %0d, first plan bits right %0b left %0b, epoch right %0.0f ps, left - right %0.0f ps, output %0.0f ps, running %0.1f and load %0.1f crossings after return, count errors %03b",
               label, lock_index, frame_bit, right_used, left_used,
               dut.right_clock.divider.phase_plan[right_before],
               dut.left_clock.divider.phase_plan[left_before],
               right, left - right, epoch_output, recovered_after, load_after, count_errors);
      expect_true(load_after >= RELOCK_WAIT && load_after < RELOCK_WAIT + ORBIT_CROSSINGS + 8,
                  $sformatf("lock %0d: count loaded on the first BC0 after RELOCK_WAIT", lock_index));
      expect_true(late_count == 16'd0, $sformatf("lock %0d: recovery within RELOCK_WAIT", lock_index));
      if (REAL_RECEIVER) begin
        #(ORBIT_PS / 4);
        expect_true(epoch_output >= 0.0, $sformatf("lock %0d: output frames seen", lock_index));
      end
      if (lock_index == 0) begin
        reference_right  = right;
        reference_offset = left - right;
        reference_output = epoch_output;
      end else begin
        if (REAL_RECEIVER)
          expect_true(epoch_output == reference_output,
                      $sformatf("lock %0d: output frame start moved by %0.0f ps", lock_index,
                                epoch_output - reference_output));
        expect_true(right == reference_right,
                    $sformatf("lock %0d: right frame start moved by %0.0f ps", lock_index, right - reference_right));
        expect_true(left - right == reference_offset,
                    $sformatf("lock %0d: left against right moved by %0.0f ps", lock_index, left - right - reference_offset));
      end

      // A core reset from the register bus must leave the core count
      // running and in step with the right count.
      if (lock_index == 1)
        core_reset_alone();

      // run one orbit with the count checks active
      #(ORBIT_PS * 1.5);
      expect_true(count_errors == 3'b000, $sformatf("lock %0d: no count error over an orbit", lock_index));

      // lose the crossing clock and bring it back
      xclk_enable  = 1'b0;
      source_epoch = (source_epoch + 2) % 8;
      #(3_000_000);
      expect_true(clock_present === 1'b0 && running === 1'b0,
                  $sformatf("lock %0d: loss seen and domains held", lock_index));
      xclk_enable = 1'b1;
      returned_at = $realtime;
    end
  endtask

endmodule
