// ----------------------------------------------------------------------
// latency_buffer.sv  Latency buffer rows and span hit counts
// ----------------------------------------------------------------------
module latency_buffer
  import hit_geometry::*;
(
  input  logic                    clk,
  input  logic                    reset,

  input  logic                    write,
  input  logic [8:0]              write_crossing,
  input  logic [LANES-1:0]        hit_valid,
  input  logic [LANES-1:0][3:0]   hit_age,
  input  logic [LANES-1:0]        hit_fine,
  input  logic [LANES-1:0][5:0]   hit_address,

  input  logic                    read,
  input  logic [8:0]              read_address,
  output logic [LANES-1:0][11:0]  read_words,

  input  logic [4:0]              span_pass,
  output logic [9:0]              span_found,
  output logic [6:0]              span_rows
);

  localparam int          BANKS        = LANES / 3;
  localparam int          MAX_HITS     = 351;

  // ----------------------------------------------------------------------
  // Stored words
  // ----------------------------------------------------------------------
  // A hit on an address beyond the lane's wires is discarded, as the core
  // does for the trigger path. Only the valid bit is cleared: a word
  // without a hit is already the idle word, and the other bits of a
  // discarded hit are never read.
  logic [LANES-1:0]       stored;
  logic [LANES-1:0][11:0] words;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_words
    localparam int LANE_SIZE = wires(lane_superlayer(lane));

    assign stored[lane] = hit_valid[lane] && {1'b0, hit_address[lane]} < 7'(LANE_SIZE);
    assign words[lane]  = {stored[lane], hit_age[lane], hit_fine[lane], hit_address[lane]};
  end

  // ----------------------------------------------------------------------
  // Rows, three lanes to an EBR
  // ----------------------------------------------------------------------
  for (genvar bank = 0; bank < BANKS; bank++) begin : banks
    (* no_rw_check *) logic [35:0] rows [512];

    always_ff @(posedge clk) begin
      if (write)
        rows[write_crossing[8:0]] <= {words[3 * bank + 2], words[3 * bank + 1], words[3 * bank]};
      if (read)
        {read_words[3 * bank + 2], read_words[3 * bank + 1], read_words[3 * bank]} <= rows[read_address];
    end
  end

  // ----------------------------------------------------------------------
  // Hits per window of true time
  // ----------------------------------------------------------------------
  // A hit with age a in crossing 8W+p belongs to window W when a <= p, to
  // W-1 when a <= p+8 and to W-2 otherwise. The hits of window W-2 are all
  // delivered by the end of window W, so the span of pass W (windows W-3
  // and W-2) is counted at its end.
  logic [2:0]  position;
  logic [23:0] this_window, one_back, two_back;
  logic [4:0]  count_this, count_one, count_two;

  assign position = write_crossing[2:0];

  always_comb
    for (int lane = 0; lane < LANES; lane++) begin
      this_window[lane] = stored[lane] && hit_age[lane] <= {1'b0, position};
      two_back[lane]    = stored[lane] && hit_age[lane] > {1'b1, position};
      one_back[lane]    = stored[lane] && !this_window[lane] && !two_back[lane];
    end

  // the counts are added a cycle after the write
  logic       counted, counted_end;
  logic [4:0] counted_slot;

  always_ff @(posedge clk) begin
    count_this   <= 5'($countones(this_window));
    count_one    <= 5'($countones(one_back));
    count_two    <= 5'($countones(two_back));
    counted      <= write && !reset;
    counted_end  <= write && position == 3'd7;
    counted_slot <= write_crossing[7:3];
  end

  logic [9:0] current, previous, older, complete;
  logic [9:0] older_final;
  logic [9:0] found;
  logic       window_end;
  logic [4:0] window_slot;

  assign older_final = older + 10'(count_two);

  always_ff @(posedge clk)
    if (reset) begin
      current    <= '0;
      previous   <= '0;
      older      <= '0;
      complete   <= '0;
      window_end <= 1'b0;
    end else begin
      window_end <= 1'b0;
      if (counted && counted_end) begin
        found       <= complete + older_final;
        window_slot <= counted_slot;
        window_end  <= 1'b1;
        complete    <= older_final;
        older       <= previous + 10'(count_one);
        previous    <= current + 10'(count_this);
        current     <= '0;
      end else if (counted) begin
        current  <= current + 10'(count_this);
        previous <= previous + 10'(count_one);
        older    <= older_final;
      end
    end

  // ----------------------------------------------------------------------
  // Hit rows of the span
  // ----------------------------------------------------------------------
  // ceil(min(found, MAX_HITS) / 3) by restoring division, one bit per
  // cycle, well inside the 16 cycles before the next window ends. The
  // quotient is at most 117, so its top two bits are shifted out.
  logic [8:0] dividend;
  logic [6:0] quotient;
  logic [1:0] remainder;
  logic [2:0] trial;
  logic [3:0] steps;
  logic       dividing;
  logic       ring_write;

  assign trial = {remainder, dividend[8]};

  always_ff @(posedge clk)
    if (reset) begin
      dividing   <= 1'b0;
      ring_write <= 1'b0;
      steps      <= '0;
    end else begin
      ring_write <= 1'b0;
      if (window_end) begin
        dividend  <= 9'((found > 10'(MAX_HITS) ? 10'(MAX_HITS) : found) + 10'd2);
        remainder <= '0;
        steps     <= 4'd9;
        dividing  <= 1'b1;
      end else if (dividing) begin
        dividend   <= {dividend[7:0], 1'b0};
        quotient   <= {quotient[5:0], trial >= 3'd3};
        remainder  <= trial >= 3'd3 ? 2'(trial - 3'd3) : trial[1:0];
        steps      <= steps - 4'd1;
        dividing   <= steps != 4'd1;
        ring_write <= steps == 4'd1;
      end
    end

  logic [16:0] span_ring [32];

  always_ff @(posedge clk)
    if (ring_write)
      span_ring[window_slot] <= {found, quotient};

  assign {span_found, span_rows} = span_ring[span_pass];

endmodule
