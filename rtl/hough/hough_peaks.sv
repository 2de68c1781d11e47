// ----------------------------------------------------------------------
// hough_peaks.sv  Peak test, ordered peak stream and centroid
// ----------------------------------------------------------------------
module hough_peaks #(
  parameter int ROWS      = 32,
  parameter int MAX_PEAKS = 16
) (
  input  logic                       clk,
  input  logic                       rst,

  // listed cells, final in the cycle that lists_final is high
  input  logic                       lists_final,
  input  logic [ROWS-1:0][1:0]       listed_valid,
  input  logic [ROWS-1:0][1:0][3:0]  listed_address,
  input  logic [ROWS-1:0][1:0][2:0]  listed_position,
  input  logic [ROWS-1:0][1:0][4:0]  listed_mask,

  // vote drops of the same pass, valid from three cycles after lists_final
  input  logic [11:0]                pass_queue_full,
  input  logic [11:0]                pass_window_end,
  input  logic [11:0]                pass_list_full,

  output logic                       peak0_valid,
  output logic [27:0]                peak0_word,
  output logic                       peak1_valid,
  output logic [27:0]                peak1_word,
  output logic                       peak_last,
  output logic [11:0]                queue_full_drops,
  output logic [11:0]                window_end_drops,
  output logic [11:0]                list_full_drops,
  output logic [11:0]                peak_overflow_drops
);

  localparam int CELLS = 2 * ROWS;

  // neighbour slots: own row other bank, row below A and B, row above A and B
  localparam int OWN = 0, BELOW_A = 1, BELOW_B = 2, ABOVE_A = 3, ABOVE_B = 4;

  // relation codes
  localparam logic [1:0] APART = 2'd0, LEFT = 2'd1, CENTRE = 2'd2, RIGHT = 2'd3;

  // ----------------------------------------------------------------------
  // Relations and peak test
  // ----------------------------------------------------------------------
  logic [ROWS-1:0][1:0][4:0][1:0] relation_now;
  logic [ROWS-1:0][1:0][4:0]      neighbour_five_now;
  logic [ROWS-1:0][1:0]           peak_now;
  logic [ROWS-1:0]                b_first_now;

  // Bank A holds bins 12a to 12a + 5 and bank B bins 12a + 6 to 12a + 11
  // at address a, so cells of one bank touch only at the same address and
  // cells of different banks only across a word boundary.
  function automatic logic [1:0] same_bank(logic valid_u, logic [3:0] address_u, logic [2:0] position_u,
                                           logic valid_v, logic [3:0] address_v, logic [2:0] position_v);
    if (!valid_u || !valid_v || address_u != address_v)
      return APART;
    else if (position_v == position_u)
      return CENTRE;
    else if (position_v == position_u - 3'd1)
      return LEFT;
    else if (position_v == position_u + 3'd1)
      return RIGHT;
    else
      return APART;
  endfunction

  // relation of cell v in bank B as seen from cell u in bank A
  function automatic logic [1:0] across_banks(logic valid_u, logic [3:0] address_u, logic [2:0] position_u,
                                              logic valid_v, logic [3:0] address_v, logic [2:0] position_v);
    if (!valid_u || !valid_v)
      return APART;
    else if (address_u == address_v && position_u == 3'd5 && position_v == 3'd0)
      return RIGHT;
    else if (address_u == address_v + 4'd1 && position_u == 3'd0 && position_v == 3'd5)
      return LEFT;
    else
      return APART;
  endfunction

  function automatic logic [1:0] mirror(logic [1:0] relation);
    return relation == LEFT ? RIGHT : (relation == RIGHT ? LEFT : relation);
  endfunction

  // Each pair of cells is related once: A to B in a row, and every cell to
  // both cells of the row above.
  logic [ROWS-1:0][1:0]           own_relation;
  logic [ROWS-1:0][1:0][1:0][1:0] up_relation;
  logic [ROWS-1:0][1:0]           five_now;

  for (genvar k = 0; k < ROWS; k++) begin : pairs
    assign own_relation[k] = across_banks(listed_valid[k][0], listed_address[k][0], listed_position[k][0],
                                          listed_valid[k][1], listed_address[k][1], listed_position[k][1]);
    assign five_now[k]     = {&listed_mask[k][1], &listed_mask[k][0]};

    if (k < ROWS - 1) begin : upper
      assign up_relation[k][0][0] = same_bank(listed_valid[k][0], listed_address[k][0],
                                              listed_position[k][0], listed_valid[k+1][0],
                                              listed_address[k+1][0], listed_position[k+1][0]);
      assign up_relation[k][0][1] = across_banks(listed_valid[k][0], listed_address[k][0],
                                                 listed_position[k][0], listed_valid[k+1][1],
                                                 listed_address[k+1][1], listed_position[k+1][1]);
      assign up_relation[k][1][0] = mirror(across_banks(listed_valid[k+1][0], listed_address[k+1][0],
                                                        listed_position[k+1][0], listed_valid[k][1],
                                                        listed_address[k][1], listed_position[k][1]));
      assign up_relation[k][1][1] = same_bank(listed_valid[k][1], listed_address[k][1],
                                              listed_position[k][1], listed_valid[k+1][1],
                                              listed_address[k+1][1], listed_position[k+1][1]);
    end else begin : top
      assign up_relation[k] = '0;
    end
  end

  // LOWER and UPPER are clamped to the plane so that the unused branch of
  // an edge row still elaborates.
  for (genvar k = 0; k < ROWS; k++) begin : tests
    localparam int LOWER = k > 0 ? k - 1 : 0;
    localparam int UPPER = k < ROWS - 1 ? k + 1 : k;

    for (genvar x = 0; x < 2; x++) begin : banks
      logic [4:0][1:0] relation_v;
      logic [4:0]      five_v;
      logic            five_u;
      logic            beaten;

      always_comb begin
        five_u          = five_now[k][x];
        relation_v      = '0;
        five_v          = '0;
        relation_v[OWN] = x == 0 ? own_relation[k] : mirror(own_relation[k]);
        five_v[OWN]     = five_now[k][1-x];
        if (k > 0) begin
          relation_v[BELOW_A]     = mirror(up_relation[LOWER][0][x]);
          relation_v[BELOW_B]     = mirror(up_relation[LOWER][1][x]);
          five_v[BELOW_B:BELOW_A] = five_now[LOWER];
        end
        if (k < ROWS - 1) begin
          relation_v[ABOVE_B:ABOVE_A] = up_relation[k][x];
          five_v[ABOVE_B:ABOVE_A]     = five_now[UPPER];
        end

        beaten = 1'b0;
        for (int n = 0; n < 5; n++) begin
          logic earlier;
          earlier = n == BELOW_A || n == BELOW_B || (n == OWN && relation_v[n] == LEFT);
          if (relation_v[n] != APART && ((five_v[n] && !five_u) || (five_v[n] == five_u && earlier)))
            beaten = 1'b1;
        end
      end

      assign relation_now[k][x]       = relation_v;
      assign neighbour_five_now[k][x] = five_v;
      assign peak_now[k][x]           = listed_valid[k][x] && !beaten;
    end

    assign b_first_now[k] = listed_address[k][1] < listed_address[k][0];
  end

  logic                           tested;
  logic [ROWS-1:0][1:0][4:0][1:0] relation;
  logic [ROWS-1:0][1:0][4:0]      neighbour_five;
  logic [ROWS-1:0][1:0]           peak;
  logic [ROWS-1:0][1:0]           five;
  logic [ROWS-1:0]                b_first;
  logic [ROWS-1:0][1:0][3:0]      cell_address;
  logic [ROWS-1:0][1:0][2:0]      cell_position;
  logic [ROWS-1:0][1:0][4:0]      cell_mask;

  always_ff @(posedge clk) begin
    if (rst)
      tested <= 1'b0;
    else
      tested <= lists_final;
    if (lists_final) begin
      relation          <= relation_now;
      neighbour_five    <= neighbour_five_now;
      peak              <= peak_now;
      b_first           <= b_first_now;
      cell_address      <= listed_address;
      cell_position     <= listed_position;
      cell_mask         <= listed_mask;
      five              <= five_now;
    end
  end

  // ----------------------------------------------------------------------
  // Centroid sums per cell
  // ----------------------------------------------------------------------
  // Formed from the registered relations while the first peaks are picked.
  typedef struct packed {
    logic [4:0]        row;
    logic              bank;
    logic [3:0]        address;
    logic [2:0]        position;
    logic [4:0]        mask;
    logic signed [5:0] across;
    logic signed [5:0] along;
    logic [4:0]        total;
  } record_t;

  // record of cell x in row k at 2 * k + x
  record_t [CELLS-1:0] record;

  function automatic logic [6:0] bin_of(logic bank, logic [3:0] address, logic [2:0] position);
    return 7'({address, 3'b000}) + 7'({address, 2'b00}) + 7'({bank, 2'b00}) + 7'({bank, 1'b0})
         + 7'(position);
  endfunction

  // A count is 4 or 5, so a sum of counts is 4 * cells + fives. A row has at
  // most one cell in each column of the neighbourhood, so every column and
  // row sum fits {cells, fives} in two bits each, and no sum needs an adder.
  for (genvar k = 0; k < ROWS; k++) begin : centroids
    for (genvar x = 0; x < 2; x++) begin : banks
      always_ff @(posedge clk) begin
        logic [4:0] present, complete;
        logic [4:0] on_left, on_right;
        logic [3:0] left, right, below, above;
        logic [2:0] cells, fives;
        record_t    entry;

        for (int n = 0; n < 5; n++) begin
          present[n]   = relation[k][x][n] != APART;
          complete[n]  = present[n] && neighbour_five[k][x][n];
          on_left[n]   = relation[k][x][n] == LEFT;
          on_right[n]  = relation[k][x][n] == RIGHT;
        end
        left  = {2'($countones(on_left)), 2'($countones(on_left & complete))};
        right = {2'($countones(on_right)), 2'($countones(on_right & complete))};
        below = {2'($countones(present[BELOW_B:BELOW_A])), 2'($countones(complete[BELOW_B:BELOW_A]))};
        above = {2'($countones(present[ABOVE_B:ABOVE_A])), 2'($countones(complete[ABOVE_B:ABOVE_A]))};
        cells = 3'd1 + 3'($countones(present));
        fives = 3'(five[k][x]) + 3'($countones(complete));

        entry.row      = 5'(k);
        entry.bank     = 1'(x);
        entry.address  = cell_address[k][x];
        entry.position = cell_position[k][x];
        entry.mask     = cell_mask[k][x];
        entry.across   = 6'(right) - 6'(left);
        entry.along    = 6'(above) - 6'(below);
        entry.total    = {cells, 2'b00} + 5'(fives);

        record[2*k + x] <= entry;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Peak order
  // ----------------------------------------------------------------------
  // Place 2 * row + order holds the earlier cell of a row in bin order at
  // order 0. Count-5 peaks fill the low half, count-4 peaks the high half.
  localparam int PLACES = 2 * CELLS;

  logic [PLACES-1:0] pending;
  logic [PLACES-1:0] first_place;
  logic [PLACES-1:0] second_place;
  logic [PLACES-1:0] later_places;
  logic [3:0]        step;
  logic              walking;
  logic              active;

  // The walk closes as soon as both slots can empty the pending set, or
  // MAX_PEAKS (even) is reached, so a slot never has to be held back.
  logic [6:0]        found;

  // The places are loaded with the peak test, so the walk starts from a
  // register.
  logic [PLACES-1:0] loaded;

  for (genvar k = 0; k < ROWS; k++) begin : places
    for (genvar order = 0; order < 2; order++) begin : orders
      logic bank;

      assign bank                        = 1'(order) ^ b_first_now[k];
      assign loaded[2*k + order]         = peak_now[k][bank] && five_now[k][bank];
      assign loaded[CELLS + 2*k + order] = peak_now[k][bank] && !five_now[k][bank];
    end
  end

  // Both picks and the places left come from one tally per place of the
  // places pending below it (one or more, two or more). The tallies are
  // joined in a tree of quads, blocks of four quads and a three-level
  // prefix over the eight blocks, because a chain over 128 places is far
  // too slow for one cycle.
  typedef logic [1:0] tally_t;

  function automatic tally_t joined(tally_t low, tally_t high);
    return {low[1] || high[1] || (low[0] && high[0]), low[0] || high[0]};
  endfunction

  localparam int QUADS  = PLACES / 4;
  localparam int BLOCKS = QUADS / 4;

  tally_t pending_tally;

  always_comb begin
    tally_t [QUADS-1:0]  quad_tally, quad_below;
    tally_t [BLOCKS-1:0] block_tally, block_below;
    tally_t [BLOCKS-1:0] span1, span2, span4;

    // quads and blocks
    for (int q = 0; q < QUADS; q++) begin
      logic [3:0] bits;
      bits          = pending[4*q +: 4];
      quad_tally[q] = {$countones(bits) >= 3'd2, |bits};
    end
    for (int b = 0; b < BLOCKS; b++) begin
      quad_below[4*b]     = '0;
      quad_below[4*b + 1] = quad_tally[4*b];
      quad_below[4*b + 2] = joined(quad_tally[4*b], quad_tally[4*b + 1]);
      quad_below[4*b + 3] = joined(quad_below[4*b + 2], quad_tally[4*b + 2]);
      block_tally[b]      = joined(quad_below[4*b + 2], joined(quad_tally[4*b + 2], quad_tally[4*b + 3]));
    end

    // prefix over blocks
    for (int b = 0; b < BLOCKS; b++)
      span1[b] = b >= 1 ? joined(block_tally[b-1], block_tally[b]) : block_tally[b];
    for (int b = 0; b < BLOCKS; b++)
      span2[b] = b >= 2 ? joined(span1[b-2], span1[b]) : span1[b];
    for (int b = 0; b < BLOCKS; b++)
      span4[b] = b >= 4 ? joined(span2[b-4], span2[b]) : span2[b];
    for (int b = 0; b < BLOCKS; b++)
      block_below[b] = b >= 1 ? span4[b-1] : '0;
    pending_tally = span4[BLOCKS-1];

    // places
    for (int i = 0; i < PLACES; i++) begin
      tally_t in_quad, below;
      in_quad = '0;
      for (int j = 4 * (i / 4); j < i; j++)
        in_quad = joined(in_quad, {1'b0, pending[j]});
      below           = joined(block_below[i / 16], joined(quad_below[i / 4], in_quad));
      first_place[i]  = pending[i] && !below[0];
      second_place[i] = pending[i] && below[0] && !below[1];
      later_places[i] = pending[i] && below[1];
    end
  end

  logic              pick_valid0;
  logic              pick_valid1;
  logic              pick_last;
  logic [PLACES-1:0] pick0;
  logic [PLACES-1:0] pick1;
  logic              close_now;
  logic [3:0]        step_now;

  function automatic logic [CELLS-1:0] cells_of(logic [PLACES-1:0] place, logic [ROWS-1:0] order);
    logic [CELLS-1:0] taken;
    for (int k = 0; k < ROWS; k++)
      for (int x = 0; x < 2; x++) begin
        int slot;
        slot = x == int'(order[k]) ? 0 : 1;
        taken[2*k + x] = place[2*k + slot] || place[CELLS + 2*k + slot];
      end
    return taken;
  endfunction

  // The walk closes when no place is left after this cycle. In its first
  // cycle that is read from the peak count, later from the count found.
  logic [6:0]        found_now;

  // Every cycle of the walk but the last takes two places, so the places
  // taken before a cycle are twice its step.
  always_comb begin
    active    = tested || walking;
    found_now = 7'($countones(peak));
    step_now  = tested ? 4'd0 : step;
    close_now = active && ((tested ? found_now : found) <= 7'({step_now, 1'b0}) + 7'd2
                           || 5'({step_now, 1'b0}) + 5'd2 >= 5'(MAX_PEAKS));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walking     <= 1'b0;
      pending     <= '0;
      step        <= '0;
      pick_valid0 <= 1'b0;
      pick_valid1 <= 1'b0;
      pick_last   <= 1'b0;
    end else begin
      walking     <= active && !close_now;
      pending     <= lists_final ? loaded : later_places;
      step        <= step_now + 4'd1;
      pick_valid0 <= active && pending_tally[0];
      pick_valid1 <= active && pending_tally[1];
      pick_last   <= close_now;
    end
    pick0 <= first_place;
    pick1 <= second_place;
  end

  // peaks of the pass, for the overflow count
  always_ff @(posedge clk)
    if (tested)
      found <= found_now;

  // ----------------------------------------------------------------------
  // Chosen records
  // ----------------------------------------------------------------------
  record_t chosen0_now, chosen1_now;

  always_comb begin
    logic [CELLS-1:0] cells0, cells1;
    cells0      = cells_of(pick0, b_first);
    cells1      = cells_of(pick1, b_first);
    chosen0_now = '0;
    chosen1_now = '0;
    for (int c = 0; c < CELLS; c++) begin
      if (cells0[c])
        chosen0_now |= record[c];
      if (cells1[c])
        chosen1_now |= record[c];
    end
  end

  // floor(8 * numerator / total) for |numerator| < total, as a table
  function automatic logic [8191:0] quotient_table();
    logic [8191:0] table_bits;
    int            numerator;
    logic [3:0]    quotient;
    table_bits = '0;
    for (int index = 0; index < 2048; index++) begin
      numerator = (index >> 5) < 32 ? (index >> 5) : (index >> 5) - 64;
      if ((index & 31) != 0) begin
        quotient = 4'(8 * numerator >= 0 ? 8 * numerator / (index & 31)
                                         : -((-8 * numerator + (index & 31) - 1) / (index & 31)));
        table_bits[4*index +: 4] = quotient;
      end
    end
    return table_bits;
  endfunction

  localparam logic [8191:0] QUOTIENTS = quotient_table();

  (* ram_style = "block" *) logic [3:0] quotients [2048];

  initial
    for (int index = 0; index < 2048; index++)
      quotients[index] = QUOTIENTS[4*index +: 4];

  logic              out_valid0, out_valid1, out_last;
  logic [4:0]        row0, row1, mask0, mask1;
  logic [6:0]        bin0, bin1;
  logic signed [3:0] phi_step0, phi_step1, kappa_step0, kappa_step1;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid0 <= 1'b0;
      out_valid1 <= 1'b0;
      out_last   <= 1'b0;
    end else begin
      out_valid0 <= pick_valid0;
      out_valid1 <= pick_valid1;
      out_last   <= pick_last;
    end
    row0        <= chosen0_now.row;
    bin0        <= bin_of(chosen0_now.bank, chosen0_now.address, chosen0_now.position);
    mask0       <= chosen0_now.mask;
    row1        <= chosen1_now.row;
    bin1        <= bin_of(chosen1_now.bank, chosen1_now.address, chosen1_now.position);
    mask1       <= chosen1_now.mask;
    phi_step0   <= quotients[{chosen0_now.across, chosen0_now.total}];
    kappa_step0 <= quotients[{chosen0_now.along, chosen0_now.total}];
    phi_step1   <= quotients[{chosen1_now.across, chosen1_now.total}];
    kappa_step1 <= quotients[{chosen1_now.along, chosen1_now.total}];
  end

  // ----------------------------------------------------------------------
  // Peak words and pass drops
  // ----------------------------------------------------------------------
  function automatic logic [27:0] word_of(logic [4:0] row, logic [6:0] bin, logic [4:0] mask,
                                          logic signed [3:0] phi_step, logic signed [3:0] kappa_step);
    logic signed [10:0] kappa;
    logic [27:0]        word;
    kappa        = 11'({row, 3'b100}) + 11'(kappa_step);
    word[27:18]  = 10'({bin, 3'b100}) + 10'(phi_step);
    word[17:10]  = kappa < 0 ? 8'd0 : (kappa > 11'sd255 ? 8'd255 : kappa[7:0]);
    word[9:5]    = mask;
    word[4:0]    = row;
    return word;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      peak0_valid <= 1'b0;
      peak1_valid <= 1'b0;
      peak_last   <= 1'b0;
    end else begin
      peak0_valid <= out_valid0;
      peak1_valid <= out_valid1;
      peak_last   <= out_last;
    end
    peak0_word <= word_of(row0, bin0, mask0, phi_step0, kappa_step0);
    peak1_word <= word_of(row1, bin1, mask1, phi_step1, kappa_step1);
    if (out_last) begin
      queue_full_drops    <= pass_queue_full;
      window_end_drops    <= pass_window_end;
      list_full_drops     <= pass_list_full;
      peak_overflow_drops <= found > 7'(MAX_PEAKS) ? 12'(found - 7'(MAX_PEAKS)) : 12'd0;
    end
  end

endmodule
