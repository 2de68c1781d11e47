// ----------------------------------------------------------------------
// trigger_frame.sv  Output frame writes and candidate report
// ----------------------------------------------------------------------
module trigger_frame
  import merge_pkg::*;
#(
  parameter int OUTPUT_LATENCY = 36
) (
  input  logic                        clk,
  input  logic                        reset,

  input  logic                        load,
  input  logic                        load_valid,
  input  logic [5:0]                  load_window,
  input  candidate_t [MAX_PEAKS-1:0]  load_sorted,
  input  logic [4:0]                  load_candidates,
  input  logic [4:0]                  load_duplicates,
  input  logic [4:0]                  load_repeats,
  input  logic [4:0]                  load_not_owned,
  input  logic [6:0][11:0]            load_counts,

  input  logic                        frame_start,
  input  logic [5:0]                  frame_window,

  output logic                        lane_write,
  output logic [5:0]                  lane_crossing,
  output logic [7:0][13:0]            lane_words,

  output logic                        candidate_write,
  output logic [5:0]                  candidate_pass,
  output logic [3:0]                  candidate_index,
  output logic [23:0]                 candidate_word,

  output logic                        report_write,
  output logic [5:0]                  report_window,
  output logic                        report_valid,
  output logic [4:0]                  report_candidates,
  output logic [4:0]                  report_duplicates,
  output logic [4:0]                  report_repeats,
  output logic [4:0]                  report_not_owned
);

  localparam int N = MAX_PEAKS;

  // ----------------------------------------------------------------------
  // Frame of the last finished pass
  // ----------------------------------------------------------------------
  // The status block and the ready flag are set to those of an invalid pass
  // when the frame starts and replaced when the pass of that window
  // finishes, so a window whose pass was lost sends an invalid frame.
  logic [5:0]         held_window;
  candidate_t [N-1:0] held_sorted;
  logic [5:0]         slot_window;
  logic               ready;
  logic [7:0][11:0]   status;
  logic [7:0]         status_parity;
  logic               match;
  logic [5:0]         overflow;

  always_comb begin
    match    = load && load_valid && load_window == slot_window;
    overflow = load_counts[6] > 12'd63 ? 6'd63 : load_counts[6][5:0];
  end

  always_ff @(posedge clk) begin
    if (load) begin
      held_window <= load_window;
      held_sorted <= load_sorted;
    end
    if (frame_start)
      slot_window <= frame_window;

    if (reset || frame_start)
      ready <= 1'b0;
    else if (match)
      ready <= 1'b1;

    if (frame_start) begin
      status           <= '0;
      status[0]        <= 12'h800;
      status_parity    <= 8'h01;
    end else if (match) begin
      logic [5:0] merged;
      merged    = {1'b0, load_duplicates} + {1'b0, load_repeats};
      status[0] <= {7'd0, load_candidates};
      status_parity[0] <= ^load_candidates;
      for (int lane = 1; lane < 7; lane++) begin
        status[lane]        <= load_counts[lane - 1];
        status_parity[lane] <= ^load_counts[lane - 1];
      end
      status[7]        <= {overflow, merged};
      status_parity[7] <= ^{overflow, merged};
    end
  end

  // ----------------------------------------------------------------------
  // Frame writes
  // ----------------------------------------------------------------------
  // frame_start comes one cycle before the controls of the first write, and
  // the lane words two cycles before they are written. The candidate-free
  // crossings 5 to 7 go first, so the sorted list is needed only from the
  // fourth write on.
  logic       sequencing;
  logic [2:0] step;
  logic       write_now;
  logic [2:0] crossing_now;
  logic       high_now;
  logic       lower_now;
  logic       candidate_now;
  logic       status_now;
  logic       frame_bit_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      sequencing <= 1'b0;
      step       <= '0;
      write_now  <= 1'b0;
    end else begin
      if (frame_start) begin
        sequencing <= 1'b1;
        step       <= 3'd1;
      end else if (sequencing) begin
        sequencing <= step != 3'd7;
        step       <= step + 3'd1;
      end
      write_now <= frame_start || sequencing;
    end

    begin
      logic [2:0] crossing;
      logic [2:0] window_low;
      crossing      = (frame_start ? 3'd0 : step) + 3'd5;
      window_low    = frame_start ? frame_window[2:0] : slot_window[2:0];
      crossing_now  <= crossing;
      high_now      <= crossing[1];
      lower_now     <= crossing[0];
      candidate_now <= !crossing[2];
      status_now    <= crossing == 3'd4;
      case (crossing)
        3'd4:    frame_bit_now <= 1'b0;
        3'd5:    frame_bit_now <= window_low[2];
        3'd6:    frame_bit_now <= window_low[1];
        3'd7:    frame_bit_now <= window_low[0];
        default: frame_bit_now <= 1'b1;
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Entries on the lanes
  // ----------------------------------------------------------------------
  // The readout takes the candidates through the lane multiplexers. In the
  // four cycles after the load the frame needs entries 0 and 1, then 8 and
  // 9, on lanes 0 and 1, so the readout walk starts with those and then
  // visits entries 2 to 7 and 10 to 15.
  logic             reporting;
  logic [3:0]       report_step;
  logic [2:0]       report_lane;
  logic             report_high;
  logic             high;
  candidate_t [7:0] entries;
  logic [7:0][23:0] words;

  always_comb begin
    report_lane = report_step < 4'd4  ? {2'b0, report_step[0]}
                : report_step < 4'd10 ? 3'(report_step - 4'd2)
                :                       3'(report_step - 4'd8);
    report_high = report_step < 4'd4 ? report_step[1] : report_step >= 4'd10;
    high        = reporting ? report_high : high_now;
    for (int lane = 0; lane < 8; lane++) begin
      entries[lane] = high ? held_sorted[lane + 8] : held_sorted[lane];
      words[lane]   = word_of(entries[lane].key.phi, entries[lane].key.distance, entries[lane].key.above,
                              entries[lane].mask);
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      lane_write <= 1'b0;
    else
      lane_write <= write_now;
    lane_crossing <= {slot_window[2:0] + 3'd1, crossing_now} + 6'(OUTPUT_LATENCY);
    for (int lane = 0; lane < 8; lane++) begin
      logic [11:0] payload;
      logic        parity;
      if (status_now) begin
        payload = status[lane];
        parity  = status_parity[lane];
      end else if (candidate_now && ready && entries[lane].valid) begin
        payload = lower_now ? words[lane][11:0] : words[lane][23:12];
        parity  = lower_now ? entries[lane].parity[0] : entries[lane].parity[1];
      end else begin
        payload = IDLE_PAYLOAD;
        parity  = ^IDLE_PAYLOAD;
      end
      lane_words[lane] <= {frame_bit_now, payload, frame_bit_now ^ parity};
    end
  end

  // ----------------------------------------------------------------------
  // Candidate report for the readout
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      reporting   <= 1'b0;
      report_step <= '0;
    end else if (load) begin
      reporting   <= 1'b1;
      report_step <= '0;
    end else if (reporting) begin
      reporting   <= report_step != 4'd15;
      report_step <= report_step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      report_write    <= 1'b0;
      candidate_write <= 1'b0;
    end else begin
      report_write    <= load;
      candidate_write <= reporting && entries[report_lane].valid;
    end
    if (load) begin
      report_window     <= load_window;
      report_valid      <= load_valid;
      report_candidates <= load_valid ? load_candidates : 5'd0;
      report_duplicates <= load_valid ? load_duplicates : 5'd0;
      report_repeats    <= load_valid ? load_repeats : 5'd0;
      report_not_owned  <= load_valid ? load_not_owned : 5'd0;
    end
    candidate_pass  <= held_window;
    candidate_index <= {report_high, report_lane};
    candidate_word  <= words[report_lane];
  end

endmodule
