// ----------------------------------------------------------------------
// hough_unit.sv  Hough vote banks and peak finder
// ----------------------------------------------------------------------
module hough_unit #(
  parameter int ROWS      = tsf_tables_pkg::ROWS,
  parameter int MAX_PEAKS = 16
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

  output logic        peak0_valid,
  output logic [27:0] peak0_word,
  output logic        peak1_valid,
  output logic [27:0] peak1_word,
  output logic        peak_last,
  output logic [11:0] queue_full_drops,
  output logic [11:0] window_end_drops,
  output logic [11:0] list_full_drops,
  output logic [11:0] peak_overflow_drops
);

  // ----------------------------------------------------------------------
  // Window timing
  // ----------------------------------------------------------------------
  // A window always lasts 16 cycles. A start inside a window is ignored, so
  // no pass is cut short.
  logic       window_open;
  logic [3:0] window_cycle;
  logic       parity;
  logic       start_now;
  logic       open_now;
  logic [3:0] cycle_now;

  always_comb begin
    start_now = window_start && (!window_open || window_cycle == 4'd15);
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
  // phi + 508 = 8 * coarse + fine, coarse = 6 * word + position. The
  // division by 6 uses coarse = 60 * high + (4 * high + low).
  // Six bins per word put the word boundaries of neighbouring sectors (96
  // bins apart) on the same bins, so both boards list the same cells.

  // floor(value / 6) for the value range -32 to 95, as a table
  function automatic logic [1279:0] sixth_table();
    logic [1279:0] table_bits;
    int            value;
    table_bits = '0;
    for (int index = 0; index < 256; index++) begin
      value = index < 128 ? index : index - 256;
      table_bits[5*index +: 5] = 5'(value >= 0 ? value / 6 : -((-value + 5) / 6));
    end
    return table_bits;
  endfunction

  localparam logic [1279:0] SIXTHS = sixth_table();

  logic [1:0][2:0]   superlayer_port;
  logic [1:0][12:0]  phi_port;
  logic              split_first, split_last, split_parity;
  logic [1:0]        split_valid;
  logic [1:0][2:0]   split_superlayer;
  logic [1:0][2:0]   split_fine;
  logic [1:0][2:0]   split_position;
  logic [1:0][6:0]   split_word;
  logic [1:0]        split_near;

  assign superlayer_port = {vote1_superlayer, vote0_superlayer};
  assign phi_port        = {vote1_phi, vote0_phi};

  // The split is a single stage because the peak stream of a full pass
  // must end by the first write of its frame slot.
  always_ff @(posedge clk) begin
    if (rst) begin
      split_first <= 1'b0;
      split_last  <= 1'b0;
      split_valid <= '0;
    end else begin
      split_first <= start_now;
      split_last  <= open_now && cycle_now == 4'd15;
      split_valid <= {vote1_valid, vote0_valid} & {2{open_now}};
    end
    split_parity     <= start_now ? !parity : parity;
    split_superlayer <= superlayer_port;
    for (int slot = 0; slot < 2; slot++) begin
      logic signed [13:0] shifted;
      logic signed [10:0] coarse;
      logic [8:0]         ten;
      logic [7:0]         rest;
      logic [4:0]         part;
      logic signed [8:0]  word;
      shifted = 14'(signed'(phi_port[slot])) + 14'sd508;
      coarse  = 11'(shifted >>> 3);
      ten     = (9'(coarse >>> 6) <<< 1) + (9'(coarse >>> 6) <<< 3);
      rest    = (8'(signed'(5'(coarse >>> 6))) <<< 2) + {2'b0, coarse[5:0]};
      part    = SIXTHS[5*rest +: 5];
      word    = ten + 9'(signed'(part));

      split_fine[slot]     <= shifted[2:0];
      split_position[slot] <= 3'(rest - (8'(signed'(part)) <<< 2) - (8'(signed'(part)) <<< 1));
      split_word[slot]     <= 7'(word);
      split_near[slot]     <= word >= -9'sd5 && word <= 9'sd25;
    end
  end

  // ----------------------------------------------------------------------
  // Rows
  // ----------------------------------------------------------------------
  logic [ROWS-1:0][1:0]      row_queue_full;
  logic [ROWS-1:0][1:0][1:0] row_window_end;
  logic [ROWS-1:0][1:0]      row_list_full;
  logic [ROWS-1:0][1:0]      listed_valid;
  logic [ROWS-1:0][1:0][3:0] listed_address;
  logic [ROWS-1:0][1:0][2:0] listed_position;
  logic [ROWS-1:0][1:0][4:0] listed_mask;

  for (genvar k = 0; k < ROWS; k++) begin : rows
    hough_row #(.ROW(k)) row (
      .clk                (clk),
      .rst                (rst),
      .window_first       (split_first),
      .window_last        (split_last),
      .pass_parity        (split_parity),
      .segment_valid      (split_valid),
      .segment_superlayer (split_superlayer),
      .segment_fine       (split_fine),
      .segment_position   (split_position),
      .segment_word       (split_word),
      .segment_near       (split_near),
      .queue_full_drops   (row_queue_full[k]),
      .window_end_drops   (row_window_end[k]),
      .list_full_drops    (row_list_full[k]),
      .listed_valid       (listed_valid[k]),
      .listed_address     (listed_address[k]),
      .listed_position    (listed_position[k]),
      .listed_mask        (listed_mask[k])
    );
  end

  // ----------------------------------------------------------------------
  // Vote drops per pass
  // ----------------------------------------------------------------------
  // The queue stage runs two cycles after split_first. Queue and window-end
  // drops leave the banks one cycle after it, list drops three, and the
  // sums below take two more.
  logic [5:0] first_delay, last_delay;

  always_ff @(posedge clk)
    if (rst) begin
      first_delay <= '0;
      last_delay  <= '0;
    end else begin
      first_delay <= {first_delay[4:0], split_first};
      last_delay  <= {last_delay[4:0], split_last};
    end

  logic [ROWS-1:0][2:0] pair_queue_full, pair_window_end, pair_list_full;
  logic [6:0]           step_queue_full, step_list_full;
  logic [7:0]           step_window_end;

  for (genvar k = 0; k < ROWS; k++) begin : pairs
    always_ff @(posedge clk) begin
      pair_queue_full[k] <= 3'(row_queue_full[k][0]) + 3'(row_queue_full[k][1]);
      pair_window_end[k] <= 3'(row_window_end[k][0]) + 3'(row_window_end[k][1]);
      pair_list_full[k]  <= 3'(row_list_full[k][0]) + 3'(row_list_full[k][1]);
    end
  end

  always_ff @(posedge clk) begin
    step_queue_full <= '0;
    step_window_end <= '0;
    step_list_full  <= '0;
    begin
      logic [6:0] queue_full, list_full;
      logic [7:0] window_end;
      queue_full = '0;
      window_end = '0;
      list_full  = '0;
      for (int k = 0; k < ROWS; k++) begin
        queue_full += 7'(pair_queue_full[k]);
        window_end += 8'(pair_window_end[k]);
        list_full  += 7'(pair_list_full[k]);
      end
      step_queue_full <= queue_full;
      step_window_end <= window_end;
      step_list_full  <= list_full;
    end
  end

  // Queue and window-end steps arrive four cycles after split_first and
  // split_last, list steps six.
  logic [11:0] sum_queue_full, sum_window_end, sum_list_full;
  logic [11:0] pass_queue_full, pass_window_end, pass_list_full;

  always_ff @(posedge clk)
    if (rst) begin
      sum_queue_full  <= '0;
      sum_window_end  <= '0;
      sum_list_full   <= '0;
      pass_queue_full <= '0;
      pass_window_end <= '0;
      pass_list_full  <= '0;
    end else begin
      sum_queue_full <= (first_delay[3] ? 12'd0 : sum_queue_full) + 12'(step_queue_full);
      sum_window_end <= (first_delay[3] ? 12'd0 : sum_window_end) + 12'(step_window_end);
      sum_list_full  <= (first_delay[5] ? 12'd0 : sum_list_full) + 12'(step_list_full);
      if (last_delay[3]) begin
        pass_queue_full <= sum_queue_full + 12'(step_queue_full);
        pass_window_end <= sum_window_end + 12'(step_window_end);
      end
      if (last_delay[5])
        pass_list_full <= sum_list_full + 12'(step_list_full);
    end

  // ----------------------------------------------------------------------
  // Peak finder
  // ----------------------------------------------------------------------
  // The last list update of a pass is three cycles after split_last, so the
  // lists are final in the cycle after. The pass drops are read with the
  // last peak, at least three cycles later.
  hough_peaks #(.ROWS(ROWS), .MAX_PEAKS(MAX_PEAKS)) peaks (
    .clk                 (clk),
    .rst                 (rst),
    .lists_final         (last_delay[3]),
    .listed_valid        (listed_valid),
    .listed_address      (listed_address),
    .listed_position     (listed_position),
    .listed_mask         (listed_mask),
    .pass_queue_full     (pass_queue_full),
    .pass_window_end     (pass_window_end),
    .pass_list_full      (pass_list_full),
    .peak0_valid         (peak0_valid),
    .peak0_word          (peak0_word),
    .peak1_valid         (peak1_valid),
    .peak1_word          (peak1_word),
    .peak_last           (peak_last),
    .queue_full_drops    (queue_full_drops),
    .window_end_drops    (window_end_drops),
    .list_full_drops     (list_full_drops),
    .peak_overflow_drops (peak_overflow_drops)
  );

endmodule
