// ----------------------------------------------------------------------
// tb_maxima.sv  Derandomizer maxima handshake bench
// ----------------------------------------------------------------------
`timescale 1ps / 1ps

module tb_maxima;

  localparam int CORE_PERIOD  = 12500;
  localparam int LOCAL_PERIOD = 8000;
  localparam int NS           = 1000;
  localparam int US           = 1000 * NS;

  // An accept must reach the registers within SETTLE, and one within SETTLE
  // of a reset or a write may be lost by the restart of the maxima.
  localparam realtime SETTLE = 1.0 * US;
  localparam realtime NEVER  = 1.0e18;

  // ----------------------------------------------------------------------
  // Options
  // ----------------------------------------------------------------------
  int unsigned seed;
  string       fault;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    if (fault != "" && fault != "zero_window" && fault != "reference_low" && fault != "reference_high"
        && fault != "write_mask" && fault != "standin_clear" && fault != "early_end")
      $fatal(1, "unknown fault %s", fault);
  end

  // Scenario draws come from the bench's own generator, so that the same
  // seed gives the same stimulus whatever Verilator's start values are.
  longint unsigned state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int draw(int low, int high);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return int'(longint'(low) + longint'(state % 64'(longint'(high) - longint'(low) + 1)));
  endfunction

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------
  logic core_clock    = 1'b0;
  logic local_clock   = 1'b0;
  bit   core_running  = 1'b0;
  bit   local_running = 1'b0;
  int   local_offset;

  // Both periods drift by a triangle of a few tens of ps, so the phase of
  // one clock against the other sweeps every value.
  function automatic int triangle(longint cycle, int span, int amplitude);
    int position;
    position = int'(cycle % (2 * span));
    return (position < span ? position : 2 * span - position) * 2 * amplitude / span - amplitude;
  endfunction

  initial begin : core_generator
    longint cycle;
    int     half;
    cycle = 0;
    forever begin
      wait (core_running);
      half = (CORE_PERIOD + triangle(cycle, 1900, 40)) / 2;
      #(half) core_clock = 1'b1;
      #(half) core_clock = 1'b0;
      cycle++;
    end
  end

  initial begin : local_generator
    longint cycle;
    int     half;
    cycle = 0;
    wait (local_offset != 0);
    forever begin
      wait (local_running);
      half = (LOCAL_PERIOD + local_offset + triangle(cycle, 2900, 25)) / 2;
      #(half) local_clock = 1'b1;
      #(half) local_clock = 1'b0;
      cycle++;
    end
  end

  // ----------------------------------------------------------------------
  // Unit
  // ----------------------------------------------------------------------
  logic        core_reset  = 1'b0;
  logic        local_reset = 1'b0;
  logic        readout_clear;
  logic [3:0]  standin_events;
  logic [10:0] standin_rows;
  logic        write_events = 1'b0;
  logic        write_rows   = 1'b0;
  logic [31:0] write_data   = '0;
  logic [31:0] write_mask   = '0;
  logic [31:0] max_events, max_rows;

  maxima_handshake dut (
    .core_clock      (core_clock),
    .core_reset      (core_reset),
    .core_max_events (standin_events),
    .core_max_rows   (standin_rows),
    .readout_clear   (readout_clear),
    .local_clock     (local_clock),
    .local_reset     (local_reset),
    .write_events    (write_events),
    .write_rows      (write_rows),
    .write_data      (write_data),
    .write_mask      (write_mask),
    .max_events      (max_events),
    .max_rows        (max_rows)
  );

  // ----------------------------------------------------------------------
  // Reference
  // ----------------------------------------------------------------------
  typedef struct {
    realtime at;
    int      events;
    int      rows;
    bit      blind;
  } accept_t;

  accept_t     accepts [$];
  realtime     epoch_events, epoch_rows;
  longint      base_events, base_rows;
  realtime     blind_until;
  int          since_release;
  bit          zero_open;
  string       phase;
  int          resets;

  function automatic void start_epoch(realtime at);
    epoch_events = at;
    epoch_rows   = at;
    base_events  = 0;
    base_rows    = 0;
  endfunction

  function automatic void blind_from(realtime at);
    foreach (accepts[index])
      if (accepts[index].at > at)
        accepts[index].blind = 1'b1;
  endfunction

  function automatic longint larger(longint left, longint right);
    return left > right ? left : right;
  endfunction

  // ----------------------------------------------------------------------
  // Readout unit stand-in
  // ----------------------------------------------------------------------
  // Running maxima since the last clear, with the clear ahead of an accept
  // as in the readout unit. They start at arbitrary values like the unit's.
  logic        accept = 1'b0;
  logic [3:0]  accept_events;
  logic [10:0] accept_rows;
  logic        standin_cleared;

  assign standin_cleared = fault == "standin_clear" ? core_reset : readout_clear;

  always @(posedge core_clock)
    if (standin_cleared) begin
      standin_events <= '0;
      standin_rows   <= '0;
    end else if (accept) begin
      accept_t entry;
      if (accept_events > standin_events)
        standin_events <= accept_events;
      if (accept_rows > standin_rows)
        standin_rows <= accept_rows;
      entry.at     = $realtime;
      entry.events = int'(accept_events);
      entry.rows   = int'(accept_rows) + (fault == "reference_low" ? -1 : fault == "reference_high" ? 1 : 0);
      entry.blind  = $realtime < blind_until;
      accepts.push_back(entry);
      since_release++;
      if (!(fault == "zero_window" && since_release == 1))
        zero_open = 1'b0;
    end

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------
  int zero_passed, zero_failed;
  int upper_passed, upper_failed;
  int lower_passed, lower_failed;
  int write_passed, write_failed;
  int clear_passed, clear_failed;

  // The first two failures of each check in every phase are shown.
  typedef enum int {ZERO, UPPER, LOWER, WRITE, CLEAR} check_t;

  string shown_phase [5];
  int    shown_count [5];

  function automatic bit show(check_t check);
    if (shown_phase[check] != phase) begin
      shown_phase[check] = phase;
      shown_count[check] = 0;
    end
    shown_count[check]++;
    return shown_count[check] <= 2;
  endfunction

  function automatic string now_text();
    return $sformatf("%0.3f us", $realtime / US);
  endfunction

  // every local cycle out of reset
  always @(negedge local_clock)
    if (!local_reset) begin
      longint upper_events, upper_rows, lower_events, lower_rows;
      upper_events = base_events;
      upper_rows   = base_rows;
      lower_events = base_events;
      lower_rows   = base_rows;
      foreach (accepts[index]) begin
        accept_t entry;
        bit      settled;
        entry   = accepts[index];
        settled = !entry.blind && entry.at <= $realtime - SETTLE;
        if (entry.at >= epoch_events) begin
          upper_events = larger(upper_events, entry.events);
          if (settled)
            lower_events = larger(lower_events, entry.events);
        end
        if (entry.at >= epoch_rows) begin
          upper_rows = larger(upper_rows, entry.rows);
          if (settled)
            lower_rows = larger(lower_rows, entry.rows);
        end
      end

      if (zero_open) begin
        if (max_events == 0 && max_rows == 0)
          zero_passed++;
        else begin
          zero_failed++;
          if (show(ZERO))
            $display("ZERO   %s, %s, no accept since: DERAND_MAX_EVENTS %0d, DERAND_MAX_ROWS %0d, expected 0 and 0",
                     now_text(), phase, max_events, max_rows);
        end
      end

      if (longint'(max_events) <= upper_events && longint'(max_rows) <= upper_rows)
        upper_passed++;
      else begin
        upper_failed++;
        if (show(UPPER))
          $display("UPPER  %s, %s: DERAND_MAX_EVENTS %0d, DERAND_MAX_ROWS %0d, at most %0d and %0d",
                   now_text(), phase, max_events, max_rows, upper_events, upper_rows);
      end

      if (longint'(max_events) >= lower_events && longint'(max_rows) >= lower_rows)
        lower_passed++;
      else begin
        lower_failed++;
        if (show(LOWER))
          $display("LOWER  %s, %s: DERAND_MAX_EVENTS %0d, DERAND_MAX_ROWS %0d, at least %0d and %0d",
                   now_text(), phase, max_events, max_rows, lower_events, lower_rows);
      end
    end

  // stand-in maxima restarted by a local reset
  task automatic check_clear(int count_at_release);
    wait (core_running && !core_reset);
    #(SETTLE);
    if (since_release != count_at_release || local_reset)
      return;
    if (standin_events == 0 && standin_rows == 0)
      clear_passed++;
    else begin
      clear_failed++;
      if (show(CLEAR))
        $display("CLEAR  %s, %s: readout maxima %0d and %0d, expected 0 and 0",
                 now_text(), phase, standin_events, standin_rows);
    end
  endtask

  function automatic void report(string name, int passed, int failed);
    $display("CHECK %-6s %7d passed %7d failed", name, passed, failed);
  endfunction

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------
  task automatic wait_ns(int low, int high);
    #(realtime'(draw(low, high)) * NS);
  endtask

  task automatic accept_burst(int count);
    for (int index = 0; index < count; index++) begin
      wait_ns(40, 900);
      wait (core_running && !core_reset);
      @(negedge core_clock);
      accept        = 1'b1;
      accept_events = 4'(1 + draw(0, index / 2 < 7 ? index / 2 : 7));
      accept_rows   = 11'(3 + draw(0, 30 + 60 * index < 1021 ? 30 + 60 * index : 1021));
      @(negedge core_clock);
      accept = 1'b0;
    end
  endtask

  // One register write, as the register bank offers it for one cycle. The
  // write is driven at once and taken by the next local clock edge.
  task automatic write_now(bit rows, logic [31:0] data, logic [31:0] mask);
    logic [31:0] old, written;
    realtime     at;
    old          = rows ? max_rows : max_events;
    write_events = !rows;
    write_rows   = rows;
    write_data   = data;
    write_mask   = mask;
    @(posedge local_clock);
    at      = $realtime;
    written = fault == "write_mask" ? data : (old & ~mask) | (data & mask);
    blind_from(at - SETTLE);
    if (blind_until < at + SETTLE)
      blind_until = at + SETTLE;
    if (rows) begin
      epoch_rows = at;
      base_rows  = written;
    end else begin
      epoch_events = at;
      base_events  = written;
    end
    if (written != 0)
      zero_open = 1'b0;

    @(negedge local_clock);
    write_events = 1'b0;
    write_rows   = 1'b0;
    if ((rows ? max_rows : max_events) == written)
      write_passed++;
    else begin
      write_failed++;
      if (show(WRITE))
        $display("WRITE  %s, %s: %s written with %08h mask %08h over %08h reads %08h, expected %08h",
                 now_text(), phase, rows ? "DERAND_MAX_ROWS" : "DERAND_MAX_EVENTS", data, mask, old,
                 rows ? max_rows : max_events, written);
    end
  endtask

  // Clears, loads and partial writes, the first of every burst partial.
  task automatic write_register(bit rows, bit partial);
    logic [31:0] data, mask;
    case (partial ? 3 : draw(0, 3))
      0, 1: begin data = '0; mask = '1; end
      2: begin data = 32'(draw(0, rows ? 700 : 6)); mask = '1; end
      default: begin data = 32'(draw(0, 32'h7fff_ffff)); mask = 32'(draw(1, 32'h7fff_fffe)); end
    endcase
    @(negedge local_clock);
    write_now(rows, data, mask);
  endtask

  task automatic write_burst(int count);
    for (int index = 0; index < count; index++) begin
      wait_ns(2000, 5000);
      write_register(bit'(draw(0, 1)), index == 0);
    end
  endtask

  // Local reset release, synchronous as the reset synchronizer gives it.
  task automatic release_local(int cycles);
    repeat (cycles) @(posedge local_clock);
    local_reset <= 1'b0;
    since_release = 0;
    zero_open     = 1'b1;
    if (!core_reset)
      blind_until = $realtime + SETTLE;
    fork
      check_clear(0);
    join_none
  endtask

  task automatic assert_local(realtime at);
    local_reset = 1'b1;
    zero_open   = 1'b0;
    start_epoch(at);
    blind_from(at - SETTLE);
    blind_until = NEVER;
  endtask

  task automatic release_core(int cycles);
    repeat (cycles) @(posedge core_clock);
    core_reset <= 1'b0;
    if (!local_reset)
      blind_until = $realtime + SETTLE;
  endtask

  // A local reset requested alone: the core runs on.
  task automatic local_reset_alone(bit first_write);
    accept_burst(4);
    wait_ns(0, 1500);
    resets++;
    phase = $sformatf("local reset %0d", resets);
    if (first_write)
      phase = {phase, ", written in its first cycle"};
    assert_local($realtime);
    $display("RESET  %s %s", now_text(), phase);
    release_local(draw(0, 1) ? draw(3, 6) : draw(3, 60));
    if (first_write) begin
      #1;
      write_now(bit'(draw(0, 1)), '0, '1);
    end
    wait_ns(2000, 4000);
  endtask

  // A core reset alone, as a register request makes it.
  task automatic core_reset_alone();
    wait_ns(200, 4000);
    phase = "core reset";
    $display("RESET  %s %s", now_text(), phase);
    core_reset = 1'b1;
    blind_from($realtime - SETTLE);
    blind_until = NEVER;
    release_core(draw(3, 40));
  endtask

  // A stop of the local oscillator. The local PLL loses lock, which resets
  // the local domain and the reset controller at once. The controller
  // raises the core reset and resets the crossing PLL, so the core clock
  // stops too. The local reset ends 3 cycles after the local PLL locks
  // again (64 reference periods). The crossing PLL is released 256 local
  // cycles later and locks in 64 crossings, and the core reset ends after
  // the lock hold and the edge clock sequences.
  task automatic oscillator_loss();
    accept_burst(4);
    wait_ns(0, 1500);
    resets++;
    phase = $sformatf("local reset %0d by an oscillator stop", resets);
    $display("RESET  %s %s", now_text(), phase);
    local_running = 1'b0;
    assert_local($realtime);
    core_reset = 1'b1;
    #(realtime'(draw(0, 2000)));
    core_running = 1'b0;
    #(3.0 * US);
    local_running = 1'b1;
    #(2.56 * US);
    release_local(3);
    #(realtime'(draw(2000, 4000)) * NS);
    core_running = 1'b1;
    #(realtime'(draw(1000, 5000)) * NS);
    release_core(3);
    wait_ns(1000, 3000);
  endtask

  // ----------------------------------------------------------------------
  // Scenario
  // ----------------------------------------------------------------------
  initial begin
    int order [10];

    // Both resets rise just after time 0. The device's asynchronous reset
    // acts on its level, and only an edge clears a simulated flip-flop
    // that starts at a random value before its clock runs.
    #1;
    core_reset  = 1'b1;
    local_reset = 1'b1;
    state        = state ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    local_offset = draw(-20, 20);
    if (local_offset == 0)
      local_offset = 1;
    blind_until  = NEVER;
    start_epoch(0);
    phase = "power-up";

    // power-up: the local PLL locks, then the reset controller brings up
    // the crossing PLL and releases the core reset
    wait_ns(20, 300);
    local_running = 1'b1;
    #(2.56 * US);
    release_local(3);
    $display("RESET  %s local reset ends after power-up", now_text());
    #(realtime'(draw(2000, 4000)) * NS);
    core_running = 1'b1;
    #(realtime'(draw(1000, 5000)) * NS);
    release_core(3);
    wait_ns(1000, 3000);
    if (fault == "early_end")
      $finish;

    phase = "run after power-up";
    accept_burst(16);

    order = '{0, 0, 1, 1, 2, 2, 2, 2, 3, 4};
    for (int index = 9; index > 0; index--) begin
      int other, swap;
      other        = draw(0, index);
      swap         = order[index];
      order[index] = order[other];
      order[other] = swap;
    end

    foreach (order[step])
      case (order[step])
        0: begin
          phase = "writes";
          fork
            accept_burst(24);
            write_burst(5);
          join
        end
        1: begin
          fork
            accept_burst(16);
            core_reset_alone();
          join
        end
        2: begin
          local_reset_alone(1'b0);
          accept_burst(12);
        end
        3: begin
          local_reset_alone(1'b1);
          accept_burst(12);
        end
        default: begin
          oscillator_loss();
          accept_burst(12);
        end
      endcase

    #(2.0 * SETTLE);
    report("zero", zero_passed, zero_failed);
    report("upper", upper_passed, upper_failed);
    report("lower", lower_passed, lower_failed);
    report("write", write_passed, write_failed);
    report("clear", clear_passed, clear_failed);
    if (zero_passed + zero_failed == 0 || upper_passed + upper_failed == 0
        || lower_passed + lower_failed == 0 || write_passed + write_failed == 0
        || clear_passed + clear_failed == 0)
      $fatal(1, "a check never ran");
    $display("tb_maxima seed %0d: %0d accepts, %0d failed", seed, accepts.size(),
             zero_failed + upper_failed + lower_failed + write_failed + clear_failed);
    $finish;
  end

endmodule
