// ----------------------------------------------------------------------
// tb_readout.sv  Readout unit bench against the readout model
// ----------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_readout;
  import hit_geometry::LANES;

  parameter int HEADER_DELAY   = 128;
  parameter int OUTPUT_LATENCY = 36;
  parameter int EB_OFFSET      = 4;

  localparam int L1_LATENCY    = 160;
  localparam int MAX_CYCLES    = 1 << 15;
  localparam int MAX_CROSSINGS = MAX_CYCLES / 2;
  localparam int WORD_BITS     = 360;
  localparam int ROW_BITS      = 52;
  localparam int ORBIT         = 3584;

  logic clk = 1'b0;
  always #6.25 clk = ~clk;

  // ----------------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------------
  logic [WORD_BITS-1:0] stimulus [MAX_CYCLES];
  logic [ROW_BITS-1:0]  expected [MAX_CROSSINGS];
  int                   cycles;
  int                   first_crossing;
  longint               counters_expected [10];
  string                case_name;

  // ----------------------------------------------------------------------
  // Unit
  // ----------------------------------------------------------------------
  logic                   reset, count_valid, phase;
  logic [11:0]            crossing;
  logic [LANES-1:0]       hit_valid;
  logic [LANES-1:0][3:0]  hit_age;
  logic [LANES-1:0]       hit_fine;
  logic [LANES-1:0][5:0]  hit_address;
  logic                   l1a;
  logic [6:0]             l1a_tag;
  logic                   candidate_write, pass_write, pass_valid;
  logic [5:0]             candidate_pass;
  logic [3:0]             candidate_index;
  logic [23:0]            candidate_word;
  logic [4:0]             pass_window, pass_candidates;
  logic                   counter_clear;

  logic                   row_strobe;
  logic [11:0]            row_crossing;
  logic [3:0][11:0]       row_payload;
  logic                   lane_write;
  logic [5:0]             lane_crossing;
  logic [3:0][13:0]       lane_words;
  logic [31:0]            accepts, events;
  logic [15:0]            overflows, rule_violations, tag_mismatches, phase_errors;
  logic [15:0]            invalid_events, truncations;
  logic [3:0]             max_events;
  logic [10:0]            max_rows;
  logic                   late_header;

  readout_unit #(
    .OUTPUT_LATENCY (OUTPUT_LATENCY),
    .EB_OFFSET      (EB_OFFSET),
    .HEADER_DELAY   (HEADER_DELAY)
  ) dut (.*);

  task automatic apply(input int index);
    logic [WORD_BITS-1:0] word;
    word = stimulus[index];
    for (int lane = 0; lane < LANES; lane++)
      {hit_valid[lane], hit_age[lane], hit_fine[lane], hit_address[lane]} = word[12 * lane +: 12];
    l1a_tag         = word[294:288];
    l1a             = word[295];
    crossing        = word[307:296];
    phase           = word[308];
    count_valid     = word[309];
    reset           = word[310];
    candidate_write = word[311];
    candidate_pass  = word[317:312];
    candidate_index = word[321:318];
    candidate_word  = word[345:322];
    pass_write      = word[346];
    pass_window     = word[351:347];
    pass_valid      = word[352];
    pass_candidates = word[357:353];
    counter_clear   = word[358];
  endtask

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------
  int rows_passed, rows_failed;
  int lanes_passed, lanes_failed;
  int late_failed, late_passed;
  int build_passed, build_failed;
  int counters_passed, counters_failed;
  int known_passed, known_failed;
  int constants_failed;
  int build_limit;
  int expect_latency;
  int cycle;
  int longest_build;
  bit show_builds;

  function automatic string crossing_text(int index);
    return $sformatf("crossing %0d", first_crossing + index);
  endfunction

  // payload rows, one per counted crossing
  int rows_seen;

  always @(posedge clk)
    if (row_strobe) begin
      int index;
      logic [ROW_BITS-1:0] want;
      index = cycle / 2 - 1;
      want  = expected[index];
      rows_seen++;
      if (!want[48]) begin
        rows_failed++;
        $display("ROWS %s: row sent while the count is not valid", crossing_text(index));
      end else if (row_crossing !== 12'((first_crossing + index) % ORBIT)) begin
        rows_failed++;
        $display("ROWS %s: row labelled crossing %0d", crossing_text(index), row_crossing);
      end else if (row_payload !== {want[11:0], want[23:12], want[35:24], want[47:36]}) begin
        rows_failed++;
        if (rows_failed <= 10)
          $display("ROWS %s: got %03h %03h %03h %03h, expected %03h %03h %03h %03h",
                   crossing_text(index), row_payload[0], row_payload[1], row_payload[2],
                   row_payload[3], want[47:36], want[35:24], want[23:12], want[11:0]);
      end else begin
        rows_passed++;
      end
    end

  // line words: framing, parity, payload and the transmitter write window
  int last_sent = -1;

  function automatic logic frame_bit(int index);
    int absolute, position, window;
    absolute = first_crossing + index;
    position = absolute % 8;
    window   = absolute / 8 - 1;
    if (position < 4)
      return 1'b1;
    if (position == 4)
      return 1'b0;
    return 1'((window >> (7 - position)) & 1);
  endfunction

  always @(posedge clk)
    if (lane_write) begin
      int now_index, sent, lead;
      logic [ROW_BITS-1:0] want;
      logic fail;
      fail      = 1'b0;
      now_index = cycle / 2;
      sent      = -1;
      for (int back = 0; back < 64 && sent < 0; back++)
        if ((first_crossing + now_index - back + expect_latency) % 64 == int'(lane_crossing))
          sent = now_index - back;
      lead = sent + expect_latency - (now_index + EB_OFFSET);
      if (sent < 0 || lead < 3 || lead > 13) begin
        fail = 1'b1;
        $display("LANES crossing %0d: transmitter entry %0d written with a lead of %0d crossings",
                 first_crossing + now_index, lane_crossing, lead);
      end else begin
        want = expected[sent];
        if (last_sent >= 0 && sent != last_sent + 1) begin
          fail = 1'b1;
          $display("LANES %s: follows crossing %0d", crossing_text(sent), first_crossing + last_sent);
        end
        for (int lane = 0; lane < 4; lane++) begin
          logic [11:0] payload;
          logic [13:0] line;
          payload = want[47 - 12 * lane -: 12];
          line    = {frame_bit(sent), payload, ^{frame_bit(sent), payload}};
          if (lane_words[lane] !== line) begin
            fail = 1'b1;
            if (lanes_failed < 10)
              $display("LANES %s lane %0d: got %04h, expected %04h", crossing_text(sent), lane,
                       lane_words[lane], line);
          end
        end
        last_sent = sent;
      end
      if (fail)
        lanes_failed++;
      else
        lanes_passed++;
    end

  // builder done before its header is due, and within its cycle budget
  int build_start;

  always @(posedge clk) begin
    if (late_header) begin
      late_failed++;
      $display("LATE crossing %0d: header due before its event was built", first_crossing + cycle / 2);
    end
    if (dut.builder.event_take)
      build_start = cycle;
    if (dut.builder.event_done) begin
      int length;
      length = cycle - build_start + 1;
      if (length > longest_build)
        longest_build = length;
      if (show_builds)
        $display("BUILT crossing %0d: slot %0d, %0d hits, %0d candidates, %0d core cycles",
                 first_crossing + cycle / 2, dut.builder.slot, dut.builder.info.hits,
                 dut.builder.info.candidates, length);
      if (length > build_limit) begin
        build_failed++;
        $display("BUILD crossing %0d: event built in %0d core cycles, limit %0d",
                 first_crossing + cycle / 2, length, build_limit);
      end else begin
        build_passed++;
      end
      late_passed++;
    end
  end

  // no unknown output once the count is valid (four-state runs)
  always @(posedge clk)
    if (cycle > 2 && count_valid) begin
      logic unknown;
      // a reduction XOR is unknown when any bit is
      unknown = ^{row_strobe, lane_write, late_header} === 1'bx
                || row_strobe && ^{row_crossing, row_payload} === 1'bx
                || lane_write && ^{lane_crossing, lane_words} === 1'bx;
      if (unknown) begin
        known_failed++;
        if (known_failed <= 5)
          $display("KNOWN crossing %0d: strobes %b%b%b, row %h %h, lanes %h %h", first_crossing + cycle / 2,
                   row_strobe, lane_write, late_header, row_crossing, row_payload, lane_crossing, lane_words);
      end else begin
        known_passed++;
      end
    end

  // ----------------------------------------------------------------------
  // Case header
  // ----------------------------------------------------------------------
  task automatic read_case(input string folder);
    int    file, count;
    string key, name;
    int    value;
    file = $fopen({folder, "/case.txt"}, "r");
    if (file == 0)
      $fatal(1, "cannot open %s/case.txt", folder);
    cycles = -1;
    forever begin
      count = $fscanf(file, "%s", key);
      if (count != 1)
        $fatal(1, "case.txt ends without END");
      if (key == "END")
        break;
      if (key == "CASE") begin
        void'($fscanf(file, "%s", case_name));
      end else if (key == "CONST") begin
        void'($fscanf(file, "%s %d", name, value));
        if (name == "L1_LATENCY" && value != L1_LATENCY || name == "READOUT_DELAY" && value != HEADER_DELAY
            || name == "OUTPUT_LATENCY" && value != OUTPUT_LATENCY || name == "EB_OFFSET" && value != EB_OFFSET) begin
          constants_failed++;
          $display("CONSTANTS %s is %0d in the case and differs in the RTL", name, value);
        end
      end else if (key == "CYCLES") begin
        void'($fscanf(file, "%d", cycles));
      end else if (key == "FIRST") begin
        void'($fscanf(file, "%d", first_crossing));
      end else if (key == "COUNTERS") begin
        for (int index = 0; index < 10; index++)
          if ($fscanf(file, "%d", counters_expected[index]) != 1)
            $fatal(1, "short COUNTERS line");
      end else begin
        $fatal(1, "unknown case line %s", key);
      end
    end
    $fclose(file);
    if (cycles <= 0 || cycles > MAX_CYCLES)
      $fatal(1, "case has %0d cycles, the bench holds %0d", cycles, MAX_CYCLES);
  endtask

  task automatic report(input string name, input int passed, input int failed);
    $display("CHECK %-10s %6d passed %6d failed", name, passed, failed);
  endtask

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------
  initial begin
    string folder;
    logic [63:0] counters_got [10];
    if (!$value$plusargs("case=%s", folder))
      $fatal(1, "usage: +case=FOLDER [+build_limit=N] [+output_latency=N]");
    if (!$value$plusargs("build_limit=%d", build_limit))
      build_limit = 95;
    if (!$value$plusargs("output_latency=%d", expect_latency))
      expect_latency = OUTPUT_LATENCY;
    show_builds = $test$plusargs("show_builds");
    read_case(folder);

    for (int index = 0; index < MAX_CYCLES; index++)
      stimulus[index] = '0;
    for (int index = 0; index < MAX_CROSSINGS; index++)
      expected[index] = '0;
    $readmemh({folder, "/stimulus.hex"}, stimulus, 0, cycles - 1);
    $readmemh({folder, "/rows.hex"}, expected, 0, cycles / 2 - 1);
    for (int index = 0; index < cycles; index++)
      if (stimulus[index][WORD_BITS-1] !== 1'b1)
        $fatal(1, "stimulus.hex is short: line %0d missing", index + 1);
    for (int index = 0; index < cycles / 2; index++)
      if (expected[index][ROW_BITS-1] !== 1'b1)
        $fatal(1, "rows.hex is short: line %0d missing", index + 1);

    cycle = 0;
    apply(0);
    for (cycle = 0; cycle < cycles; cycle++) begin
      apply(cycle);
      @(posedge clk);
      #1;
    end
    apply(cycles - 1);

    counters_got = '{accepts, events, overflows, rule_violations, tag_mismatches, phase_errors,
                     invalid_events, truncations, max_events, max_rows};
    for (int index = 0; index < 10; index++)
      if (counters_got[index] !== 64'(counters_expected[index])) begin
        counters_failed++;
        $display("COUNTERS counter %0d is %0d, expected %0d", index, counters_got[index],
                 counters_expected[index]);
      end else begin
        counters_passed++;
      end

    // no check passes by never looking
    begin
      int counted;
      counted = 0;
      for (int index = 0; index < cycles / 2; index++)
        counted += int'(expected[index][48]);
      if (rows_seen < counted - 1) begin
        rows_failed++;
        $display("ROWS %0d rows sent for %0d counted crossings", rows_seen, counted);
      end
      if (lanes_passed + lanes_failed < counted - 32) begin
        lanes_failed++;
        $display("LANES %0d transmitter writes for %0d counted crossings", lanes_passed, counted);
      end
      if (build_passed + build_failed == 0) begin
        build_failed++;
        late_failed++;
        $display("BUILD no event was built");
      end
    end

    $display("CASE %s: %0d rows, %0d accepts, longest build %0d core cycles", case_name, rows_seen,
             accepts, longest_build);
    report("constants", 4 - constants_failed, constants_failed);
    report("rows", rows_passed, rows_failed);
    report("lanes", lanes_passed, lanes_failed);
    report("late", late_passed, late_failed);
    report("build", build_passed, build_failed);
    report("counters", counters_passed, counters_failed);
    report("known", known_passed, known_failed);
    $finish;
  end

endmodule
