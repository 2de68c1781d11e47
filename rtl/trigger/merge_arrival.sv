// ----------------------------------------------------------------------
// merge_arrival.sv  Peak capture, pairwise near bits, count-5 walk
// ----------------------------------------------------------------------
module merge_arrival
  import merge_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,

  input  logic                                 peak_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [27:0]                          peak_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                 peak_last,
  input  logic                                 pass_valid,
  input  logic [6:0][11:0]                     pass_counts,

  output logic                                 store_write,
  output logic [6:0]                           store_address,
  output logic [22:0]                          store_data,

  output logic                                 done,
  output logic                                 done_valid,
  output logic                                 done_overflow,
  output logic [4:0]                           done_peaks,
  output logic [2:0]                           done_slot,
  output logic [6:0][11:0]                     done_counts,
  output logic [MAX_PEAKS-1:0]                 five,
  output logic [MAX_PEAKS-1:0][MAX_PEAKS-1:0]  near_bits,
  output logic [MAX_PEAKS-1:0]                 kept,
  output logic [MAX_PEAKS-1:0]                 covered,
  output logic [MAX_PEAKS-1:0]                 joins,
  output logic [MAX_PEAKS-1:0][3:0]            target
);

  localparam int N = MAX_PEAKS;

  // ----------------------------------------------------------------------
  // Port registers
  // ----------------------------------------------------------------------
  logic             port_valid;
  logic             port_last;
  logic [27:5]      port_word;
  point_t           port_point;
  probe_t           port_probe;
  logic             port_pass_valid;
  logic [6:0][11:0] port_counts;
  point_t           point_in;

  assign point_in = make_point(peak_word[27:18], peak_word[17:10]);

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      port_last  <= 1'b0;
    end else begin
      port_valid <= peak_valid;
      port_last  <= peak_last;
    end
    port_word  <= peak_word[27:5];
    port_point <= point_in;
    port_probe <= make_probe(point_in);
    if (peak_last) begin
      port_pass_valid <= pass_valid;
      port_counts     <= pass_counts;
    end
  end

  // ----------------------------------------------------------------------
  // Capture and compare with the earlier peaks of the stream
  // ----------------------------------------------------------------------
  // The first stream that ends after a reset may have lost peaks while the
  // unit was held, so it is closed as invalid.
  point_t [N-1:0] points;
  logic [4:0]     index;
  logic           clean;
  logic           overflow;
  logic [2:0]     slot;
  logic           accept;
  logic [N-1:0]   row_now;

  always_comb begin
    accept = port_valid && !index[4];
    for (int i = 0; i < N; i++) begin
      near_t window;
      window     = near(port_probe, points[i]);
      row_now[i] = 5'(i) < index && (window.box || window.ridge);
    end
  end

  assign store_write   = accept;
  assign store_address = {slot, index[3:0]};
  assign store_data    = port_word[27:5];

  logic             row_valid;
  logic [3:0]       row_index;
  logic [N-1:0]     row_bits;
  logic             row_five;
  logic             row_end;
  logic             row_end_valid;
  logic             row_overflow;
  logic [4:0]       row_peaks;
  logic [2:0]       row_slot;
  logic [6:0][11:0] row_counts;

  always_ff @(posedge clk) begin
    if (reset) begin
      index     <= '0;
      clean     <= 1'b0;
      overflow  <= 1'b0;
      slot      <= '0;
      row_valid <= 1'b0;
      row_end   <= 1'b0;
    end else begin
      row_valid <= accept;
      row_end   <= port_last;
      if (port_last) begin
        index    <= '0;
        overflow <= 1'b0;
        clean    <= 1'b1;
        slot     <= slot + 3'd1;
      end else if (port_valid) begin
        if (index[4])
          overflow <= 1'b1;
        else
          index <= index + 5'd1;
      end
    end
    if (accept)
      points[index[3:0]] <= port_point;
    row_index     <= index[3:0];
    row_bits      <= row_now;
    row_five      <= &port_word[9:5];
    row_overflow  <= overflow || (port_valid && index[4]);
    row_end_valid <= port_pass_valid && clean && !overflow && !(port_valid && index[4]);
    row_peaks     <= index + 5'(accept);
    row_slot      <= slot;
    row_counts    <= port_counts;
  end

  // ----------------------------------------------------------------------
  // Count-5 walk
  // ----------------------------------------------------------------------
  // Count-5 peaks come first in strength order and in stream order among
  // themselves, so each is decided as it arrives. A count-4 peak only
  // collects whether a kept count-5 peak covers it.
  logic [N-1:0] hits;
  logic [N-1:0] first_hit;
  logic         keep_now;
  logic [3:0]   first_index;

  always_comb begin
    hits        = kept & five & row_bits;
    first_hit   = hits & (~hits + N'(1));
    keep_now    = row_five && hits == '0;
    first_index = '0;
    for (int i = 0; i < N; i++)
      if (first_hit[i])
        first_index |= 4'(i);
  end

  always_ff @(posedge clk)
    if (row_valid) begin
      five[row_index]      <= row_five;
      kept[row_index]      <= keep_now;
      joins[row_index]     <= row_five && hits != '0;
      target[row_index]    <= first_index;
      near_bits[row_index] <= row_bits;
      for (int i = 0; i < N; i++)
        if (4'(i) == row_index)
          covered[i] <= hits != '0;
        else
          covered[i] <= covered[i] || (keep_now && row_bits[i]);
    end

  // ----------------------------------------------------------------------
  // Stream end
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset)
      done <= 1'b0;
    else
      done <= row_end;
    done_valid    <= row_end_valid;
    done_overflow <= row_overflow;
    done_peaks    <= row_peaks;
    done_slot     <= row_slot;
    done_counts   <= row_counts;
  end

endmodule
