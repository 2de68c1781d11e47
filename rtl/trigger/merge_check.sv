// ----------------------------------------------------------------------
// merge_check.sv  Track centroids, repeats, ownership and pT sort
// ----------------------------------------------------------------------
module merge_check
  import merge_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,

  input  logic                           store_write,
  input  logic [6:0]                     store_address,
  input  logic [22:0]                    store_data,

  input  logic                           start,
  input  logic [2:0]                     slot,
  input  logic [MAX_PEAKS-1:0]           present,
  input  logic [MAX_PEAKS-1:0]           all_five,
  input  logic [MAX_PEAKS-1:0]           kept,
  input  logic [MAX_PEAKS-1:0]           joins,
  input  logic [MAX_PEAKS-1:0][3:0]      target,

  output logic                           finish,
  output candidate_t [MAX_PEAKS-1:0]     sorted,
  output logic [4:0]                     candidates,
  output logic [4:0]                     duplicates,
  output logic [4:0]                     repeats,
  output logic [4:0]                     not_owned
);

  localparam int N = MAX_PEAKS;

  typedef struct packed {
    logic   valid;
    logic   five;
    point_t point;
  } track_t;

  // ----------------------------------------------------------------------
  // Peak store
  // ----------------------------------------------------------------------
  // Eight stream slots of 16 peaks. A stream writes the slot of its number
  // modulo 8, which is reused long after the pass has been read.
  (* no_rw_check *) logic [22:0] store [128];
  logic [6:0]  head_address;
  logic [6:0]  partner_address;
  logic [22:0] head_read;
  logic [22:0] partner_read;
  logic [22:0] head_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0] partner_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // The read data is registered once more, because the block RAM output
  // without its register is too slow for the centroid adders.
  always_ff @(posedge clk) begin
    if (store_write)
      store[store_address] <= store_data;
    head_read    <= store[head_address];
    partner_read <= store[partner_address];
    head_data    <= head_read;
    partner_data <= partner_read;
  end

  // ----------------------------------------------------------------------
  // Walk, highest index first
  // ----------------------------------------------------------------------
  // Walking down, every duplicate after a kept peak has been seen when the
  // kept peak comes up, and the lowest one that joins is written last.
  // start comes in the cycle before the first step, so the steps read the
  // pass through a registered index.
  logic              walking;
  logic [3:0]        here;
  logic [2:0]        walk_slot;
  logic [N-1:0]      paired;
  logic [N-1:0][3:0] partner;

  assign head_address    = {walk_slot, here};
  assign partner_address = {walk_slot, partner[here]};

  always_ff @(posedge clk) begin
    if (reset) begin
      walking <= 1'b0;
      here    <= '0;
    end else if (start) begin
      walking <= 1'b1;
      here    <= 4'd15;
    end else if (walking) begin
      walking <= here != 4'd0;
      here    <= here - 4'd1;
    end
    if (start)
      walk_slot <= slot;

    for (int i = 0; i < N; i++)
      if (start)
        paired[i] <= 1'b0;
      else if (walking && present[here] && !kept[here] && joins[here] && target[here] == 4'(i)) begin
        paired[i]  <= 1'b1;
        partner[i] <= here;
      end
  end

  // ----------------------------------------------------------------------
  // Centroid
  // ----------------------------------------------------------------------
  logic       at_read;
  logic       read_last;
  logic       read_kept;
  logic       read_duplicate;
  logic       read_five;
  logic       read_paired;
  logic [3:0] read_index;
  logic       at_centroid;
  logic       centroid_last;
  logic       centroid_kept;
  logic       centroid_duplicate;
  logic       centroid_five;
  logic       centroid_paired;
  logic [3:0] centroid_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      at_read       <= 1'b0;
      read_last     <= 1'b0;
      at_centroid   <= 1'b0;
      centroid_last <= 1'b0;
    end else begin
      at_read       <= walking;
      read_last     <= walking && here == 4'd0;
      at_centroid   <= at_read;
      centroid_last <= read_last;
    end
    read_kept          <= present[here] && kept[here];
    read_duplicate     <= present[here] && !kept[here];
    read_five          <= all_five[here];
    read_paired        <= paired[here];
    read_index         <= here;
    centroid_kept      <= read_kept;
    centroid_duplicate <= read_duplicate;
    centroid_five      <= read_five;
    centroid_paired    <= read_paired;
    centroid_index     <= read_index;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] phi_sum;
  logic [8:0]  kappa_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  point_t      centroid;

  always_comb begin
    phi_sum   = {1'b0, head_data[22:13]}
              + (centroid_paired ? {1'b0, partner_data[22:13]} : {1'b0, head_data[22:13]});
    kappa_sum = {1'b0, head_data[12:5]}
              + (centroid_paired ? {1'b0, partner_data[12:5]} : {1'b0, head_data[12:5]});
    centroid  = make_point(phi_sum[10:1], kappa_sum[8:1]);
  end

  // Tracks of this pass become the previous pass of the next one. They are
  // copied in the cycle after the last write, which is the cycle before the
  // next pass first compares.
  track_t [N-1:0] tracks_next;
  track_t [N-1:0] previous;

  always_ff @(posedge clk)
    if (reset)
      for (int i = 0; i < N; i++)
        tracks_next[i].valid <= 1'b0;
    else if (at_centroid)
      tracks_next[centroid_index] <= '{valid: centroid_kept, five: centroid_five, point: centroid};

  // ----------------------------------------------------------------------
  // Repeats against the previous pass
  // ----------------------------------------------------------------------
  logic       at_compare;
  logic       compare_last;
  logic       compare_kept;
  logic       compare_duplicate;
  logic       compare_five;
  point_t     compare_point;
  logic [4:0] compare_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      at_compare   <= 1'b0;
      compare_last <= 1'b0;
    end else begin
      at_compare   <= at_centroid;
      compare_last <= centroid_last;
    end
    compare_kept      <= centroid_kept;
    compare_duplicate <= centroid_duplicate;
    compare_five      <= centroid_five;
    compare_point     <= centroid;
    compare_mask      <= head_data[4:0];
  end

  always_ff @(posedge clk)
    if (reset)
      for (int i = 0; i < N; i++)
        previous[i].valid <= 1'b0;
    else if (compare_last)
      previous <= tracks_next;

  logic [N-1:0] match_now;
  probe_t       compare_probe;
  logic [10:0]  phi_corrected;
  logic [8:0]   kappa_corrected;
  logic [7:0]   kappa_out;
  sort_key_t    key_now;
  logic         owned_now;
  logic [1:0]   parity_now;

  always_comb begin
    compare_probe = make_probe(compare_point);
    for (int i = 0; i < N; i++) begin
      near_t window;
      window       = near(compare_probe, previous[i].point);
      match_now[i] = previous[i].valid
                  && (window.box || (window.ridge && (previous[i].five || !compare_five)));
    end

    phi_corrected   = {1'b0, compare_point.phi} + 11'(PHI0_CORRECTION);
    kappa_corrected = {1'b0, compare_point.kappa} + 9'(KAPPA_CORRECTION);
    kappa_out       = kappa_corrected[8] ? 8'hFF : kappa_corrected[7:0];
    key_now.phi      = phi_corrected[10] ? 10'h3FF : phi_corrected[9:0];
    key_now.above    = kappa_out > 8'(KAPPA_ZERO);
    key_now.distance = key_now.above ? kappa_out - 8'(KAPPA_ZERO) : 8'(KAPPA_ZERO) - kappa_out;
    key_now.later    = !compare_five;
    owned_now = compare_point.phi >= 10'(OWNED_LOW) && compare_point.phi < 10'(OWNED_HIGH);
    parity_now = {^{key_now.phi, kappa_out[7:6]}, !(^{kappa_out[5:0], compare_mask})};
  end

  logic         at_sort;
  logic         sort_last;
  logic         sort_kept;
  logic         sort_duplicate;
  logic         sort_owned;
  logic [N-1:0] sort_match;
  sort_key_t    sort_key;
  logic [4:0]   sort_mask;
  logic [1:0]   sort_parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      at_sort   <= 1'b0;
      sort_last <= 1'b0;
    end else begin
      at_sort   <= at_compare;
      sort_last <= compare_last;
    end
    sort_kept      <= compare_kept;
    sort_duplicate <= compare_duplicate;
    sort_owned     <= owned_now;
    sort_match     <= match_now;
    sort_key       <= key_now;
    sort_mask      <= compare_mask;
    sort_parity    <= parity_now;
  end

  // ----------------------------------------------------------------------
  // Ownership and insertion sort
  // ----------------------------------------------------------------------
  // The walk runs from the highest index down, so a new candidate goes in
  // front of equal keys, which keeps equal candidates in strength order.
  logic               repeat_now;
  logic               first_now;
  logic               insert;
  logic [N:0]         ahead;
  candidate_t [N:0]   shifted;

  always_comb begin
    repeat_now = sort_match != '0;
    first_now  = sort_kept && !repeat_now;
    insert     = at_sort && first_now && sort_owned;

    // ahead[e + 1]: entry e stays in front of the new one
    ahead[0]   = 1'b1;
    shifted[0] = '{valid: 1'b1, key: sort_key, mask: sort_mask, parity: sort_parity};
    for (int e = 0; e < N; e++) begin
      ahead[e + 1]   = !finish && sorted[e].valid && sorted[e].key < sort_key;
      shifted[e + 1] = sorted[e];
    end
  end

  // The list and the counts of a pass are read in the cycle after its last
  // step and cleared in the same cycle, in which the next pass may already
  // insert its first candidate.
  always_ff @(posedge clk) begin
    if (reset)
      finish <= 1'b0;
    else
      finish <= sort_last;

    for (int e = 0; e < N; e++)
      if (reset) begin
        sorted[e].valid <= 1'b0;
      end else if (insert && !ahead[e + 1]) begin
        sorted[e]       <= ahead[e] ? shifted[0] : shifted[e];
        sorted[e].valid <= ahead[e] || (!finish && shifted[e].valid);
      end else if (finish) begin
        sorted[e].valid <= 1'b0;
      end

    if (reset) begin
      candidates <= '0;
      duplicates <= '0;
      repeats    <= '0;
      not_owned  <= '0;
    end else begin
      candidates <= (finish ? 5'd0 : candidates) + 5'(insert);
      duplicates <= (finish ? 5'd0 : duplicates) + 5'(at_sort && sort_duplicate);
      repeats    <= (finish ? 5'd0 : repeats) + 5'(at_sort && sort_kept && repeat_now);
      not_owned  <= (finish ? 5'd0 : not_owned) + 5'(at_sort && first_now && !sort_owned);
    end
  end

endmodule
