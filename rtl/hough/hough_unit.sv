// ----------------------------------------------------------------------
// hough_unit.sv  Hough vote banks and peak finder
// ----------------------------------------------------------------------
module hough_unit #(
  parameter int ROWS       = tsf_tables_pkg::ROWS,
  parameter int LIST_DEPTH = 6,
  parameter int MAX_PEAKS  = 16
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        window_start,
  input  logic        vote0_valid,
  input  logic [2:0]  vote0_superlayer,
  input  logic [12:0] vote0_phi,
  input  logic        vote1_valid,
  input  logic [2:0]  vote1_superlayer,
  input  logic [12:0] vote1_phi,

  output logic        peak_valid,
  output logic [27:0] peak_word,
  output logic        peak_last,
  output logic [11:0] queue_full_drops,
  output logic [11:0] window_end_drops,
  output logic [11:0] list_full_drops,
  output logic [11:0] peak_overflow_drops
);

  // ----------------------------------------------------------------------
  // Port registers and window timing
  // ----------------------------------------------------------------------
  logic              start_port;
  logic [1:0]        valid_port;
  logic [1:0][2:0]   superlayer_port;
  logic [1:0][12:0]  phi_port;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_port <= 1'b0;
      valid_port <= '0;
    end else begin
      start_port <= window_start;
      valid_port <= {vote1_valid, vote0_valid};
    end
    superlayer_port <= {vote1_superlayer, vote0_superlayer};
    phi_port        <= {vote1_phi, vote0_phi};
  end

  // A window always lasts 16 cycles. A start inside a window is ignored, so
  // no pass is cut short.
  logic       window_open;
  logic [3:0] window_cycle;
  logic       parity;
  logic       start_now;
  logic       open_now;
  logic [3:0] cycle_now;

  always_comb begin
    start_now = start_port && (!window_open || window_cycle == 4'd15);
    open_now  = start_now || (window_open && window_cycle != 4'd15);
    cycle_now = start_now ? 4'd0 : window_cycle + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_open  <= 1'b0;
      window_cycle <= 4'd0;
      parity       <= 1'b1;
    end else begin
      window_open  <= open_now;
      window_cycle <= cycle_now;
      if (start_now)
        parity <= !parity;
    end
  end

  // ----------------------------------------------------------------------
  // Segment split, shared by all rows
  // ----------------------------------------------------------------------
  // phi + 508 = 8 * coarse + fine, coarse = 7 * word + position. The
  // division by 7 uses coarse = 63 * high + (high + low).
  logic              first1, last1, parity1;
  logic [1:0]        valid1;
  logic [1:0][2:0]   superlayer1;
  logic [1:0][2:0]   fine1;
  logic [1:0][4:0]   high1;
  logic [1:0][7:0]   rest1;

  always_ff @(posedge clk) begin
    if (rst) begin
      first1 <= 1'b0;
      last1  <= 1'b0;
      valid1 <= '0;
    end else begin
      first1 <= start_now;
      last1  <= open_now && cycle_now == 4'd15;
      valid1 <= valid_port & {2{open_now}};
    end
    parity1 <= start_now ? !parity : parity;
    for (int slot = 0; slot < 2; slot++) begin
      logic signed [13:0] shifted;
      logic signed [10:0] coarse;
      shifted           = 14'(signed'(phi_port[slot])) + 14'sd508;
      coarse            = 11'(shifted >>> 3);
      superlayer1[slot] <= superlayer_port[slot];
      fine1[slot]       <= shifted[2:0];
      high1[slot]       <= 5'(coarse >>> 6);
      rest1[slot]       <= 8'(signed'(5'(coarse >>> 6))) + {2'b0, coarse[5:0]};
    end
  end

  function automatic logic signed [4:0] sevenths(logic signed [7:0] value);
    logic signed [4:0] quotient;
    quotient = -5'sd2;
    for (int k = -1; k <= 10; k++)
      if (value >= 8'(7 * k))
        quotient = 5'(k);
    return quotient;
  endfunction

  logic              first2, last2, parity2;
  logic [1:0]        valid2;
  logic [1:0][2:0]   superlayer2;
  logic [1:0][2:0]   fine2;
  logic [1:0][2:0]   position2;
  logic [1:0][6:0]   word2;
  logic [1:0]        near2;

  always_ff @(posedge clk) begin
    if (rst) begin
      first2 <= 1'b0;
      last2  <= 1'b0;
      valid2 <= '0;
    end else begin
      first2 <= first1;
      last2  <= last1;
      valid2 <= valid1;
    end
    parity2 <= parity1;
    for (int slot = 0; slot < 2; slot++) begin
      logic signed [4:0] part;
      logic signed [8:0] word;
      part              = sevenths(rest1[slot]);
      word              = (9'(signed'(high1[slot])) <<< 3) + 9'(signed'(high1[slot])) + 9'(part);
      superlayer2[slot] <= superlayer1[slot];
      fine2[slot]       <= fine1[slot];
      position2[slot]   <= 3'(rest1[slot] - (8'(part) <<< 3) + 8'(part));
      word2[slot]       <= 7'(word);
      near2[slot]       <= word >= -9'sd4 && word <= 9'sd21;
    end
  end

  // ----------------------------------------------------------------------
  // Rows
  // ----------------------------------------------------------------------
  logic [ROWS-1:0][1:0]                      row_queue_full;
  logic [ROWS-1:0][2:0]                      row_window_end;
  logic [ROWS-1:0][2:0]                      row_list_full;
  logic [ROWS-1:0]                           row_frozen;
  logic [ROWS-1:0][1:0][2:0]                 frozen_count;
  logic [ROWS-1:0][1:0][LIST_DEPTH-1:0][10:0] frozen_entries;

  for (genvar k = 0; k < ROWS; k++) begin : rows
    hough_row #(.ROW(k), .LIST_DEPTH(LIST_DEPTH)) row (
      .clk                (clk),
      .rst                (rst),
      .window_first       (first2),
      .window_last        (last2),
      .pass_parity        (parity2),
      .segment_valid      (valid2),
      .segment_superlayer (superlayer2),
      .segment_fine       (fine2),
      .segment_position   (position2),
      .segment_word       (word2),
      .segment_near       (near2),
      .queue_full_drops   (row_queue_full[k]),
      .window_end_drops   (row_window_end[k]),
      .list_full_drops    (row_list_full[k]),
      .list_frozen        (row_frozen[k]),
      .frozen_count       (frozen_count[k]),
      .frozen_entries     (frozen_entries[k])
    );
  end

  // ----------------------------------------------------------------------
  // Vote drops per pass
  // ----------------------------------------------------------------------
  // Row drop sums leave the rows five cycles after the queue stage, and two
  // adder levels follow. The queue stage is two cycles after first2.
  localparam int GROUPS = (ROWS + 7) / 8;

  logic [8:0] first_delay, last_delay, parity_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_delay <= '0;
      last_delay  <= '0;
    end else begin
      first_delay <= {first_delay[7:0], first2};
      last_delay  <= {last_delay[7:0], last2};
    end
    parity_delay <= {parity_delay[7:0], parity2};
  end

  logic [GROUPS-1:0][7:0] group_queue_full, group_window_end, group_list_full;
  logic [11:0]            step_queue_full, step_window_end, step_list_full;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [7:0] queue_full, window_end, list_full;
      queue_full = '0;
      window_end = '0;
      list_full  = '0;
      for (int k = 8 * g; k < 8 * g + 8 && k < ROWS; k++) begin
        queue_full = queue_full + 8'(row_queue_full[k]);
        window_end = window_end + 8'(row_window_end[k]);
        list_full  = list_full + 8'(row_list_full[k]);
      end
      group_queue_full[g] <= queue_full;
      group_window_end[g] <= window_end;
      group_list_full[g]  <= list_full;
    end
    begin
      logic [11:0] queue_full, window_end, list_full;
      queue_full = '0;
      window_end = '0;
      list_full  = '0;
      for (int g = 0; g < GROUPS; g++) begin
        queue_full = queue_full + 12'(group_queue_full[g]);
        window_end = window_end + 12'(group_window_end[g]);
        list_full  = list_full + 12'(group_list_full[g]);
      end
      step_queue_full <= queue_full;
      step_window_end <= window_end;
      step_list_full  <= list_full;
    end
  end

  logic [11:0]      sum_queue_full, sum_window_end, sum_list_full;
  logic [11:0]      next_queue_full, next_window_end, next_list_full;
  logic [1:0][11:0] pass_queue_full, pass_window_end, pass_list_full;

  always_comb begin
    next_queue_full = (first_delay[8] ? 12'd0 : sum_queue_full) + step_queue_full;
    next_window_end = (first_delay[8] ? 12'd0 : sum_window_end) + step_window_end;
    next_list_full  = (first_delay[8] ? 12'd0 : sum_list_full) + step_list_full;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_queue_full  <= '0;
      sum_window_end  <= '0;
      sum_list_full   <= '0;
      pass_queue_full <= '0;
      pass_window_end <= '0;
      pass_list_full  <= '0;
    end else begin
      sum_queue_full <= next_queue_full;
      sum_window_end <= next_window_end;
      sum_list_full  <= next_list_full;
      if (last_delay[8]) begin
        pass_queue_full[parity_delay[8]] <= next_queue_full;
        pass_window_end[parity_delay[8]] <= next_window_end;
        pass_list_full[parity_delay[8]]  <= next_list_full;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Peak finder
  // ----------------------------------------------------------------------
  // Lists freeze five cycles after the queue stage, seven after first2.
  hough_peaks #(.ROWS(ROWS), .LIST_DEPTH(LIST_DEPTH), .MAX_PEAKS(MAX_PEAKS)) peaks (
    .clk                 (clk),
    .rst                 (rst),
    .list_frozen         (row_frozen[0]),
    .frozen_parity       (parity_delay[6]),
    .frozen_count        (frozen_count),
    .frozen_entries      (frozen_entries),
    .pass_queue_full     (pass_queue_full),
    .pass_window_end     (pass_window_end),
    .pass_list_full      (pass_list_full),
    .peak_valid          (peak_valid),
    .peak_word           (peak_word),
    .peak_last           (peak_last),
    .queue_full_drops    (queue_full_drops),
    .window_end_drops    (window_end_drops),
    .list_full_drops     (list_full_drops),
    .peak_overflow_drops (peak_overflow_drops)
  );

endmodule
