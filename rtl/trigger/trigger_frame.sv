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
  logic                  held;
  logic [5:0]            held_window;
  candidate_t [N-1:0]    held_sorted;
  logic [7:0][11:0]      held_status;
  logic [5:0]            merged;
  logic [5:0]            overflow;

  always_comb begin
    logic [5:0] sum;
    sum      = {1'b0, load_duplicates} + {1'b0, load_repeats};
    merged   = sum;
    overflow = load_counts[6] > 12'd63 ? 6'd63 : load_counts[6][5:0];
  end

  always_ff @(posedge clk) begin
    if (reset)
      held <= 1'b0;
    else if (load)
      held <= 1'b1;

    if (load) begin
      held_window <= load_window;
      held_sorted <= load_sorted;
      if (load_valid) begin
        held_status[0] <= {7'd0, load_candidates};
        for (int lane = 1; lane < 7; lane++)
          held_status[lane] <= load_counts[lane - 1];
        held_status[7] <= {overflow, merged};
      end else begin
        for (int e = 0; e < N; e++)
          held_sorted[e].valid <= 1'b0;
        held_status    <= '0;
        held_status[0] <= 12'h800;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Frame writes
  // ----------------------------------------------------------------------
  // The candidate-free crossings 5 to 7 go first, so the sorted list is
  // needed only from the fourth write on. A frame with no finished pass of
  // its window is sent as the frame of an invalid pass.
  logic       writing;
  logic [2:0] write_step;
  logic [5:0] write_window;
  logic [2:0] crossing_now;
  logic       frame_bit;
  logic       ready_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      writing    <= 1'b0;
      write_step <= '0;
    end else if (frame_start) begin
      writing    <= 1'b1;
      write_step <= 3'd1;
    end else if (writing) begin
      writing    <= write_step != 3'd7;
      write_step <= write_step + 3'd1;
    end
    if (frame_start)
      write_window <= frame_window;
  end

  always_comb begin
    logic [2:0] window_low;
    window_low   = frame_start ? frame_window[2:0] : write_window[2:0];
    crossing_now = frame_start ? 3'd5 : write_step + 3'd5;
    ready_now    = held && held_window == write_window;
    case (crossing_now)
      3'd4:    frame_bit = 1'b0;
      3'd5:    frame_bit = window_low[2];
      3'd6:    frame_bit = window_low[1];
      3'd7:    frame_bit = window_low[0];
      default: frame_bit = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset)
      lane_write <= 1'b0;
    else
      lane_write <= frame_start || writing;
    lane_crossing <= {(frame_start ? frame_window[2:0] : write_window[2:0]) + 3'd1, crossing_now}
                   + 6'(OUTPUT_LATENCY);
    for (int lane = 0; lane < 8; lane++) begin
      candidate_t entry;
      logic [23:0] word;
      logic [11:0] payload;
      entry = crossing_now[1] ? held_sorted[lane + 8] : held_sorted[lane];
      word  = word_of(entry.key.phi, entry.key.distance, entry.key.above, entry.mask);
      if (crossing_now == 3'd4)
        payload = ready_now ? held_status[lane] : (lane == 0 ? 12'h800 : 12'h000);
      else if (!crossing_now[2] && ready_now && entry.valid)
        payload = crossing_now[0] ? word[11:0] : word[23:12];
      else
        payload = IDLE_PAYLOAD;
      lane_words[lane] <= line_word(frame_bit, payload);
    end
  end

  // ----------------------------------------------------------------------
  // Candidate report for the readout
  // ----------------------------------------------------------------------
  logic       reporting;
  logic [3:0] report_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      reporting    <= 1'b0;
      report_index <= '0;
    end else if (load) begin
      reporting    <= 1'b1;
      report_index <= '0;
    end else if (reporting) begin
      reporting    <= report_index != 4'd15;
      report_index <= report_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      report_write    <= 1'b0;
      candidate_write <= 1'b0;
    end else begin
      report_write    <= load;
      candidate_write <= reporting && held_sorted[report_index].valid;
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
    candidate_index <= report_index;
    candidate_word  <= word_of(held_sorted[report_index].key.phi, held_sorted[report_index].key.distance,
                               held_sorted[report_index].key.above, held_sorted[report_index].mask);
  end

endmodule
