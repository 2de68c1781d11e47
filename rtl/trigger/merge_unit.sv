// ----------------------------------------------------------------------
// merge_unit.sv  Candidate merge, sort and trigger frame
// ----------------------------------------------------------------------
module merge_unit
  import merge_pkg::*;
#(
  parameter int FRAME_WRITE    = 32,
  parameter int OUTPUT_LATENCY = 36
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              count_valid,
  input  logic [8:0]        crossing,
  input  logic              phase,

  input  logic              peak_valid,
  input  logic [27:0]       peak_word,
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
  // The frame of pass w is written in the last eight cycles before
  // crossing 8(w+1)+FRAME_WRITE. The pass is taken from the peak stream 25
  // cycles before the first write, and the sorted list is ready for the
  // fourth write.
  localparam int FIRST_WRITE = 2 * FRAME_WRITE - 8;
  localparam int FRAME_AT    = FIRST_WRITE - 2;
  localparam int TAKE_AT     = FIRST_WRITE - 25;

  if (TAKE_AT < 0) begin : short_frame_write
    $error("merge_unit: FRAME_WRITE %0d leaves no time for the merge", FRAME_WRITE);
  end
  if (OUTPUT_LATENCY < FRAME_WRITE - 1 || OUTPUT_LATENCY > FRAME_WRITE + 5) begin : bad_latency
    $error("merge_unit: OUTPUT_LATENCY %0d puts a frame write outside the transmitter window",
           OUTPUT_LATENCY);
  end

  logic       running;
  logic [3:0] cycle;
  logic       take;
  logic [5:0] take_window;
  logic       frame_start;
  logic [5:0] frame_window;

  always_comb begin
    running      = !reset && count_valid;
    cycle        = {crossing[2:0], phase};
    take         = running && cycle == 4'(TAKE_AT % 16);
    take_window  = crossing[8:3] - 6'(1 + TAKE_AT / 16);
    frame_start  = running && cycle == 4'(FRAME_AT % 16);
    frame_window = crossing[8:3] - 6'(1 + FRAME_AT / 16);
  end

  // ----------------------------------------------------------------------
  // Peak stream
  // ----------------------------------------------------------------------
  logic                                store_write;
  logic [6:0]                          store_address;
  logic [22:0]                         store_data;
  logic                                done;
  logic                                done_valid;
  logic                                done_overflow;
  logic [4:0]                          done_peaks;
  logic [2:0]                          done_slot;
  logic [6:0][11:0]                    done_counts;
  logic [MAX_PEAKS-1:0]                arrival_five;
  logic [MAX_PEAKS-1:0][MAX_PEAKS-1:0] arrival_near;
  logic [MAX_PEAKS-1:0]                arrival_kept;
  logic [MAX_PEAKS-1:0]                arrival_covered;
  logic [MAX_PEAKS-1:0]                arrival_joins;
  logic [MAX_PEAKS-1:0][3:0]           arrival_target;

  merge_arrival arrival (
    .clk           (clk),
    .reset         (!running),
    .peak_valid    (peak_valid),
    .peak_word     (peak_word),
    .peak_last     (peak_last),
    .pass_valid    (pass_valid),
    .pass_counts   ({peak_overflow_drops, list_full_drops, window_end_drops, queue_full_drops,
                     bus_drops, selection_drops, accepted_segments}),
    .store_write   (store_write),
    .store_address (store_address),
    .store_data    (store_data),
    .done          (done),
    .done_valid    (done_valid),
    .done_overflow (done_overflow),
    .done_peaks    (done_peaks),
    .done_slot     (done_slot),
    .done_counts   (done_counts),
    .five          (arrival_five),
    .near_bits     (arrival_near),
    .kept          (arrival_kept),
    .covered       (arrival_covered),
    .joins         (arrival_joins),
    .target        (arrival_target)
  );

  // ----------------------------------------------------------------------
  // Finished stream waiting for its slot
  // ----------------------------------------------------------------------
  // A stream belongs to the first take after its end. A second stream
  // before that take breaks the pairing of streams with windows and is
  // flagged, as is a stream of more than MAX_PEAKS peaks.
  logic                                waiting;
  logic                                error_now;
  logic                                waiting_valid;
  logic [4:0]                          waiting_peaks;
  logic [2:0]                          waiting_slot;
  logic [6:0][11:0]                    waiting_counts;
  logic [MAX_PEAKS-1:0]                waiting_five;
  logic [MAX_PEAKS-1:0][MAX_PEAKS-1:0] waiting_near;
  logic [MAX_PEAKS-1:0]                waiting_kept;
  logic [MAX_PEAKS-1:0]                waiting_covered;
  logic [MAX_PEAKS-1:0]                waiting_joins;
  logic [MAX_PEAKS-1:0][3:0]           waiting_target;

  always_ff @(posedge clk) begin
    if (!running) begin
      waiting   <= 1'b0;
      error_now <= 1'b0;
    end else begin
      waiting   <= done || (waiting && !take);
      error_now <= done && (done_overflow || (waiting && !take));
    end
    if (done) begin
      waiting_valid   <= done_valid;
      waiting_peaks   <= done_valid ? done_peaks : 5'd0;
      waiting_slot    <= done_slot;
      waiting_counts  <= done_counts;
      waiting_five    <= arrival_five;
      for (int j = 0; j < MAX_PEAKS; j++)
        waiting_near[j] <= arrival_near[j] & ((MAX_PEAKS'(1) << j) - MAX_PEAKS'(1));
      waiting_kept    <= arrival_kept;
      waiting_covered <= arrival_covered;
      waiting_joins   <= arrival_joins;
      waiting_target  <= arrival_target;
    end
  end

  // ----------------------------------------------------------------------
  // Pass descriptors along the stages
  // ----------------------------------------------------------------------
  typedef struct packed {
    logic             valid;
    logic [5:0]       window;
    logic [6:0][11:0] counts;
  } pass_t;

  // A pass finishes 26 cycles after its take, so its descriptor moves on
  // at the next take and is read from there.
  pass_t      select_pass;
  logic [2:0] select_slot;
  pass_t      sort_pass;
  logic       select_prepare;
  logic       finish;

  always_ff @(posedge clk)
    if (take) begin
      select_pass <= '{valid: waiting && waiting_valid, window: take_window, counts: waiting_counts};
      select_slot <= waiting_slot;
      sort_pass   <= select_pass;
    end

  // ----------------------------------------------------------------------
  // Count-4 walk and pair targets
  // ----------------------------------------------------------------------
  logic [MAX_PEAKS-1:0]      present;
  logic [MAX_PEAKS-1:0]      all_five;
  logic [MAX_PEAKS-1:0]      kept;
  logic [MAX_PEAKS-1:0]      joins;
  logic [MAX_PEAKS-1:0][3:0] target;

  merge_select select (
    .clk         (clk),
    .reset       (!running),
    .start       (take),
    .peaks       (waiting && waiting_valid ? waiting_peaks : 5'd0),
    .five        (waiting_five),
    .near_bits   (waiting_near),
    .kept_five   (waiting_kept),
    .covered     (waiting_covered),
    .joins_five  (waiting_joins),
    .target_five (waiting_target),
    .prepare     (select_prepare),
    .present     (present),
    .all_five      (all_five),
    .kept        (kept),
    .joins       (joins),
    .target      (target)
  );

  // ----------------------------------------------------------------------
  // Centroids, repeats, ownership and sort
  // ----------------------------------------------------------------------
  candidate_t [MAX_PEAKS-1:0] sorted;
  logic [4:0]                 candidates;
  logic [4:0]                 duplicates;
  logic [4:0]                 repeats;
  logic [4:0]                 not_owned;

  merge_check check (
    .clk             (clk),
    .reset           (!running),
    .store_write     (store_write),
    .store_address   (store_address),
    .store_data      (store_data),
    .start           (select_prepare),
    .slot            (select_slot),
    .present         (present),
    .all_five          (all_five),
    .kept            (kept),
    .joins           (joins),
    .target          (target),
    .finish          (finish),
    .sorted          (sorted),
    .candidates      (candidates),
    .duplicates      (duplicates),
    .repeats         (repeats),
    .not_owned       (not_owned)
  );

  // ----------------------------------------------------------------------
  // Frame and report
  // ----------------------------------------------------------------------
  // Output strobes are cut in the first cycle of a reset, so no transfer
  // leaves while the unit is held.
  logic frame_lane_write;
  logic frame_candidate_write;
  logic frame_report_write;

  assign lane_write      = frame_lane_write && running;
  assign candidate_write = frame_candidate_write && running;
  assign report_write    = frame_report_write && running;
  assign stream_error    = error_now && running;

  trigger_frame #(
    .OUTPUT_LATENCY (OUTPUT_LATENCY)
  ) frame (
    .clk               (clk),
    .reset             (!running),
    .load              (finish),
    .load_valid        (sort_pass.valid),
    .load_window       (sort_pass.window),
    .load_sorted       (sorted),
    .load_candidates   (candidates),
    .load_duplicates   (duplicates),
    .load_repeats      (repeats),
    .load_not_owned    (not_owned),
    .load_counts       (sort_pass.counts),
    .frame_start       (frame_start),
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
