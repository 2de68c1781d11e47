// ----------------------------------------------------------------------
// trigger_frame.sv  Output frame writes and candidate report
// ----------------------------------------------------------------------
module trigger_frame
  import merge_pkg::*;
#(
  parameter int OUTPUT_LATENCY = 36
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       hold,

  input  logic [1:0]                 arrive,
  input  logic [1:0][3:0]            arrive_index,
  input  logic [1:0][23:0]           arrive_word,

  input  logic                       copy_words,
  input  logic                       copy_ranks,
  input  logic [MAX_PEAKS-1:0]       valid_next,
  input  logic [MAX_PEAKS-1:0][3:0]  rank_next,
  input  logic                       load_valid,
  input  logic [4:0]                 load_candidates,
  input  logic [4:0]                 load_duplicates,
  input  logic [4:0]                 load_repeats,
  input  logic [4:0]                 load_not_owned,
  input  logic [6:0][11:0]           load_counts,

  input  logic                       frame_arm,
  input  logic [5:0]                 frame_window,

  output logic                       lane_write,
  output logic [5:0]                 lane_crossing,
  output logic [7:0][13:0]           lane_words,

  output logic                       candidate_write,
  output logic [5:0]                 candidate_pass,
  output logic [3:0]                 candidate_index,
  output logic [23:0]                candidate_word,

  output logic                       report_write,
  output logic [5:0]                 report_window,
  output logic                       report_valid,
  output logic [4:0]                 report_candidates,
  output logic [4:0]                 report_duplicates,
  output logic [4:0]                 report_repeats,
  output logic [4:0]                 report_not_owned
);

  localparam int N = MAX_PEAKS;

  // ----------------------------------------------------------------------
  // Words of the running pass and of the pass in the frame
  // ----------------------------------------------------------------------
  logic [23:0]       stage_word [N];
  logic [23:0]       frame_word [N];
  logic [N-1:0]      frame_valid;
  logic [N-1:0][3:0] frame_rank;

  // Slot 0 and slot 1 take entries of opposite parity, so each entry is
  // written from one bus.
  logic [1:0][23:0] bus;
  logic [N-1:0]     written;

  always_comb begin
    bus[0]  = arrive_word[arrive_index[0][0]];
    bus[1]  = arrive_word[!arrive_index[0][0]];
    written = '0;
    for (int slot = 0; slot < 2; slot++)
      if (arrive[slot])
        written[arrive_index[slot]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++)
      if (written[e])
        stage_word[e] <= bus[e % 2];
    if (copy_words) begin
      for (int e = 0; e < N; e++)
        frame_word[e] <= stage_word[e];
      frame_valid <= valid_next;
    end
    if (copy_ranks)
      frame_rank <= rank_next;
  end

  // ----------------------------------------------------------------------
  // Pass record
  // ----------------------------------------------------------------------
  // A frame slot without a pass sends the frame of an invalid pass. A hold
  // drops the pass until its status block is formed, and a frame whose
  // status is out is finished as it began, so no frame is sent half valid.
  logic             loaded;
  logic             pass_ok;
  logic [4:0]       candidates;
  logic [4:0]       duplicates;
  logic [4:0]       repeats;
  logic [4:0]       not_owned;
  logic [6:0][11:0] counts;
  logic             frame_ok;
  logic             sealed;

  always_ff @(posedge clk) begin
    if (reset || (hold && !sealed))
      loaded <= 1'b0;
    else if (copy_words)
      loaded <= 1'b1;
    else if (frame_arm)
      loaded <= 1'b0;
    if (copy_words) begin
      pass_ok    <= load_valid;
      candidates <= load_candidates;
      duplicates <= load_duplicates;
      repeats    <= load_repeats;
      not_owned  <= load_not_owned;
      counts     <= load_counts;
    end
  end

  assign frame_ok = loaded && pass_ok && (sealed || !hold);

  // ----------------------------------------------------------------------
  // Write sequence
  // ----------------------------------------------------------------------
  // Step j, from the cycle after the arm, computes the lane words written
  // in the next cycle. Crossings go out in the order 5, 6, 7, 4, 0, 1, 2,
  // 3: the status block needs only the counts, which are final a cycle
  // before the ranks.
  logic       sequencing;
  logic       unheld;
  logic [2:0] step;
  logic [2:0] step_now;
  logic       busy;
  logic [5:0] slot_window;
  logic [2:0] window_low;
  logic [2:0] crossing;
  logic       frame_bit;
  logic       status_now;
  logic       gather_now;
  logic       gather_high;

  always_comb begin
    step_now    = step;
    busy        = sequencing;
    window_low  = slot_window[2:0];
    crossing    = step_now < 3'd3 ? step_now + 3'd5 : step_now == 3'd3 ? 3'd4 : step_now - 3'd4;
    status_now  = step_now == 3'd3;
    sealed      = busy && step_now > 3'd3;
    gather_now  = step_now[2];
    gather_high = step_now[1];
    case (crossing)
      3'd4:    frame_bit = 1'b0;
      3'd5:    frame_bit = window_low[2];
      3'd6:    frame_bit = window_low[1];
      3'd7:    frame_bit = window_low[0];
      default: frame_bit = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sequencing <= 1'b0;
      step       <= '0;
    end else if (frame_arm) begin
      sequencing <= 1'b1;
      step       <= 3'd0;
    end else if (sequencing) begin
      sequencing <= step != 3'd7;
      step       <= step + 3'd1;
    end
    if (frame_arm)
      slot_window <= frame_window;
  end

  // No hold since the arm
  always_ff @(posedge clk)
    if (reset || hold)
      unheld <= 1'b0;
    else if (frame_arm)
      unheld <= 1'b1;

  // ----------------------------------------------------------------------
  // Candidate halves
  // ----------------------------------------------------------------------
  // Each entry holds the half that the next gather needs: bits 23:12 for
  // crossings 0 and 2, bits 11:0 for crossings 1 and 3. Parity is formed
  // after the gather.
  logic [11:0] half [N];

  always_ff @(posedge clk)
    if (busy && step_now >= 3'd3 && step_now <= 3'd6)
      for (int e = 0; e < N; e++)
        half[e] <= step_now[0] ? frame_word[e][23:12] : frame_word[e][11:0];

  // ----------------------------------------------------------------------
  // Gather by rank
  // ----------------------------------------------------------------------
  // The lane selects are registered a cycle ahead of each gather, so every
  // lane bit is a plain AND-OR of 16 terms. The ranks of a pass that ended
  // at FIRST_WRITE arrive in the cycle of the first select.
  logic [N-1:0][3:0] rank_source;
  logic              select_high;
  logic [N-1:0]      select [8];
  logic [11:0]       gathered [8];
  logic [7:0]        filled;

  always_comb begin
    rank_source = copy_ranks ? rank_next : frame_rank;
    select_high = step_now >= 3'd5;
  end

  always_ff @(posedge clk)
    for (int lane = 0; lane < 8; lane++)
      for (int e = 0; e < N; e++)
        select[lane][e] <= frame_valid[e] && rank_source[e] == {select_high, 3'(lane)};

  for (genvar lane = 0; lane < 8; lane++) begin : gather
    always_comb begin
      gathered[lane] = '0;
      for (int e = 0; e < N; e++)
        gathered[lane] = gathered[lane] | (half[e] & {12{select[lane][e]}});
      filled[lane] = frame_ok && {1'b0, gather_high, 3'(lane)} < candidates;
    end
  end

  // ----------------------------------------------------------------------
  // Status block
  // ----------------------------------------------------------------------
  logic [7:0][11:0] status;
  logic [5:0]       merged;
  logic [5:0]       overflow;

  always_comb begin
    merged   = {1'b0, duplicates} + {1'b0, repeats};
    overflow = counts[6] > 12'd63 ? 6'd63 : counts[6][5:0];
    status   = '0;
    if (frame_ok) begin
      status[0] = {7'd0, candidates};
      for (int lane = 1; lane < 7; lane++)
        status[lane] = counts[lane - 1];
      status[7] = {overflow, merged};
    end else begin
      status[0] = 12'h800;
    end
  end

  // ----------------------------------------------------------------------
  // Lane words
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset)
      lane_write <= 1'b0;
    else
      lane_write <= busy;
    lane_crossing <= {window_low + 3'd1, crossing} + 6'(OUTPUT_LATENCY);
    for (int lane = 0; lane < 8; lane++) begin
      logic [11:0] payload;
      if (status_now)
        payload = status[lane];
      else if (gather_now && filled[lane])
        payload = gathered[lane];
      else
        payload = IDLE_PAYLOAD;
      lane_words[lane] <= line_word(frame_bit, payload);
    end
  end

  // ----------------------------------------------------------------------
  // Report for the readout
  // ----------------------------------------------------------------------
  // The gathered halves are kept, candidates 0 to 7 from crossings 0 and 1
  // and 8 to 15 from crossings 2 and 3, and sent one a cycle from the
  // cycle after crossing 1 is gathered.
  logic [11:0]  kept_high [N];
  logic [11:0]  kept_low [N];
  logic         reporting;
  logic [3:0]   report_step;
  logic [N-1:0] report_select;
  logic [4:0]   report_count;
  logic [5:0]   report_pass;
  logic [23:0]  report_word;

  for (genvar lane = 0; lane < 8; lane++) begin : keep
    always_ff @(posedge clk)
      if (busy && gather_now) begin
        if (step_now[0] && !gather_high)
          kept_low[lane] <= gathered[lane];
        if (!step_now[0] && !gather_high)
          kept_high[lane] <= gathered[lane];
        if (step_now[0] && gather_high)
          kept_low[lane + 8] <= gathered[lane];
        if (!step_now[0] && gather_high)
          kept_high[lane + 8] <= gathered[lane];
      end
  end

  always_comb begin
    report_word = '0;
    for (int e = 0; e < N; e++)
      report_word = report_word | ({kept_high[e], kept_low[e]} & {24{report_select[e]}});
  end

  always_ff @(posedge clk) begin
    if (reset || hold) begin
      reporting     <= 1'b0;
      report_step   <= '0;
      report_select <= '0;
    end else if (busy && unheld && step_now == 3'd5) begin
      reporting     <= 1'b1;
      report_step   <= '0;
      report_select <= N'(1);
    end else if (reporting) begin
      reporting     <= report_step != 4'd15;
      report_step   <= report_step + 4'd1;
      report_select <= {report_select[N-2:0], 1'b0};
    end
    if (busy && step_now == 3'd5) begin
      report_count <= frame_ok ? candidates : 5'd0;
      report_pass  <= slot_window;
    end

    if (reset || hold) begin
      report_write    <= 1'b0;
      candidate_write <= 1'b0;
    end else begin
      report_write    <= busy && unheld && status_now;
      candidate_write <= reporting && {1'b0, report_step} < report_count;
    end
    candidate_pass  <= report_pass;
    candidate_index <= report_step;
    candidate_word  <= report_word;
    if (busy && status_now) begin
      report_window     <= slot_window;
      report_valid      <= frame_ok;
      report_candidates <= frame_ok ? candidates : 5'd0;
      report_duplicates <= frame_ok ? duplicates : 5'd0;
      report_repeats    <= frame_ok ? repeats : 5'd0;
      report_not_owned  <= frame_ok ? not_owned : 5'd0;
    end
  end

endmodule
