// ----------------------------------------------------------------------
// merge_ports.sv  Merge unit between port registers, for timing
// ----------------------------------------------------------------------
// The peak stream enters the same-track tests without a register of its
// own, so every input and output is registered here to time those paths
// as they are in the design, where the Hough unit drives the stream from
// flip-flops.
module merge_ports (
  input  logic             clk,
  input  logic             reset,
  input  logic             count_valid,
  input  logic [8:0]       crossing,
  input  logic             phase,
  input  logic             peak0_valid,
  input  logic [27:0]      peak0_word,
  input  logic             peak1_valid,
  input  logic [27:0]      peak1_word,
  input  logic             peak_last,
  input  logic             pass_valid,
  input  logic [6:0][11:0] counts,

  output logic             lane_write,
  output logic [5:0]       lane_crossing,
  output logic [7:0][13:0] lane_words,
  output logic             candidate_write,
  output logic [5:0]       candidate_pass,
  output logic [3:0]       candidate_index,
  output logic [23:0]      candidate_word,
  output logic             report_write,
  output logic [5:0]       report_window,
  output logic             report_valid,
  output logic [4:0]       report_candidates,
  output logic [4:0]       report_duplicates,
  output logic [4:0]       report_repeats,
  output logic [4:0]       report_not_owned,
  output logic             stream_error
);

  // ----------------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------------
  logic             reset_q;
  logic             count_valid_q;
  logic [8:0]       crossing_q;
  logic             phase_q;
  logic             peak0_valid_q;
  logic [27:0]      peak0_word_q;
  logic             peak1_valid_q;
  logic [27:0]      peak1_word_q;
  logic             peak_last_q;
  logic             pass_valid_q;
  logic [6:0][11:0] counts_q;

  always_ff @(posedge clk) begin
    reset_q       <= reset;
    count_valid_q <= count_valid;
    crossing_q    <= crossing;
    phase_q       <= phase;
    peak0_valid_q <= peak0_valid;
    peak0_word_q  <= peak0_word;
    peak1_valid_q <= peak1_valid;
    peak1_word_q  <= peak1_word;
    peak_last_q   <= peak_last;
    pass_valid_q  <= pass_valid;
    counts_q      <= counts;
  end

  // ----------------------------------------------------------------------
  // Unit
  // ----------------------------------------------------------------------
  logic             lane_write_d;
  logic [5:0]       lane_crossing_d;
  logic [7:0][13:0] lane_words_d;
  logic             candidate_write_d;
  logic [5:0]       candidate_pass_d;
  logic [3:0]       candidate_index_d;
  logic [23:0]      candidate_word_d;
  logic             report_write_d;
  logic [5:0]       report_window_d;
  logic             report_valid_d;
  logic [4:0]       report_candidates_d;
  logic [4:0]       report_duplicates_d;
  logic [4:0]       report_repeats_d;
  logic [4:0]       report_not_owned_d;
  logic             stream_error_d;

  merge_unit unit (
    .clk                 (clk),
    .reset               (reset_q),
    .count_valid         (count_valid_q),
    .crossing            (crossing_q),
    .phase               (phase_q),
    .peak0_valid         (peak0_valid_q),
    .peak0_word          (peak0_word_q),
    .peak1_valid         (peak1_valid_q),
    .peak1_word          (peak1_word_q),
    .peak_last           (peak_last_q),
    .pass_valid          (pass_valid_q),
    .accepted_segments   (counts_q[0]),
    .selection_drops     (counts_q[1]),
    .bus_drops           (counts_q[2]),
    .queue_full_drops    (counts_q[3]),
    .window_end_drops    (counts_q[4]),
    .list_full_drops     (counts_q[5]),
    .peak_overflow_drops (counts_q[6]),
    .lane_write          (lane_write_d),
    .lane_crossing       (lane_crossing_d),
    .lane_words          (lane_words_d),
    .candidate_write     (candidate_write_d),
    .candidate_pass      (candidate_pass_d),
    .candidate_index     (candidate_index_d),
    .candidate_word      (candidate_word_d),
    .report_write        (report_write_d),
    .report_window       (report_window_d),
    .report_valid        (report_valid_d),
    .report_candidates   (report_candidates_d),
    .report_duplicates   (report_duplicates_d),
    .report_repeats      (report_repeats_d),
    .report_not_owned    (report_not_owned_d),
    .stream_error        (stream_error_d)
  );

  // ----------------------------------------------------------------------
  // Output registers
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    lane_write        <= lane_write_d;
    lane_crossing     <= lane_crossing_d;
    lane_words        <= lane_words_d;
    candidate_write   <= candidate_write_d;
    candidate_pass    <= candidate_pass_d;
    candidate_index   <= candidate_index_d;
    candidate_word    <= candidate_word_d;
    report_write      <= report_write_d;
    report_window     <= report_window_d;
    report_valid      <= report_valid_d;
    report_candidates <= report_candidates_d;
    report_duplicates <= report_duplicates_d;
    report_repeats    <= report_repeats_d;
    report_not_owned  <= report_not_owned_d;
    stream_error      <= stream_error_d;
  end

endmodule
