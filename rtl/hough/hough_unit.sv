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
  logic [1:0][8:0]   nine1;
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
      nine1[slot]       <= 9'(coarse >>> 6) + (9'(coarse >>> 6) <<< 3);
      rest1[slot]       <= 8'(signed'(5'(coarse >>> 6))) + {2'b0, coarse[5:0]};
    end
  end

  // floor(value / 7) for the value range -8 to 71, as a table
  function automatic logic [1279:0] seventh_table();
    logic [1279:0] table_bits;
    int            value;
    table_bits = '0;
    for (int index = 0; index < 256; index++) begin
      value = index < 128 ? index : index - 256;
      table_bits[5*index +: 5] = 5'(value >= 0 ? value / 7 : -((-value + 6) / 7));
    end
    return table_bits;
  endfunction

  localparam logic [1279:0] SEVENTHS = seventh_table();

  logic              first2, last2, parity2;
  logic [1:0]        valid2;
  logic [1:0][2:0]   superlayer2;
  logic [1:0][2:0]   fine2;
  logic [1:0][8:0]   nine2;
  logic [1:0][7:0]   rest2;
  logic [1:0][4:0]   part2;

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
    parity2     <= parity1;
    superlayer2 <= superlayer1;
    fine2       <= fine1;
    nine2       <= nine1;
    rest2       <= rest1;
    for (int slot = 0; slot < 2; slot++)
      part2[slot] <= SEVENTHS[5*rest1[slot] +: 5];
  end

  logic              first3, last3, parity3;
  logic [1:0]        valid3;
  logic [1:0][2:0]   superlayer3;
  logic [1:0][2:0]   fine3;
  logic [1:0][2:0]   position3;
  logic [1:0][6:0]   word3;
  logic [1:0]        near3;

  always_ff @(posedge clk) begin
    if (rst) begin
      first3 <= 1'b0;
      last3  <= 1'b0;
      valid3 <= '0;
    end else begin
      first3 <= first2;
      last3  <= last2;
      valid3 <= valid2;
    end
    parity3     <= parity2;
    superlayer3 <= superlayer2;
    fine3       <= fine2;
    for (int slot = 0; slot < 2; slot++) begin
      logic signed [8:0] word;
      word            = nine2[slot] + 9'(signed'(part2[slot]));
      position3[slot] <= 3'(rest2[slot] - (8'(signed'(part2[slot])) <<< 3) + 8'(signed'(part2[slot])));
      word3[slot]     <= 7'(word);
      near3[slot]     <= word >= -9'sd4 && word <= 9'sd21;
    end
  end

  // ----------------------------------------------------------------------
  // Rows
  // ----------------------------------------------------------------------
  logic [ROWS-1:0][1:0]                      row_queue_full;
  logic [ROWS-1:0][2:0]                      row_window_end;
  logic [ROWS-1:0][2:0]                      row_list_full;
  logic [ROWS-1:0][1:0][2:0]                 frozen_count;
  logic [ROWS-1:0][1:0][LIST_DEPTH-1:0][10:0] frozen_entries;

  for (genvar k = 0; k < ROWS; k++) begin : rows
    hough_row #(.ROW(k), .LIST_DEPTH(LIST_DEPTH)) row (
      .clk                (clk),
      .rst                (rst),
      .window_first       (first3),
      .window_last        (last3),
      .pass_parity        (parity3),
      .segment_valid      (valid3),
      .segment_superlayer (superlayer3),
      .segment_fine       (fine3),
      .segment_position   (position3),
      .segment_word       (word3),
      .segment_near       (near3),
      .queue_full_drops   (row_queue_full[k]),
      .window_end_drops   (row_window_end[k]),
      .list_full_drops    (row_list_full[k]),
      .frozen_count       (frozen_count[k]),
      .frozen_entries     (frozen_entries[k])
    );
  end

  // ----------------------------------------------------------------------
  // Vote drops per pass
  // ----------------------------------------------------------------------
  // Row drop sums leave the rows six cycles after the queue stage, and two
  // adder levels follow. The queue stage is three cycles after first3.
  localparam int GROUPS = (ROWS + 7) / 8;

  if (GROUPS > 8) begin : too_many_rows
    $error("hough_unit sums the drops of at most 64 rows");
  end

  logic [10:0] first_delay, last_delay, parity_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_delay <= '0;
      last_delay  <= '0;
    end else begin
      first_delay <= {first_delay[9:0], first3};
      last_delay  <= {last_delay[9:0], last3};
    end
    parity_delay <= {parity_delay[9:0], parity3};
  end

  function automatic logic [11:0] sum_of_eight(logic [7:0][11:0] value);
    return ((value[0] + value[1]) + (value[2] + value[3]))
         + ((value[4] + value[5]) + (value[6] + value[7]));
  endfunction

  logic [GROUPS-1:0][11:0] group_queue_full, group_window_end, group_list_full;
  logic [11:0]             step_queue_full, step_window_end, step_list_full;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [7:0][11:0] queue_full, window_end, list_full;
      queue_full = '0;
      window_end = '0;
      list_full  = '0;
      for (int k = 0; k < 8; k++)
        if (8 * g + k < ROWS) begin
          queue_full[k] = 12'(row_queue_full[8 * g + k]);
          window_end[k] = 12'(row_window_end[8 * g + k]);
          list_full[k]  = 12'(row_list_full[8 * g + k]);
        end
      group_queue_full[g] <= sum_of_eight(queue_full);
      group_window_end[g] <= sum_of_eight(window_end);
      group_list_full[g]  <= sum_of_eight(list_full);
    end
    begin
      logic [7:0][11:0] queue_full, window_end, list_full;
      queue_full = '0;
      window_end = '0;
      list_full  = '0;
      for (int g = 0; g < GROUPS && g < 8; g++) begin
        queue_full[g] = group_queue_full[g];
        window_end[g] = group_window_end[g];
        list_full[g]  = group_list_full[g];
      end
      step_queue_full <= sum_of_eight(queue_full);
      step_window_end <= sum_of_eight(window_end);
      step_list_full  <= sum_of_eight(list_full);
    end
  end

  logic [11:0]      sum_queue_full, sum_window_end, sum_list_full;
  logic [11:0]      next_queue_full, next_window_end, next_list_full;
  logic [1:0][11:0] pass_queue_full, pass_window_end, pass_list_full;

  always_comb begin
    next_queue_full = (first_delay[10] ? 12'd0 : sum_queue_full) + step_queue_full;
    next_window_end = (first_delay[10] ? 12'd0 : sum_window_end) + step_window_end;
    next_list_full  = (first_delay[10] ? 12'd0 : sum_list_full) + step_list_full;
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
      if (last_delay[10]) begin
        pass_queue_full[parity_delay[10]] <= next_queue_full;
        pass_window_end[parity_delay[10]] <= next_window_end;
        pass_list_full[parity_delay[10]]  <= next_list_full;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Peak finder
  // ----------------------------------------------------------------------
  // Lists freeze six cycles after the queue stage, nine after first3, and
  // the peak finder is told one cycle ahead.
  hough_peaks #(.ROWS(ROWS), .LIST_DEPTH(LIST_DEPTH), .MAX_PEAKS(MAX_PEAKS)) peaks (
    .clk                 (clk),
    .rst                 (rst),
    .lists_next          (last_delay[7]),
    .next_parity         (parity_delay[7]),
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
