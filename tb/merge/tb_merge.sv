// ----------------------------------------------------------------------
// tb_merge.sv  Merge unit bench driven by a cycle file
// ----------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_merge #(
  parameter int FRAME_WRITE    = 35,
  parameter int OUTPUT_LATENCY = 36
);

  logic             clk = 1'b0;
  logic             reset;
  logic             count_valid;
  logic [11:0]      crossing;
  logic             phase;
  logic             peak0_valid;
  logic [27:0]      peak0_word;
  logic             peak1_valid;
  logic [27:0]      peak1_word;
  logic             peak_last;
  logic             pass_valid;
  logic [6:0][11:0] counts;

  logic             lane_write;
  logic [5:0]       lane_crossing;
  logic [7:0][13:0] lane_words;
  logic             candidate_write;
  logic [5:0]       candidate_pass;
  logic [3:0]       candidate_index;
  logic [23:0]      candidate_word;
  logic             report_write;
  logic [5:0]       report_window;
  logic             report_valid;
  logic [4:0]       report_candidates;
  logic [4:0]       report_duplicates;
  logic [4:0]       report_repeats;
  logic [4:0]       report_not_owned;
  logic             stream_error;

  always #5 clk = !clk;

  merge_unit #(
    .FRAME_WRITE    (FRAME_WRITE),
    .OUTPUT_LATENCY (OUTPUT_LATENCY)
  ) dut (
    .clk                 (clk),
    .reset               (reset),
    .count_valid         (count_valid),
    .crossing            (crossing[8:0]),
    .phase               (phase),
    .peak0_valid         (peak0_valid),
    .peak0_word          (peak0_word),
    .peak1_valid         (peak1_valid),
    .peak1_word          (peak1_word),
    .peak_last           (peak_last),
    .pass_valid          (pass_valid),
    .accepted_segments   (counts[0]),
    .selection_drops     (counts[1]),
    .bus_drops           (counts[2]),
    .queue_full_drops    (counts[3]),
    .window_end_drops    (counts[4]),
    .list_full_drops     (counts[5]),
    .peak_overflow_drops (counts[6]),
    .lane_write          (lane_write),
    .lane_crossing       (lane_crossing),
    .lane_words          (lane_words),
    .candidate_write     (candidate_write),
    .candidate_pass      (candidate_pass),
    .candidate_index     (candidate_index),
    .candidate_word      (candidate_word),
    .report_write        (report_write),
    .report_window       (report_window),
    .report_valid        (report_valid),
    .report_candidates   (report_candidates),
    .report_duplicates   (report_duplicates),
    .report_repeats      (report_repeats),
    .report_not_owned    (report_not_owned),
    .stream_error        (stream_error)
  );

  // ----------------------------------------------------------------------
  // Cycle file in, output events out
  // ----------------------------------------------------------------------
  // Line n holds the inputs of cycle n. Outputs are sampled in the same
  // cycle, before its closing edge, and printed when a port is asserted.
  initial begin
    string path;
    int    file, cycles, fields;
    int    value [17];
    int    unknown_at;

    if (!$value$plusargs("stimulus=%s", path))
      $fatal(1, "no +stimulus= file given");
    if (!$value$plusargs("unknown_at=%d", unknown_at))
      unknown_at = -1;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    if ($fscanf(file, "%d", cycles) != 1 || cycles <= 0)
      $fatal(1, "bad cycle count in %s", path);
    $display("CONST FRAME_WRITE %0d OUTPUT_LATENCY %0d", FRAME_WRITE, OUTPUT_LATENCY);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                       value[0], value[1], value[2], value[3], value[4], value[5], value[6],
                       value[7], value[8], value[9], value[10], value[11], value[12], value[13],
                       value[14], value[15], value[16]);
      if (fields != 17)
        $fatal(1, "line %0d of %s holds %0d fields", cycle + 2, path, fields);
      reset       = value[0][0];
      count_valid = value[1][0];
      crossing    = value[2][11:0];
      phase       = value[3][0];
      peak0_valid = value[4][0];
      peak0_word  = value[5][27:0];
      peak1_valid = value[6][0];
      peak1_word  = value[7][27:0];
      peak_last   = value[8][0];
      pass_valid  = value[9][0];
      for (int i = 0; i < 7; i++)
        counts[i] = value[10 + i][11:0];

      // A four-state simulator shows unknown control outputs here; the
      // unknown_at plusarg plants one to prove the check.
      if (cycle == unknown_at)
        force dut.stream_error = 1'bx;
      #2;
      if (cycle >= 4 && (^{lane_write, candidate_write, report_write, stream_error}) === 1'bx)
        $display("U %0d", cycle);
      if (cycle == unknown_at)
        release dut.stream_error;
      if (lane_write)
        $display("W %0d %02h %04h %04h %04h %04h %04h %04h %04h %04h", cycle, lane_crossing,
                 lane_words[0], lane_words[1], lane_words[2], lane_words[3], lane_words[4],
                 lane_words[5], lane_words[6], lane_words[7]);
      if (candidate_write)
        $display("C %0d %02h %0d %06h", cycle, candidate_pass, candidate_index, candidate_word);
      if (report_write)
        $display("R %0d %02h %0d %0d %0d %0d %0d", cycle, report_window, report_valid,
                 report_candidates, report_duplicates, report_repeats, report_not_owned);
      if (stream_error)
        $display("E %0d", cycle);
      @(posedge clk);
      #1;
    end

    $fclose(file);
    $display("DONE %0d", cycles);
    $finish;
  end

endmodule
