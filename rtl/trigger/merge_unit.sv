// ----------------------------------------------------------------------
// merge_unit.sv  Candidate merge, sort and trigger frame
// ----------------------------------------------------------------------
module merge_unit
  import merge_pkg::*;
#(
  parameter int FRAME_WRITE    = 35,
  parameter int OUTPUT_LATENCY = 36
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              count_valid,
  input  logic [8:0]        crossing,
  input  logic              phase,

  // The row field of a peak word is not carried into the candidate.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              peak0_valid,
  input  logic [27:0]       peak0_word,
  input  logic              peak1_valid,
  input  logic [27:0]       peak1_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              peak_last,
  input  logic              pass_valid,
  input  logic [11:0]       accepted_segments,
  input  logic [11:0]       selection_drops,
  input  logic [11:0]       bus_drops,
  input  logic [11:0]       queue_full_drops,
  input  logic [11:0]       window_end_drops,
  input  logic [11:0]       list_full_drops,
  input  logic [11:0]       peak_overflow_drops,

  output logic              lane_write,
  output logic [5:0]        lane_crossing,
  output logic [7:0][13:0]  lane_words,

  output logic              candidate_write,
  output logic [5:0]        candidate_pass,
  output logic [3:0]        candidate_index,
  output logic [23:0]       candidate_word,

  output logic              report_write,
  output logic [5:0]        report_window,
  output logic              report_valid,
  output logic [4:0]        report_candidates,
  output logic [4:0]        report_duplicates,
  output logic [4:0]        report_repeats,
  output logic [4:0]        report_not_owned,
  output logic              stream_error
);

  // ----------------------------------------------------------------------
  // Schedule, in core cycles after the end of the pass's window
  // ----------------------------------------------------------------------
  // The frame of pass w is written in the eight cycles from FIRST_WRITE
  // and is complete at crossing 8(w+1)+FRAME_WRITE. The write sequence is
  // armed two cycles ahead. A pass is loaded into the frame in the cycle
  // before FIRST_WRITE, or as soon after it as its last decisions are
  // made, which is at most one cycle after FIRST_WRITE.
  localparam int FIRST_WRITE = 2 * FRAME_WRITE - 8;
  localparam int ARM_AT      = FIRST_WRITE - 2;

  if (FIRST_WRITE < 16) begin : short_frame_write
    $error("merge_unit: FRAME_WRITE %0d leaves no time for the merge", FRAME_WRITE);
  end
  if (OUTPUT_LATENCY < FRAME_WRITE || OUTPUT_LATENCY > FRAME_WRITE + 4) begin : bad_latency
    $error("merge_unit: OUTPUT_LATENCY %0d puts a frame write outside the transmitter window",
           OUTPUT_LATENCY);
  end

  // A core reset holds the merge but not the frame schedule, which runs
  // from the core count alone, so every slot of the reset still gets the
  // frame of an invalid pass.
  logic       running;
  logic [3:0] cycle;
  logic       frame_arm;
  logic [5:0] frame_window;
  logic       load_window;
  logic       forget_point;

  always_comb begin
    running      = !reset && count_valid;
    cycle        = {crossing[2:0], phase};
    frame_arm    = count_valid && cycle == 4'(ARM_AT % 16);
    frame_window = crossing[8:3] - 6'(1 + ARM_AT / 16);
    load_window  = cycle == 4'((FIRST_WRITE - 1) % 16) || cycle == 4'(FIRST_WRITE % 16)
                || cycle == 4'((FIRST_WRITE + 1) % 16);
    forget_point = cycle == 4'(FIRST_WRITE % 16);
  end

  // ----------------------------------------------------------------------
  // Candidate fields of the arriving peaks
  // ----------------------------------------------------------------------
  candidate_t [1:0] fields;
  sort_key_t [1:0]  keys;
  logic [1:0][23:0] words;

  always_comb begin
    fields[0] = candidate_of(peak0_word[27:5]);
    fields[1] = candidate_of(peak1_word[27:5]);
    for (int slot = 0; slot < 2; slot++) begin
      keys[slot]  = fields[slot].key;
      words[slot] = fields[slot].word;
    end
  end

  // ----------------------------------------------------------------------
  // Same-track tests and decisions
  // ----------------------------------------------------------------------
  logic [1:0]      arrive;
  logic [1:0][3:0] arrive_index;
  logic            arrive_error;
  logic [1:0]      decide;
  logic [1:0][3:0] decide_index;
  logic [1:0]      candidate;
  logic            decide_first;
  logic            decide_last;
  logic            stream_ok;
  logic [4:0]      candidates_next;
  logic [4:0]      duplicates_next;
  logic [4:0]      repeats_next;
  logic [4:0]      not_owned_next;
  logic            forget;

  merge_arrival arrival (
    .clk             (clk),
    .reset           (!running),
    .peak0_valid     (peak0_valid),
    .peak0_word      (peak0_word[27:5]),
    .peak1_valid     (peak1_valid),
    .peak1_word      (peak1_word[27:5]),
    .peak_last       (peak_last),
    .pass_valid      (pass_valid),
    .forget          (forget),
    .arrive          (arrive),
    .arrive_index    (arrive_index),
    .arrive_error    (arrive_error),
    .decide          (decide),
    .decide_index    (decide_index),
    .candidate       (candidate),
    .decide_first    (decide_first),
    .decide_last     (decide_last),
    .stream_ok       (stream_ok),
    .candidates_next (candidates_next),
    .duplicates_next (duplicates_next),
    .repeats_next    (repeats_next),
    .not_owned_next  (not_owned_next)
  );

  // ----------------------------------------------------------------------
  // Ranks by pT
  // ----------------------------------------------------------------------
  logic [MAX_PEAKS-1:0]      valid_next;
  logic [MAX_PEAKS-1:0][3:0] rank_next;

  merge_select select (
    .clk          (clk),
    .reset        (!running),
    .arrive       (arrive),
    .arrive_index (arrive_index),
    .arrive_key   (keys),
    .decide       (decide),
    .decide_index (decide_index),
    .candidate    (candidate),
    .decide_first (decide_first),
    .valid_next   (valid_next),
    .rank_next    (rank_next)
  );

  // ----------------------------------------------------------------------
  // Passes into frame slots
  // ----------------------------------------------------------------------
  // A stream that ends while the one before it still waits for its slot,
  // or a second load in one slot, breaks the pairing of passes with
  // windows and is flagged, as is a spoiled stream. A slot that has no
  // pass by FIRST_WRITE also ends the previous pass for the tests.
  logic             waiting;
  logic             filled;
  logic             copy_words;
  logic             copy_ranks;
  logic             error_now;
  logic [6:0][11:0] pass_counts;

  always_comb begin
    copy_words = running && (decide_last || waiting) && load_window;
    forget     = running && forget_point && !(filled || waiting || decide_last || peak_last);
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      waiting    <= 1'b0;
      filled     <= 1'b0;
      copy_ranks <= 1'b0;
      error_now  <= 1'b0;
    end else begin
      waiting    <= (decide_last || waiting) && !load_window;
      filled     <= !frame_arm && (filled || copy_words);
      copy_ranks <= copy_words;
      error_now  <= arrive_error || (decide_last && waiting) || (copy_words && filled);
    end
    if (peak_last)
      pass_counts <= {peak_overflow_drops, list_full_drops, window_end_drops, queue_full_drops,
                      bus_drops, selection_drops, accepted_segments};
  end

  // ----------------------------------------------------------------------
  // Frame and report
  // ----------------------------------------------------------------------
  // The readout strobes are cut in the first cycle of a reset, so no pass
  // record leaves while the unit is held. Lane writes stop only with the
  // count.
  logic frame_lane_write;
  logic frame_candidate_write;
  logic frame_report_write;

  assign lane_write      = frame_lane_write && count_valid;
  assign candidate_write = frame_candidate_write && running;
  assign report_write    = frame_report_write && running;
  assign stream_error    = error_now && running;

  trigger_frame #(
    .OUTPUT_LATENCY (OUTPUT_LATENCY)
  ) frame (
    .clk               (clk),
    .reset             (!count_valid),
    .hold              (!running),
    .arrive            (arrive),
    .arrive_index      (arrive_index),
    .arrive_word       (words),
    .copy_words        (copy_words),
    .copy_ranks        (copy_ranks),
    .valid_next        (valid_next),
    .rank_next         (rank_next),
    .load_valid        (stream_ok),
    .load_candidates   (candidates_next),
    .load_duplicates   (duplicates_next),
    .load_repeats      (repeats_next),
    .load_not_owned    (not_owned_next),
    .load_counts       (pass_counts),
    .frame_arm         (frame_arm),
    .frame_window      (frame_window),
    .lane_write        (frame_lane_write),
    .lane_crossing     (lane_crossing),
    .lane_words        (lane_words),
    .candidate_write   (frame_candidate_write),
    .candidate_pass    (candidate_pass),
    .candidate_index   (candidate_index),
    .candidate_word    (candidate_word),
    .report_write      (frame_report_write),
    .report_window     (report_window),
    .report_valid      (report_valid),
    .report_candidates (report_candidates),
    .report_duplicates (report_duplicates),
    .report_repeats    (report_repeats),
    .report_not_owned  (report_not_owned)
  );

endmodule
