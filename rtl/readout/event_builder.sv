// ----------------------------------------------------------------------
// event_builder.sv  Event rows from candidates and span hits
// ----------------------------------------------------------------------
module event_builder
  import readout_pkg::*;
  import hit_geometry::LANES;
(
  input  logic                   clk,
  input  logic                   running,

  input  logic                   event_pending,
  input  logic [2:0]             event_slot,
  input  event_info_t            event_info,
  output logic                   event_take,
  output logic                   event_done,
  output logic [2:0]             done_slot,

  output logic                   span_read,
  output logic [8:0]             span_address,
  input  logic [LANES-1:0][11:0] span_words,

  output logic                   candidate_read,
  output logic [5:0]             candidate_pass,
  output logic [2:0]             candidate_row,
  input  logic [47:0]            candidate_words,

  output logic                   write,
  output logic [1:0]             write_half,
  output logic [8:0]             write_address,
  output logic [1:0][47:0]       write_rows
);

  // ----------------------------------------------------------------------
  // Event in hand
  // ----------------------------------------------------------------------
  logic        busy;
  logic [2:0]  slot;
  event_info_t info;
  logic [3:0]  candidate_rows;
  logic        header_done, candidates_done, hits_done;

  assign event_take     = running && !busy && event_pending;
  assign candidate_rows = 4'((info.candidates + 5'd1) >> 1);

  always_ff @(posedge clk)
    if (!running) begin
      busy <= 1'b0;
    end else if (event_take) begin
      busy <= 1'b1;
      slot <= event_slot;
      info <= event_info;
    end else if (busy && header_done && candidates_done && hits_done) begin
      busy <= 1'b0;
    end

  assign event_done = busy && header_done && candidates_done && hits_done;
  assign done_slot  = slot;

  // ----------------------------------------------------------------------
  // Header and candidate rows
  // ----------------------------------------------------------------------
  // These writes give way to the hit writes. A candidate row read from the
  // ring stays at the ring output until it is written.
  logic [47:0] header_row, counts_row;
  logic [3:0]  next_candidate;
  logic        candidate_held;
  logic [2:0]  held_row;
  logic        hit_write;
  logic        other_write;
  logic [1:0]  other_half;
  logic [8:0]  other_address;
  logic [1:0][47:0] other_rows;
  logic        candidate_written;
  logic [23:0] second_candidate;

  assign header_row = {HEADER_MARK, 3'b000, info.flags, info.l1a_count, 3'b000, info.window};
  assign counts_row = {info.tag, info.candidates, 3'b000, info.hits, 2'b00, info.found,
                       4'b0000, info.rows};

  assign second_candidate = {1'b0, held_row, 1'b1} < info.candidates ? candidate_words[23:0]
                                                                      : CANDIDATE_FILLER;

  always_comb begin
    other_write   = 1'b0;
    other_half    = 2'b11;
    other_address = {slot, 6'd0};
    other_rows    = {counts_row, header_row};
    if (busy && !header_done) begin
      other_write = 1'b1;
    end else if (busy && candidate_held) begin
      other_write   = 1'b1;
      other_half    = held_row[0] ? 2'b10 : 2'b01;
      other_address = {slot, 3'd0, 3'(({1'b0, held_row} + 4'd2) >> 1)};
      other_rows    = {2{candidate_words[47:24], second_candidate}};
    end
  end

  assign candidate_written = busy && header_done && candidate_held && !hit_write;
  assign candidate_read    = busy && next_candidate < candidate_rows
                             && (!candidate_held || candidate_written);
  assign candidate_pass    = info.window[5:0];
  assign candidate_row     = next_candidate[2:0];

  always_ff @(posedge clk)
    if (!running || event_take) begin
      header_done    <= 1'b0;
      next_candidate <= '0;
      candidate_held <= 1'b0;
    end else if (busy) begin
      if (!header_done && !hit_write)
        header_done <= 1'b1;
      if (candidate_read) begin
        next_candidate <= next_candidate + 4'd1;
        held_row       <= next_candidate[2:0];
      end
      if (candidate_read)
        candidate_held <= 1'b1;
      else if (candidate_written)
        candidate_held <= 1'b0;
    end

  assign candidates_done = next_candidate == candidate_rows && !candidate_held;

  // ----------------------------------------------------------------------
  // Span rows
  // ----------------------------------------------------------------------
  // Rows 0 to 30 of the span start at crossing 8w-24 = 8(w-3), and row 31
  // cannot hold a hit of the span. The read port of the latency buffer is
  // the first pipeline stage: it holds its row until the mask stage takes
  // it. Row 0 is read in the cycle the event is taken.
  logic       hits_active;
  logic [4:0] next_row;
  logic [8:0] span_first;
  logic       issue;

  logic       e_valid;
  logic [4:0] e_row;
  logic       m_valid, m_load;
  logic [4:0] m_row;
  logic [LANES-1:0]       m_mask;
  logic [LANES-1:0][10:0] m_data;
  logic       k_valid, k_load;
  logic [4:0] k_row;
  logic [LANES-1:0]       k_mask;
  logic [LANES-1:0][10:0] k_data;
  logic [LANES-1:0][4:0]  k_rank;
  logic       x_take;

  logic start_read;

  assign start_read   = event_take && event_info.hits != 9'd0;
  assign issue        = hits_active && next_row != 5'(SPAN_ROWS) && (!e_valid || m_load);
  assign span_read    = issue || start_read;
  assign span_address = start_read ? {event_info.window[5:0] - 6'd3, 3'b000} : span_first + 9'(next_row);
  assign m_load       = e_valid && (!m_valid || k_load);
  assign k_load       = m_valid && (!k_valid || x_take);

  always_ff @(posedge clk)
    if (event_take)
      span_first <= {event_info.window[5:0] - 6'd3, 3'b000};

  // span hits of a row
  logic [LANES-1:0]       row_mask;
  logic [LANES-1:0][10:0] row_data;

  // A hit of row i belongs to the span when i - age lies in 0..15: an age
  // up to i in rows 0 to 15, and above i - 16 in rows 16 to 30. The word
  // keeps its age, and the crossing within the span is formed after the
  // hits are picked.
  for (genvar lane = 0; lane < LANES; lane++) begin : span_lanes
    logic [11:0] word;
    logic [3:0]  age;

    assign word           = span_words[lane];
    assign age            = word[10:7];
    assign row_mask[lane] = word[11] && (e_row[4] ? age > e_row[3:0] : age <= e_row[3:0]);
    assign row_data[lane] = {word[5:0], age, word[6]};
  end

  // rank of each span hit within its row: a count within each group of six
  // lanes plus the hits of the groups before it
  localparam int QUARTERS = LANES / 6;

  logic [LANES-1:0][4:0]    row_rank;
  logic [QUARTERS-1:0][2:0] quarter_hits;
  logic [QUARTERS:0][4:0]   quarter_base;

  assign quarter_base[0] = '0;

  for (genvar quarter = 0; quarter < QUARTERS; quarter++) begin : quarters
    assign quarter_hits[quarter]     = 3'($countones(m_mask[6 * quarter +: 6]));
    assign quarter_base[quarter + 1] = quarter_base[quarter] + 5'(quarter_hits[quarter]);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : rank_lanes
    localparam int FIRST = 6 * (lane / 6);

    logic [2:0] ahead;

    always_comb begin
      ahead = '0;
      for (int other = FIRST; other < lane; other++)
        ahead = ahead + 3'(m_mask[other]);
    end

    assign row_rank[lane] = quarter_base[lane / 6] + 5'(ahead);
  end

  always_ff @(posedge clk)
    if (!running || event_take || hits_done) begin
      e_valid  <= start_read;
      e_row    <= '0;
      m_valid  <= 1'b0;
      k_valid  <= 1'b0;
      next_row <= 5'(start_read);
    end else begin
      if (issue) begin
        next_row <= next_row + 5'd1;
        e_row    <= next_row;
      end
      e_valid <= issue || (e_valid && !m_load);

      if (m_load) begin
        m_row  <= e_row;
        m_mask <= row_mask;
        m_data <= row_data;
      end
      m_valid <= m_load || (m_valid && !k_load);

      if (k_load) begin
        k_row   <= m_row;
        k_mask  <= m_mask;
        k_data  <= m_data;
        k_rank  <= row_rank;
      end
      k_valid <= k_load || (k_valid && !x_take);
    end

  // ----------------------------------------------------------------------
  // Six hits per cycle
  // ----------------------------------------------------------------------
  // Group g of a row holds its hits of rank 6g to 6g+5, and a row takes one
  // cycle per group, at least one and at most four. A hit is sent straight
  // to its place in the word being assembled, counted from the fill point
  // that the word has when the hit arrives. The selects are registered with
  // a copy of the row and the hits move in the next cycle: without that
  // register synthesis merges the rank compares into the multiplexers and
  // needs more than twice the LUTs. The hits left in the row and a flag for
  // the last six hits of the event keep the budget compare on three bits.
  logic [1:0]  group;
  logic [4:0]  group_base;
  logic [8:0]  remaining;
  logic [8:0]  remaining_next;
  logic        budget_low;
  logic [4:0]  row_left;
  logic [2:0]  group_hits, taken;
  logic        last_row;
  logic [2:0]  select_fill;

  always_comb
    case (group)
      2'd0:    group_base = 5'd0;
      2'd1:    group_base = 5'd6;
      2'd2:    group_base = 5'd12;
      default: group_base = 5'd18;
    endcase

  assign group_hits     = row_left > 5'd6 ? 3'd6 : 3'(row_left);
  assign taken          = !k_valid ? 3'd0
                        : budget_low && group_hits > remaining[2:0] ? remaining[2:0] : group_hits;
  assign remaining_next = remaining - 9'(taken);
  assign last_row       = k_row == 5'(SPAN_ROWS - 1);
  assign x_take         = k_valid && (row_left <= 5'd6 || budget_low && taken == remaining[2:0]);

  logic [5:0][LANES-1:0] selects;

  for (genvar lane = 0; lane < LANES; lane++) begin : select_lanes
    logic [4:0] offset;
    logic [3:0] sum;
    logic [2:0] place;

    assign offset = k_rank[lane] - group_base;
    assign sum    = {1'b0, offset[2:0]} + {1'b0, select_fill};
    assign place  = sum >= 4'd6 ? 3'(sum - 4'd6) : 3'(sum);

    for (genvar target = 0; target < 6; target++) begin : targets
      assign selects[target][lane] = k_mask[lane] && offset < 5'(taken) && place == 3'(target);
    end
  end

  logic                   x_valid;
  logic [2:0]             x_count;
  logic [3:0]             x_row;
  logic [5:0][LANES-1:0]  x_selects;
  logic [LANES-1:0][10:0] x_data;
  logic [5:0][15:0]       hit_words;

  // The selects are zero when nothing is taken, so these registers need
  // neither reset nor enable.
  always_ff @(posedge clk) begin
    x_selects <= selects;
    x_data    <= k_data;
    x_row     <= k_row[3:0];
  end

  for (genvar place = 0; place < 6; place++) begin : places
    logic [LANES-1:0] chosen;
    logic [15:0]      word;

    assign chosen = x_selects[place];

    always_comb begin
      word = '0;
      for (int lane = 0; lane < LANES; lane++)
        word = word | ({16{chosen[lane]}} & {5'(lane), x_data[lane]});
    end

    assign hit_words[place] = {word[15:5], x_row - word[4:1], word[0]};
  end

  // ----------------------------------------------------------------------
  // Row assembly
  // ----------------------------------------------------------------------
  // Places fill a word from the fill point on. After the last hit the
  // filler of the last hit row and the trailer row take the next places,
  // and a trailer that opens a word is written alone in a last cycle. A
  // word whose first row is the last candidate row is written with half 1
  // only.
  logic             finishing, closed;
  logic [5:0][15:0] assembly;
  logic [2:0]       fill;
  logic [5:0]       word_index;
  logic             half0_mine;

  logic             close_now;
  logic [2:0]       count;
  logic [3:0]       total;
  logic [2:0]       next_fill;
  logic [1:0]       pad;
  logic             trailer_high;
  logic [2:0][15:0] trailer_places;
  logic [5:0][15:0] closing_places, arriving, merged;

  assign close_now      = finishing && !x_valid;
  assign pad            = fill == 3'd1 || fill == 3'd4 ? 2'd2 : fill == 3'd2 || fill == 3'd5 ? 2'd1 : 2'd0;
  assign trailer_high   = fill != 3'd0 && fill <= 3'd3;
  assign trailer_places = {16'd0, 16'd0, {TRAILER_MARK, info.l1a_count[7:0], 4'd0}};
  assign count          = x_valid ? x_count : close_now ? 3'(pad) + 3'd3 : 3'd0;
  assign total          = 4'(fill) + 4'(count);
  assign next_fill      = total >= 4'd6 ? 3'(total - 4'd6) : 3'(total);

  always_comb
    for (int place = 0; place < 6; place++) begin
      if (!close_now)
        closing_places[place] = '0;
      else if (place >= int'(fill) && place < int'(fill) + int'(pad))
        closing_places[place] = HIT_FILLER;
      else if (trailer_high && place >= 3)
        closing_places[place] = trailer_places[place - 3];
      else if (!trailer_high && place < 3)
        closing_places[place] = trailer_places[place];
      else
        closing_places[place] = '0;
      arriving[place] = x_valid ? hit_words[place] : closing_places[place];
      merged[place]   = place >= int'(fill) && place < int'(total) ? arriving[place] : assembly[place];
    end

  // first hit row of the event taken now
  logic [4:0] first_row;

  assign first_row = 5'd2 + ((event_info.candidates + 5'd1) >> 1);

  logic             a_write;
  logic [1:0]       a_half;
  logic [8:0]       a_address;
  logic [1:0][47:0] a_rows;

  assign hit_write = a_write;

  always_ff @(posedge clk)
    if (!running || event_take) begin
      hits_active <= 1'b0;
      hits_done   <= 1'b0;
      x_valid     <= 1'b0;
      finishing   <= 1'b0;
      closed      <= 1'b0;
      a_write     <= 1'b0;
      group       <= '0;
      if (event_take) begin
        hits_active <= event_info.hits != 9'd0;
        finishing   <= event_info.hits == 9'd0;
        remaining   <= event_info.hits;
        budget_low  <= event_info.hits <= 9'd6;
        fill        <= first_row[0] ? 3'd3 : 3'd0;
        select_fill <= first_row[0] ? 3'd3 : 3'd0;
        half0_mine  <= !first_row[0];
        word_index  <= 6'(first_row >> 1);
      end
    end else begin
      // extraction
      x_valid   <= k_valid && taken != 3'd0;
      x_count   <= taken;
      if (k_load)
        row_left <= quarter_base[QUARTERS];
      else if (k_valid)
        row_left <= row_left - 5'(taken);
      if (k_valid) begin
        remaining   <= remaining_next;
        budget_low  <= remaining_next <= 9'd6;
        group       <= x_take ? 2'd0 : group + 2'd1;
        select_fill <= 4'(select_fill) + 4'(taken) >= 4'd6 ? 3'(4'(select_fill) + 4'(taken) - 4'd6)
                                                          : select_fill + taken;
        if (hits_active && (budget_low && taken == remaining[2:0] || x_take && last_row)) begin
          hits_active <= 1'b0;
          finishing   <= 1'b1;
        end
      end
      if (close_now)
        finishing <= 1'b0;

      // words: a full one, the closing one, and a trailer left alone
      a_write   <= total >= 4'd6 || close_now || closed && fill != 3'd0;
      a_half    <= total >= 4'd6 ? {1'b1, half0_mine} : 2'b01;
      a_address <= {slot, word_index};
      a_rows    <= {{merged[3], merged[4], merged[5]}, {merged[0], merged[1], merged[2]}};
      if (total >= 4'd6) begin
        word_index <= word_index + 6'd1;
        half0_mine <= 1'b1;
        assembly   <= arriving;
      end else begin
        assembly <= merged;
      end
      fill <= next_fill;

      closed <= close_now && total > 4'd6;
      if (close_now && total <= 4'd6 || closed)
        hits_done <= 1'b1;
    end

  // ----------------------------------------------------------------------
  // Write port
  // ----------------------------------------------------------------------
  assign write         = a_write || other_write;
  assign write_half    = a_write ? a_half : other_half;
  assign write_address = a_write ? a_address : other_address;
  assign write_rows    = a_write ? a_rows : other_rows;

endmodule
