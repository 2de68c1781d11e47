// ----------------------------------------------------------------------
// hough_peaks.sv  Peak finding and centroid over the frozen lists
// ----------------------------------------------------------------------
module hough_peaks #(
  parameter int ROWS       = 32,
  parameter int LIST_DEPTH = 6,
  parameter int MAX_PEAKS  = 16
) (
  input  logic                                 clk,
  input  logic                                 rst,

  // lists of the finished pass, new in the cycle after lists_next is high
  input  logic                                 lists_next,
  input  logic                                 next_parity,
  input  logic [ROWS-1:0][1:0][2:0]            frozen_count,
  input  logic [ROWS-1:0][1:0][LIST_DEPTH-1:0][10:0] frozen_entries,

  // vote drops of the last two passes, by pass parity
  input  logic [1:0][11:0]                     pass_queue_full,
  input  logic [1:0][11:0]                     pass_window_end,
  input  logic [1:0][11:0]                     pass_list_full,

  output logic                                 peak_valid,
  output logic [27:0]                          peak_word,
  output logic                                 peak_last,
  output logic [11:0]                          queue_full_drops,
  output logic [11:0]                          window_end_drops,
  output logic [11:0]                          list_full_drops,
  output logic [11:0]                          peak_overflow_drops
);

  // ----------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------
  localparam int STEP_ROWS   = (ROWS + 15) / 16;
  localparam int STEPS       = (ROWS + STEP_ROWS - 1) / STEP_ROWS;
  localparam int CELLS       = 2 * LIST_DEPTH;
  localparam int WINDOW      = STEP_ROWS + 2;
  localparam int RANK_BITS   = $clog2(MAX_PEAKS);
  localparam int COUNT_BITS  = $clog2(ROWS * CELLS + 1);
  localparam int FIFO_DEPTH  = 16;

  typedef struct packed {
    logic       valid;
    logic [3:0] address;
    logic [2:0] position;
    logic [2:0] missing;
    logic       five;
  } cell_t;

  typedef struct packed {
    logic              valid;
    logic              first;
    logic              last;
    logic              parity;
    logic [5:0]        row;
    cell_t [CELLS-1:0] cells;
  } line_t;

  // neighbour summary bits
  localparam int LEFT = 0, CENTRE = 1, RIGHT = 2, FIVE_LEFT = 3, FIVE_CENTRE = 4, FIVE_RIGHT = 5;

  function automatic int bank_of(int index);
    return index / LIST_DEPTH;
  endfunction

  // {right, centre, left}: where cell v sits against cell u in bins
  function automatic logic [2:0] relation(int bank_u, int bank_v, cell_t u, cell_t v);
    logic same_word, to_right, same_bin, to_left;
    if (bank_u == bank_v) begin
      same_word = u.address == v.address;
      same_bin  = same_word && u.position == v.position;
      to_right  = same_word && v.position == u.position + 3'd1;
      to_left   = same_word && u.position == v.position + 3'd1;
    end else begin
      same_bin = 1'b0;
      if (bank_u == 0) begin
        to_right = u.position == 3'd6 && v.position == 3'd0 && v.address == u.address;
        to_left  = u.position == 3'd0 && v.position == 3'd6 && v.address + 4'd1 == u.address;
      end else begin
        to_right = u.position == 3'd6 && v.position == 3'd0 && v.address == u.address + 4'd1;
        to_left  = u.position == 3'd0 && v.position == 3'd6 && v.address == u.address;
      end
    end
    return {to_right, same_bin, to_left} & {3{u.valid && v.valid}};
  endfunction

  function automatic logic five_of(cell_t c);
    return c.five;
  endfunction

  // ----------------------------------------------------------------------
  // Row read, STEP_ROWS rows per cycle
  // ----------------------------------------------------------------------
  // The frozen lists sit in every bank, so the rows of a step are taken in
  // two registered levels: first within each group of four steps, near the
  // rows, then between the groups.
  localparam int GROUPS = (STEPS + 3) / 4;

  typedef struct packed {
    logic                             present;
    logic [5:0]                       row;
    logic [1:0][2:0]                  count;
    logic [1:0][LIST_DEPTH-1:0][10:0] entry;
  } raw_t;

  logic [4:0] step;
  logic [4:0] step_next;
  logic       scanning;
  logic       scan_parity;
  logic [4:0] step_late;
  logic       scanning_late;
  logic       parity_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      step          <= 5'd16;
      scanning      <= 1'b0;
      step_late     <= 5'd16;
      scanning_late <= 1'b0;
    end else begin
      step          <= step_next;
      scanning      <= lists_next || (scanning && step != 5'd15);
      step_late     <= step;
      scanning_late <= scanning;
    end
    if (lists_next)
      scan_parity <= next_parity;
    parity_late <= scan_parity;
  end

  // Each group decodes its own step one cycle ahead. The picks differ per
  // group, so each select net stays with the rows of its group.
  logic [GROUPS-1:0][3:0]           pick;
  raw_t [GROUPS-1:0][STEP_ROWS-1:0] staged;

  assign step_next = lists_next ? 5'd0 : step + 5'd1;

  always_ff @(posedge clk) begin
    if (rst)
      pick <= '0;
    else
      for (int q = 0; q < GROUPS; q++)
        for (int s = 0; s < 4; s++)
          pick[q][s] <= 4 * q + s < STEPS && step_next == 5'(4 * q + s);
  end

  always_ff @(posedge clk)
    for (int q = 0; q < GROUPS; q++)
      for (int r = 0; r < STEP_ROWS; r++) begin
        staged[q][r] <= '0;
        for (int s = 0; s < 4; s++)
          if (4 * q + s < STEPS && STEP_ROWS * (4 * q + s) + r < ROWS && pick[q][s]) begin
            staged[q][r].present <= 1'b1;
            staged[q][r].row     <= 6'(STEP_ROWS * (4 * q + s) + r);
            staged[q][r].count   <= frozen_count[STEP_ROWS * (4 * q + s) + r];
            staged[q][r].entry   <= frozen_entries[STEP_ROWS * (4 * q + s) + r];
          end
      end

  line_t [WINDOW-1:0] window;
  line_t [STEP_ROWS-1:0] fetched;

  for (genvar r = 0; r < STEP_ROWS; r++) begin : reads
    raw_t  raw;
    line_t line;
    always_comb begin
      raw = '0;
      for (int q = 0; q < GROUPS; q++)
        if (step_late[4:2] == 3'(q))
          raw = staged[q][r];
      line        = '0;
      line.valid  = scanning_late && raw.present;
      line.first  = raw.row == 6'd0;
      line.last   = raw.row == 6'(ROWS - 1);
      line.row    = raw.row;
      line.parity = parity_late;
      for (int c = 0; c < CELLS; c++) begin
        line.cells[c].valid    = line.valid && (c % LIST_DEPTH) < raw.count[bank_of(c)];
        line.cells[c].address  = raw.entry[bank_of(c)][c % LIST_DEPTH][10:7];
        line.cells[c].position = raw.entry[bank_of(c)][c % LIST_DEPTH][6:4];
        line.cells[c].missing  = raw.entry[bank_of(c)][c % LIST_DEPTH][3:1];
        line.cells[c].five     = raw.entry[bank_of(c)][c % LIST_DEPTH][0];
      end
    end
    assign fetched[r] = line;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int x = 0; x < WINDOW; x++)
        window[x].valid <= 1'b0;
    end else begin
      window[0] <= window[STEP_ROWS];
      window[1] <= window[STEP_ROWS + 1];
      for (int r = 0; r < STEP_ROWS; r++)
        window[2 + r] <= fetched[r];
    end
  end

  // ----------------------------------------------------------------------
  // Cell relations
  // ----------------------------------------------------------------------
  // Pairs of adjacent rows and single rows are looked at once, when their
  // upper row enters the window. The relations are registered before they
  // are reduced, and the lowest evaluated row takes its lower and own-row
  // summaries from the previous step.
  logic [STEP_ROWS:1][CELLS-1:0][CELLS-1:0][2:0]   pair_relation;
  logic [STEP_ROWS+1:2][CELLS-1:0][CELLS-1:0][2:0] side_relation;
  logic [WINDOW-1:1][CELLS-1:0]                     window_five;
  line_t [STEP_ROWS+1:1]                            related;

  for (genvar x = 1; x <= STEP_ROWS; x++) begin : pairs
    logic adjacent;
    assign adjacent = window[x].valid && window[x+1].valid && !window[x+1].first;
    always_ff @(posedge clk)
      for (int u = 0; u < CELLS; u++)
        for (int v = 0; v < CELLS; v++)
          pair_relation[x][u][v] <= relation(bank_of(u), bank_of(v), window[x].cells[u], window[x+1].cells[v])
                                  & {3{adjacent}};
  end

  for (genvar x = 2; x <= STEP_ROWS + 1; x++) begin : singles
    always_ff @(posedge clk)
      for (int u = 0; u < CELLS; u++)
        for (int v = 0; v < CELLS; v++)
          side_relation[x][u][v] <= (v > u) ? relation(bank_of(u), bank_of(v), window[x].cells[u], window[x].cells[v])
                                            : 3'b000;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int x = 1; x <= STEP_ROWS + 1; x++)
        related[x].valid <= 1'b0;
    end else begin
      for (int x = 1; x <= STEP_ROWS + 1; x++)
        related[x] <= window[x];
    end
    for (int x = 1; x < WINDOW; x++)
      for (int c = 0; c < CELLS; c++)
        window_five[x][c] <= five_of(window[x].cells[c]);
  end

  // ----------------------------------------------------------------------
  // Neighbour summaries
  // ----------------------------------------------------------------------
  logic [STEP_ROWS:1][CELLS-1:0][5:0]     upward;
  logic [STEP_ROWS+1:2][CELLS-1:0][5:0]   downward;
  logic [STEP_ROWS+1:2][CELLS-1:0][5:0]   sideways;

  always_comb begin
    upward   = '0;
    downward = '0;
    sideways = '0;
    for (int x = 1; x <= STEP_ROWS; x++)
      for (int u = 0; u < CELLS; u++)
        for (int v = 0; v < CELLS; v++) begin
          upward[x][u][LEFT]          |= pair_relation[x][u][v][0];
          upward[x][u][CENTRE]        |= pair_relation[x][u][v][1];
          upward[x][u][RIGHT]         |= pair_relation[x][u][v][2];
          upward[x][u][FIVE_LEFT]     |= pair_relation[x][u][v][0] && window_five[x+1][v];
          upward[x][u][FIVE_CENTRE]   |= pair_relation[x][u][v][1] && window_five[x+1][v];
          upward[x][u][FIVE_RIGHT]    |= pair_relation[x][u][v][2] && window_five[x+1][v];
          downward[x+1][v][LEFT]        |= pair_relation[x][u][v][2];
          downward[x+1][v][CENTRE]      |= pair_relation[x][u][v][1];
          downward[x+1][v][RIGHT]       |= pair_relation[x][u][v][0];
          downward[x+1][v][FIVE_LEFT]   |= pair_relation[x][u][v][2] && window_five[x][u];
          downward[x+1][v][FIVE_CENTRE] |= pair_relation[x][u][v][1] && window_five[x][u];
          downward[x+1][v][FIVE_RIGHT]  |= pair_relation[x][u][v][0] && window_five[x][u];
        end
    for (int x = 2; x <= STEP_ROWS + 1; x++)
      for (int u = 0; u < CELLS; u++)
        for (int v = 0; v < CELLS; v++) begin
          sideways[x][u][LEFT]       |= side_relation[x][u][v][0];
          sideways[x][u][RIGHT]      |= side_relation[x][u][v][2];
          sideways[x][u][FIVE_LEFT]  |= side_relation[x][u][v][0] && window_five[x][v];
          sideways[x][u][FIVE_RIGHT] |= side_relation[x][u][v][2] && window_five[x][v];
          sideways[x][v][LEFT]       |= side_relation[x][u][v][2];
          sideways[x][v][RIGHT]      |= side_relation[x][u][v][0];
          sideways[x][v][FIVE_LEFT]  |= side_relation[x][u][v][2] && window_five[x][u];
          sideways[x][v][FIVE_RIGHT] |= side_relation[x][u][v][0] && window_five[x][u];
        end
  end

  line_t [STEP_ROWS:1]                    rated;
  logic [STEP_ROWS:1][CELLS-1:0][5:0]     rated_up;
  logic [STEP_ROWS:1][CELLS-1:0][5:0]     rated_down;
  logic [STEP_ROWS:1][CELLS-1:0][5:0]     rated_side;
  logic [STEP_ROWS+1:2][CELLS-1:0][5:0]   summary_down;
  logic [STEP_ROWS+1:2][CELLS-1:0][5:0]   summary_side;
  logic [CELLS-1:0][5:0]                  carried_down;
  logic [CELLS-1:0][5:0]                  carried_side;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int x = 1; x <= STEP_ROWS; x++)
        rated[x].valid <= 1'b0;
    end else begin
      for (int x = 1; x <= STEP_ROWS; x++)
        rated[x] <= related[x];
    end
    rated_up     <= upward;
    summary_down <= downward;
    summary_side <= sideways;
    carried_down <= summary_down[STEP_ROWS + 1];
    carried_side <= summary_side[STEP_ROWS + 1];
  end

  always_comb begin
    for (int x = 1; x <= STEP_ROWS; x++) begin
      rated_down[x] = (x == 1) ? carried_down : summary_down[x];
      rated_side[x] = (x == 1) ? carried_side : summary_side[x];
    end
  end

  // ----------------------------------------------------------------------
  // Peak test and centroid sums
  // ----------------------------------------------------------------------
  typedef struct packed {
    logic       peak;
    logic [4:0] left;
    logic [4:0] centre;
    logic [4:0] right;
    logic [4:0] lower;
    logic [4:0] upper;
  } sums_t;

  typedef struct packed {
    logic              peak;
    logic [5:0]        total;
    logic signed [4:0] across;
    logic signed [4:0] along;
  } rating_t;

  function automatic logic [2:0] count_of(logic present, logic five);
    return present ? (five ? 3'd5 : 3'd4) : 3'd0;
  endfunction

  function automatic sums_t add_up(cell_t c, logic [5:0] down, logic [5:0] side, logic [5:0] up);
    sums_t result;
    logic  five;
    logic  beaten;
    five          = five_of(c);
    result.left   = 5'(count_of(down[LEFT], down[FIVE_LEFT])) + 5'(count_of(side[LEFT], side[FIVE_LEFT]))
                  + 5'(count_of(up[LEFT], up[FIVE_LEFT]));
    result.centre = 5'(count_of(down[CENTRE], down[FIVE_CENTRE])) + 5'(count_of(1'b1, five))
                  + 5'(count_of(up[CENTRE], up[FIVE_CENTRE]));
    result.right  = 5'(count_of(down[RIGHT], down[FIVE_RIGHT])) + 5'(count_of(side[RIGHT], side[FIVE_RIGHT]))
                  + 5'(count_of(up[RIGHT], up[FIVE_RIGHT]));
    result.lower  = 5'(count_of(down[LEFT], down[FIVE_LEFT])) + 5'(count_of(down[CENTRE], down[FIVE_CENTRE]))
                  + 5'(count_of(down[RIGHT], down[FIVE_RIGHT]));
    result.upper  = 5'(count_of(up[LEFT], up[FIVE_LEFT])) + 5'(count_of(up[CENTRE], up[FIVE_CENTRE]))
                  + 5'(count_of(up[RIGHT], up[FIVE_RIGHT]));
    beaten        = (down[LEFT] && (down[FIVE_LEFT] || !five))
                 || (down[CENTRE] && (down[FIVE_CENTRE] || !five))
                 || (down[RIGHT] && (down[FIVE_RIGHT] || !five))
                 || (side[LEFT] && (side[FIVE_LEFT] || !five))
                 || (side[RIGHT] && side[FIVE_RIGHT] && !five)
                 || (!five && (up[FIVE_LEFT] || up[FIVE_CENTRE] || up[FIVE_RIGHT]));
    result.peak   = c.valid && !beaten;
    return result;
  endfunction

  function automatic rating_t rate(sums_t s);
    rating_t result;
    result.peak   = s.peak;
    result.total  = 6'(s.left) + 6'(s.centre) + 6'(s.right);
    result.across = 5'(s.right) - 5'(s.left);
    result.along  = 5'(s.upper) - 5'(s.lower);
    return result;
  endfunction

  line_t   [STEP_ROWS:1]              summed;
  sums_t   [STEP_ROWS:1][CELLS-1:0]   sums;
  line_t   [STEP_ROWS:1]              judged;
  rating_t [STEP_ROWS:1][CELLS-1:0]   ratings;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int x = 1; x <= STEP_ROWS; x++) begin
        summed[x].valid <= 1'b0;
        judged[x].valid <= 1'b0;
      end
    end else begin
      summed <= rated;
      judged <= summed;
    end
    for (int x = 1; x <= STEP_ROWS; x++)
      for (int c = 0; c < CELLS; c++) begin
        sums[x][c]    <= add_up(rated[x].cells[c], rated_down[x][c], rated_side[x][c], rated_up[x][c]);
        ratings[x][c] <= rate(sums[x][c]);
      end
  end

  // ----------------------------------------------------------------------
  // Order of the peaks inside each row
  // ----------------------------------------------------------------------
  // Bin compares are registered before they are counted.
  function automatic logic [7:0] bin_key(int index, cell_t c);
    return {c.address, 1'(bank_of(index)), c.position};
  endfunction

  line_t   [STEP_ROWS:1]                        compared;
  rating_t [STEP_ROWS:1][CELLS-1:0]             compared_ratings;
  logic    [STEP_ROWS:1][CELLS-1:0][CELLS-1:0]  below;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int x = 1; x <= STEP_ROWS; x++)
        compared[x].valid <= 1'b0;
    end else begin
      compared <= judged;
    end
    compared_ratings <= ratings;
    for (int x = 1; x <= STEP_ROWS; x++)
      for (int u = 0; u < CELLS; u++)
        for (int v = 0; v < CELLS; v++)
          below[x][u][v] <= v != u && ratings[x][v].peak
                         && bin_key(v, judged[x].cells[v]) < bin_key(u, judged[x].cells[u]);
  end

  line_t   [STEP_ROWS:1]                  ordered;
  rating_t [STEP_ROWS:1][CELLS-1:0]       ordered_ratings;
  logic    [STEP_ROWS:1][CELLS-1:0][3:0]  row_rank;
  logic    [STEP_ROWS:1][3:0]             row_peaks;
  logic    [STEP_ROWS:1][3:0]             peaks_found;

  always_comb
    for (int x = 1; x <= STEP_ROWS; x++) begin
      peaks_found[x] = '0;
      for (int u = 0; u < CELLS; u++)
        peaks_found[x] = peaks_found[x] + 4'(compared_ratings[x][u].peak);
    end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int x = 1; x <= STEP_ROWS; x++)
        ordered[x].valid <= 1'b0;
    end else begin
      ordered <= compared;
    end
    ordered_ratings <= compared_ratings;
    for (int x = 1; x <= STEP_ROWS; x++) begin
      for (int u = 0; u < CELLS; u++)
        row_rank[x][u] <= 4'($countones(below[x][u]));
      row_peaks[x] <= compared[x].valid ? peaks_found[x] : 4'd0;
    end
  end

  // ----------------------------------------------------------------------
  // Peak numbers, records and pass summaries
  // ----------------------------------------------------------------------
  typedef struct packed {
    logic              emit;
    logic [RANK_BITS-1:0] rank;
    logic [3:0]        address;
    logic [2:0]        position;
    logic [2:0]        missing;
    logic              five;
    logic [5:0]        total;
    logic signed [4:0] across;
    logic signed [4:0] along;
  } record_cell_t;

  typedef struct packed {
    logic [5:0]           row;
    logic                 parity;
    logic [RANK_BITS:0]   offset;
  } record_head_t;

  typedef struct packed {
    record_cell_t [STEP_ROWS-1:0][CELLS-1:0] cells;
    record_head_t [STEP_ROWS-1:0]            heads;
    logic [RANK_BITS:0]                      emitted;
  } record_t;

  typedef struct packed {
    logic                  parity;
    logic [RANK_BITS:0]    emitted;
    logic [11:0]           overflow;
    logic [11:0]           queue_full;
    logic [11:0]           window_end;
    logic [11:0]           list_full;
  } summary_t;

  // The running peak count of the pass is the only loop. Each slot's start
  // count is registered first, then rooms and offsets, then the cells.
  logic [COUNT_BITS-1:0]                running;
  logic [COUNT_BITS-1:0]                running_now;
  logic [STEP_ROWS:1][COUNT_BITS-1:0]   start_now;

  always_comb begin
    logic [COUNT_BITS-1:0] base;
    base = running;
    for (int x = 1; x <= STEP_ROWS; x++) begin
      if (ordered[x].valid && ordered[x].first)
        base = '0;
      start_now[x] = base;
      if (ordered[x].valid)
        base = base + COUNT_BITS'(row_peaks[x]);
    end
    running_now = base;
  end

  line_t   [STEP_ROWS:1]                  started;
  rating_t [STEP_ROWS:1][CELLS-1:0]       started_ratings;
  logic    [STEP_ROWS:1][CELLS-1:0][3:0]  started_rank;
  logic    [STEP_ROWS:1][3:0]             started_peaks;
  logic    [STEP_ROWS:1][COUNT_BITS-1:0]  start;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= '0;
      for (int x = 1; x <= STEP_ROWS; x++)
        started[x].valid <= 1'b0;
    end else begin
      running <= running_now;
      started <= ordered;
    end
    started_ratings <= ordered_ratings;
    started_rank    <= row_rank;
    started_peaks   <= row_peaks;
    start           <= start_now;
  end

  logic [STEP_ROWS:1][COUNT_BITS-1:0]   finish_now;
  logic [STEP_ROWS:1][RANK_BITS:0]      room_now;
  logic [STEP_ROWS:1][RANK_BITS:0]      offset_now;
  logic [RANK_BITS:0]                   emitted_now;

  always_comb begin
    logic [RANK_BITS:0] taken;
    emitted_now = '0;
    for (int x = 1; x <= STEP_ROWS; x++) begin
      finish_now[x] = start[x] + COUNT_BITS'(started_peaks[x]);
      room_now[x]   = start[x] < COUNT_BITS'(MAX_PEAKS) ? (RANK_BITS+1)'(COUNT_BITS'(MAX_PEAKS) - start[x]) : '0;
      taken         = (RANK_BITS+1)'(started_peaks[x]) < room_now[x] ? (RANK_BITS+1)'(started_peaks[x]) : room_now[x];
      offset_now[x] = emitted_now;
      if (started[x].valid)
        emitted_now = emitted_now + taken;
    end
  end

  line_t   [STEP_ROWS:1]                  numbered;
  rating_t [STEP_ROWS:1][CELLS-1:0]       numbered_ratings;
  logic    [STEP_ROWS:1][CELLS-1:0][3:0]  numbered_rank;
  logic    [STEP_ROWS:1][COUNT_BITS-1:0]  finish;
  logic    [STEP_ROWS:1][RANK_BITS:0]     room;
  logic    [STEP_ROWS:1][RANK_BITS:0]     offset;
  logic    [RANK_BITS:0]                  emitted;

  always_ff @(posedge clk) begin
    if (rst) begin
      emitted <= '0;
      for (int x = 1; x <= STEP_ROWS; x++)
        numbered[x].valid <= 1'b0;
    end else begin
      emitted  <= emitted_now;
      numbered <= started;
    end
    numbered_ratings <= started_ratings;
    numbered_rank    <= started_rank;
    finish           <= finish_now;
    room             <= room_now;
    offset           <= offset_now;
  end

  record_t               record_now;
  logic                  record_write;
  summary_t              summary_now;
  logic                  summary_write;
  logic [RANK_BITS:0]    known_now;
  logic                  known_parity_now;
  logic                  known_update;

  function automatic logic [RANK_BITS:0] capped(logic [COUNT_BITS-1:0] count);
    return count < COUNT_BITS'(MAX_PEAKS) ? (RANK_BITS+1)'(count) : (RANK_BITS+1)'(MAX_PEAKS);
  endfunction

  always_comb begin
    record_now       = '0;
    summary_now      = '0;
    summary_write    = 1'b0;
    known_now        = '0;
    known_parity_now = 1'b0;
    known_update     = 1'b0;
    for (int x = 1; x <= STEP_ROWS; x++) begin
      record_now.heads[x-1].row    = numbered[x].row;
      record_now.heads[x-1].parity = numbered[x].parity;
      record_now.heads[x-1].offset = offset[x];
      for (int c = 0; c < CELLS; c++) begin
        record_now.cells[x-1][c].emit     = numbered_ratings[x][c].peak && numbered[x].valid
                                         && (RANK_BITS+1)'(numbered_rank[x][c]) < room[x];
        record_now.cells[x-1][c].rank     = RANK_BITS'(offset[x] + (RANK_BITS+1)'(numbered_rank[x][c]));
        record_now.cells[x-1][c].address  = numbered[x].cells[c].address;
        record_now.cells[x-1][c].position = numbered[x].cells[c].position;
        record_now.cells[x-1][c].missing  = numbered[x].cells[c].missing;
        record_now.cells[x-1][c].five     = numbered[x].cells[c].five;
        record_now.cells[x-1][c].total    = numbered_ratings[x][c].total;
        record_now.cells[x-1][c].across   = numbered_ratings[x][c].across;
        record_now.cells[x-1][c].along    = numbered_ratings[x][c].along;
      end
      if (numbered[x].valid) begin
        known_update     = 1'b1;
        known_parity_now = numbered[x].parity;
        known_now        = capped(finish[x]);
        if (numbered[x].last) begin
          summary_write          = 1'b1;
          summary_now.parity     = numbered[x].parity;
          summary_now.emitted    = capped(finish[x]);
          summary_now.overflow   = 12'(finish[x]) - 12'(capped(finish[x]));
          summary_now.queue_full = pass_queue_full[numbered[x].parity];
          summary_now.window_end = pass_window_end[numbered[x].parity];
          summary_now.list_full  = pass_list_full[numbered[x].parity];
        end
      end
    end
    record_now.emitted = emitted;
    record_write       = emitted != '0;
  end

  logic [RANK_BITS:0] known;
  logic               known_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      known        <= '0;
      known_parity <= 1'b0;
    end else if (known_update) begin
      known        <= known_now;
      known_parity <= known_parity_now;
    end
  end

  // ----------------------------------------------------------------------
  // Record queue and pass summaries
  // ----------------------------------------------------------------------
  // A record holds every list cell of one step, so the walker can take its
  // peaks one per cycle in row and bin order while the scan runs on. The
  // walker reads the oldest record straight from the LUT RAM and pops it
  // with its last peak.
  (* ram_style = "distributed" *) record_t records [FIFO_DEPTH];
  logic [3:0]         record_head;
  logic [3:0]         record_tail;
  logic [4:0]         record_count;

  summary_t [3:0]     summaries;
  logic [1:0]         summary_head;
  logic [1:0]         summary_tail;
  logic [2:0]         summary_count;

  record_t            current;
  logic               current_valid;
  logic [RANK_BITS:0] next_rank;

  assign current       = records[record_head];
  assign current_valid = record_count != 5'd0;
  logic               walk_parity;
  logic [RANK_BITS:0] walk_count;

  logic               have_cell;
  logic               cell_parity;
  logic               summary_ready;
  summary_t           summary_first;
  logic               emit;
  logic               emit_last;
  logic               close_only;
  logic               record_done;

  always_comb begin
    summary_first = summaries[summary_head];
    summary_ready = summary_count != 3'd0;
    have_cell     = current_valid && next_rank < current.emitted;
    cell_parity   = current.heads[0].parity;
    for (int x = 1; x < STEP_ROWS; x++)
      if (next_rank >= current.heads[x].offset && current.heads[x].offset != current.emitted)
        cell_parity = current.heads[x].parity;

    emit       = 1'b0;
    emit_last  = 1'b0;
    close_only = 1'b0;
    if (have_cell && cell_parity == walk_parity) begin
      if (summary_ready) begin
        emit      = 1'b1;
        emit_last = walk_count + 1'b1 == summary_first.emitted;
      end else if (known_parity == walk_parity && known > walk_count + 1'b1) begin
        emit = 1'b1;
      end
    end else if (summary_ready && summary_first.emitted == walk_count) begin
      close_only = 1'b1;
    end

    record_done = emit && next_rank + 1'b1 == current.emitted;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_head   <= '0;
      record_tail   <= '0;
      record_count  <= '0;
      summary_head  <= '0;
      summary_tail  <= '0;
      summary_count <= '0;
      next_rank     <= '0;
      walk_parity   <= 1'b0;
      walk_count    <= '0;
    end else begin
      if (record_write)
        record_tail <= record_tail + 4'd1;
      if (record_done)
        record_head <= record_head + 4'd1;
      record_count <= record_count + 5'(record_write) - 5'(record_done);

      if (summary_write)
        summary_tail <= summary_tail + 2'd1;
      if (emit_last || close_only)
        summary_head <= summary_head + 2'd1;
      summary_count <= summary_count + 3'(summary_write) - 3'(emit_last || close_only);

      if (record_done)
        next_rank <= '0;
      else if (emit)
        next_rank <= next_rank + 1'b1;

      if (emit_last || close_only) begin
        walk_parity <= !walk_parity;
        walk_count  <= '0;
      end else if (emit) begin
        walk_count <= walk_count + 1'b1;
      end
    end
    if (record_write)
      records[record_tail] <= record_now;
    if (summary_write)
      summaries[summary_tail] <= summary_now;
  end

  // ----------------------------------------------------------------------
  // Chosen peak
  // ----------------------------------------------------------------------
  logic              pick_valid;
  logic              pick_last;
  logic [4:0]        pick_word;
  logic [2:0]        pick_position;
  logic [4:0]        pick_mask;
  logic [5:0]        pick_total;
  logic signed [4:0] pick_across;
  logic signed [4:0] pick_along;
  logic [5:0]        pick_row;
  summary_t          pick_summary;

  logic [4:0]        chosen_word;
  logic [2:0]        chosen_position;
  logic [4:0]        chosen_mask;
  logic [5:0]        chosen_total;
  logic [4:0]        chosen_across;
  logic [4:0]        chosen_along;
  logic [5:0]        chosen_row;

  always_comb begin
    chosen_word = '0;
    chosen_position = '0;
    chosen_mask = '0;
    chosen_total = '0;
    chosen_across = '0;
    chosen_along = '0;
    chosen_row = '0;
    for (int x = 0; x < STEP_ROWS; x++)
      for (int c = 0; c < CELLS; c++)
        if (current.cells[x][c].emit && current.cells[x][c].rank == RANK_BITS'(next_rank)) begin
          chosen_word     |= {current.cells[x][c].address, 1'(bank_of(c))};
          chosen_position |= current.cells[x][c].position;
          chosen_mask     |= current.cells[x][c].five ? 5'h1F : ~(5'(1) << current.cells[x][c].missing);
          chosen_total    |= current.cells[x][c].total;
          chosen_across   |= current.cells[x][c].across;
          chosen_along    |= current.cells[x][c].along;
          chosen_row      |= current.heads[x].row;
        end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pick_last  <= 1'b0;
    end else begin
      pick_valid <= emit;
      pick_last  <= emit_last || close_only;
    end
    pick_summary  <= summary_first;
    pick_word     <= chosen_word;
    pick_position <= chosen_position;
    pick_mask     <= chosen_mask;
    pick_total    <= chosen_total;
    pick_across   <= chosen_across;
    pick_along    <= chosen_along;
    pick_row      <= chosen_row;
  end

  // ----------------------------------------------------------------------
  // Centroid divisions
  // ----------------------------------------------------------------------
  // floor(8 * numerator / total) with |numerator| < total, so three
  // quotient bits suffice. The first stage takes the top bit.
  typedef struct packed {
    logic       negative;
    logic [7:0] remainder;
    logic [2:0] quotient;
  } division_t;

  function automatic division_t divide_start(logic signed [4:0] numerator, logic [5:0] total);
    division_t d;
    logic [7:0] scaled;
    d.negative = numerator < 0;
    scaled     = {3'b0, numerator < 0 ? 5'(-numerator) : 5'(numerator)} << 3;
    d.quotient = '0;
    d.quotient[2] = scaled >= 8'(total) << 2;
    d.remainder   = d.quotient[2] ? scaled - (8'(total) << 2) : scaled;
    return d;
  endfunction

  function automatic division_t divide_finish(division_t d, logic [5:0] total);
    division_t r;
    r = d;
    r.quotient[1] = r.remainder >= 8'(total) << 1;
    if (r.quotient[1])
      r.remainder = r.remainder - (8'(total) << 1);
    r.quotient[0] = r.remainder >= 8'(total);
    if (r.quotient[0])
      r.remainder = r.remainder - 8'(total);
    return r;
  endfunction

  function automatic logic signed [4:0] floor_of(division_t d);
    if (!d.negative)
      return 5'(d.quotient);
    else
      return -5'(d.quotient) - 5'(d.remainder != 8'd0);
  endfunction

  logic              split_valid;
  logic              split_last;
  division_t         split_phi;
  division_t         split_kappa;
  logic [5:0]        split_total;
  logic [9:0]        split_bin;
  logic [4:0]        split_mask;
  logic [5:0]        split_row;
  summary_t          split_summary;

  always_ff @(posedge clk) begin
    if (rst) begin
      split_valid <= 1'b0;
      split_last  <= 1'b0;
    end else begin
      split_valid <= pick_valid;
      split_last  <= pick_last;
    end
    split_phi     <= divide_start(pick_across, pick_total);
    split_kappa   <= divide_start(pick_along, pick_total);
    split_total   <= pick_total;
    split_bin     <= 10'({pick_word, 3'b0}) - 10'(pick_word) + 10'(pick_position);
    split_mask    <= pick_mask;
    split_row     <= pick_row;
    split_summary <= pick_summary;
  end

  logic              step_valid;
  logic              step_last;
  logic signed [4:0] phi_step;
  logic signed [4:0] kappa_step;
  logic [9:0]        step_bin;
  logic [4:0]        step_mask;
  logic [5:0]        step_row;
  summary_t          step_summary;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
      step_last  <= 1'b0;
    end else begin
      step_valid <= split_valid;
      step_last  <= split_last;
    end
    phi_step     <= floor_of(divide_finish(split_phi, split_total));
    kappa_step   <= floor_of(divide_finish(split_kappa, split_total));
    step_bin     <= split_bin;
    step_mask    <= split_mask;
    step_row     <= split_row;
    step_summary <= split_summary;
  end

  logic signed [10:0] kappa_full;

  assign kappa_full = 11'({step_row, 3'b100}) + 11'(kappa_step);

  always_ff @(posedge clk) begin
    if (rst) begin
      peak_valid <= 1'b0;
      peak_last  <= 1'b0;
    end else begin
      peak_valid <= step_valid;
      peak_last  <= step_last;
    end
    peak_word[27:18] <= 10'({step_bin, 3'b100}) + 10'(phi_step);
    peak_word[17:10] <= kappa_full < 0 ? 8'd0 : (kappa_full > 11'sd255 ? 8'd255 : kappa_full[7:0]);
    peak_word[9:5]   <= step_mask;
    peak_word[4:0]   <= step_row[4:0];
    if (step_last) begin
      queue_full_drops    <= step_summary.queue_full;
      window_end_drops    <= step_summary.window_end;
      list_full_drops     <= step_summary.list_full;
      peak_overflow_drops <= step_summary.overflow;
    end
  end

endmodule
