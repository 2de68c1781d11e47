// ----------------------------------------------------------------------
// segment_finder.sv  Row sweep, hourglass finders and reduction
// ----------------------------------------------------------------------
module segment_finder
  import hit_geometry::*;
#(
  parameter int SL = 0
) (
  input  logic                                  clk,
  input  logic                                  running,
  input  logic [3:0]                            cycle,
  input  logic                                  window_parity,
  input  logic                                  hold,

  output logic [MAX_LANES-1:0][1:0][3:0]        image_row,
  output logic                                  image_advance,
  input  logic [MAX_LANES-1:0][1:0][7:0][3:0]   image_first,
  input  logic [MAX_LANES-1:0][1:0][7:0][3:0]   image_second,
  input  logic [MAX_LANES-1:0][1:0][3:0][3:0]   image_flag,

  output logic                                  kept_valid,
  output logic [3:0]                            kept_row,
  output logic [7:0]                            kept,
  output logic [7:0]                            kept_first,
  output logic [7:0]                            kept_second,
  output logic [3:0]                            kept_count,
  output logic [LAYERS-1:0][9:0][9:0]           window_cells
);

  localparam int N       = cells(SL);
  localparam int ROWS    = N / 8;
  localparam int SL_LANE = first_lane(SL);

  // ----------------------------------------------------------------------
  // Sweep
  // ----------------------------------------------------------------------
  // The image of pass n is final after cycle 13 of window n except for lane
  // row 7, which the scan writes in cycle 14 and which never holds layer
  // row 0. Row r of every layer is read in cycle 14 + r, registered in the
  // lane, and leaves the reduction three reads later. A held cycle repeats
  // the read and freezes the pipeline.
  logic       start;
  logic       active;
  logic       advance;
  logic [3:0] step;
  logic [3:0] read_row;
  logic       parity;
  logic       read_parity;

  assign start       = running && cycle == 4'd14;
  assign advance     = start || (active && !hold);
  assign read_row    = start ? 4'd0 : step;
  assign read_parity = start ? window_parity : parity;

  always_ff @(posedge clk) begin
    if (start) begin
      active <= 1'b1;
      step   <= 4'd1;
      parity <= window_parity;
    end else if (advance) begin
      step <= step + 4'd1;
      if (step == 4'(ROWS + 3))
        active <= 1'b0;
    end
    if (!running)
      active <= 1'b0;
  end

  // ----------------------------------------------------------------------
  // Row reads
  // ----------------------------------------------------------------------
  function automatic int piece_layer(int lane, int parity_bit);
    for (int l = parity_bit; l < LAYERS; l += 2)
      if (lane_row_count(lane, l) > 0)
        return l;
    return -1;
  endfunction

  logic [3:0] data_row;

  assign image_advance = advance;

  always_ff @(posedge clk)
    if (advance)
      data_row <= read_row;

  for (genvar u = 0; u < MAX_LANES; u++) begin : lanes
    for (genvar p = 0; p < 2; p++) begin : pieces
      if (u < sl_lanes(SL) && piece_layer(SL_LANE + u, p) >= 0) begin : piece
        localparam logic [2:0] OFFSET = 3'(row_offset(SL_LANE + u, piece_layer(SL_LANE + u, p)));
        assign image_row[u][p] = {read_parity, read_row[2:0] + OFFSET};
      end else begin : no_piece
        assign image_row[u][p] = '0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Row assembly
  // ----------------------------------------------------------------------
  // Cell data is {first hit, second hit, first time, second time}, times in
  // half crossings from the start of each window of the span. A layer that
  // spans two lanes takes the cells from its split cell on from the upper
  // lane.
  function automatic int split_cell(int layer);
    int upper = cell_lane(SL, layer, N - 1);
    return cell_lane(SL, layer, 0) == upper ? N : first_cell(SL_LANE + upper, layer);
  endfunction

  logic [LAYERS-1:0][7:0][9:0] new_row;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : layers
    localparam int LOWER = cell_lane(SL, layer, 0);
    localparam int UPPER = cell_lane(SL, layer, N - 1);
    localparam int SPLIT = split_cell(layer);
    localparam int PIECE = layer % 2;

    for (genvar j = 0; j < 8; j++) begin : positions
      localparam int COLUMN = (j + rotation(layer)) % 8;

      logic       upper;
      logic [3:0] flags;
      logic [3:0] first_time, second_time;

      assign upper       = {data_row, 3'(j)} >= 7'(SPLIT);
      assign flags       = upper ? image_flag[UPPER][PIECE][COLUMN / 2] : image_flag[LOWER][PIECE][COLUMN / 2];
      assign first_time  = upper ? image_first[UPPER][PIECE][COLUMN] : image_first[LOWER][PIECE][COLUMN];
      assign second_time = upper ? image_second[UPPER][PIECE][COLUMN] : image_second[LOWER][PIECE][COLUMN];
      assign new_row[layer][j] = data_row < 4'(ROWS)
                               ? {flags[(COLUMN % 2) * 2], flags[(COLUMN % 2) * 2 + 1], first_time, second_time}
                               : '0;
    end
  end

  // ----------------------------------------------------------------------
  // Rows in flight
  // ----------------------------------------------------------------------
  // newest holds row k-1, middle row k-2, oldest row k-3 and before_cell
  // the last cell of row k-4, while row k is read.
  logic [LAYERS-1:0][7:0][9:0] newest, middle, oldest;
  logic [LAYERS-1:0][9:0]      before_cell;

  always_ff @(posedge clk)
    if (advance) begin
      newest      <= start ? '0 : new_row;
      middle      <= start ? '0 : newest;
      oldest      <= start ? '0 : middle;
      before_cell <= start ? '0 : {oldest[4][7], oldest[3][7], oldest[2][7], oldest[1][7], oldest[0][7]};
    end

  // ----------------------------------------------------------------------
  // Finders on the middle row
  // ----------------------------------------------------------------------
  // Finder j sits on cell j of the middle row (j = 8 is the first cell of
  // the newest row). The score 2n + (layer 2 hit) of a fired finder is 8,
  // 9 or 11, coded 1, 2 and 3 in the same order, with 0 for no fire.
  logic [LAYERS-1:0][10:0] hit_window;
  logic [8:0][1:0]         score;
  logic [1:0]              score_before;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : hit_rows
    assign hit_window[layer][0]  = |oldest[layer][7][9:8];
    assign hit_window[layer][9]  = |newest[layer][0][9:8];
    assign hit_window[layer][10] = |newest[layer][1][9:8];
    for (genvar j = 0; j < 8; j++) begin : cells_of_row
      assign hit_window[layer][j + 1] = |middle[layer][j][9:8];
    end
  end

  for (genvar j = 0; j < 9; j++) begin : finders
    logic [4:0] layer_hit;
    logic       three_outer;

    assign layer_hit[0] = |hit_window[0][j +: 3];
    assign layer_hit[1] = |hit_window[1][j +: 2];
    assign layer_hit[2] = hit_window[2][j + 1];
    assign layer_hit[3] = |hit_window[3][j +: 2];
    assign layer_hit[4] = |hit_window[4][j +: 3];

    assign three_outer = (layer_hit[0] && layer_hit[1] && layer_hit[3]) || (layer_hit[0] && layer_hit[1] && layer_hit[4])
                      || (layer_hit[0] && layer_hit[3] && layer_hit[4]) || (layer_hit[1] && layer_hit[3] && layer_hit[4]);

    assign score[j] = {layer_hit[2] && three_outer, layer_hit[0] && layer_hit[1] && layer_hit[3] && layer_hit[4]};
  end

  // ----------------------------------------------------------------------
  // Reduction
  // ----------------------------------------------------------------------
  // The selection gets the two lowest kept cells of a row ready made, which
  // keeps the priority off its paths.
  // Plain AND-OR terms, because a count of the lower bits maps to carry
  // chains.
  function automatic logic [7:0] lowest(input logic [7:0] set, input int below);
    logic [7:0] picked;
    logic       some, many;
    for (int p = 0; p < 8; p++) begin
      some = 1'b0;
      many = 1'b0;
      for (int q = 0; q < p; q++) begin
        many = many || (some && set[q]);
        some = some || set[q];
      end
      picked[p] = set[p] && (below == 0 ? !some : some && !many);
    end
    return picked;
  endfunction

  // A fired finder is dropped when a neighbour scores higher.
  logic [7:0] kept_now;

  for (genvar j = 0; j < 8; j++) begin : reduction
    if (j == 0) begin : first_cell_of_row
      assign kept_now[j] = score[j] != 2'd0 && score_before <= score[j] && score[j + 1] <= score[j];
    end else begin : other_cells
      assign kept_now[j] = score[j] != 2'd0 && score[j - 1] <= score[j] && score[j + 1] <= score[j];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      score_before <= start ? 2'd0 : score[7];
      kept         <= kept_now;
      kept_first   <= lowest(kept_now, 0);
      kept_second  <= lowest(kept_now, 1);
      kept_count   <= 4'($countones(kept_now));
      kept_valid   <= !start && active && step >= 4'd3 && step < 4'(ROWS + 3);
      kept_row     <= step - 4'd3;
    end
    if (!running)
      kept_valid <= 1'b0;
  end

  // After the advance the kept row sits in the oldest stage.
  for (genvar layer = 0; layer < LAYERS; layer++) begin : window
    assign window_cells[layer] = {middle[layer][0], oldest[layer], before_cell[layer]};
  end

endmodule
