// ----------------------------------------------------------------------
// segment_select.sv  Segment selection and hourglass readout
// ----------------------------------------------------------------------
module segment_select
  import hit_geometry::*;
#(
  parameter int SL = 0
) (
  input  logic                              clk,
  input  logic                              running,
  input  logic [3:0]                        cycle,
  input  logic                              pass_valid,
  input  logic                              pass_parity,
  input  logic [MAX_CELLS-1:0]              kept,

  output logic [MAX_LANES-1:0][1:0][7:0][3:0] tau_address,
  output logic [MAX_LANES-1:0][1:0][3:0][3:0] flag_address,
  input  logic [MAX_LANES-1:0][1:0][7:0][3:0] tau_data,
  input  logic [MAX_LANES-1:0][1:0][3:0][3:0] flag_data,

  output logic [1:0]                        segment_valid,
  output logic [1:0][6:0]                   segment_cell,
  output logic [1:0][LAYERS-1:0]            segment_layers,
  output logic [1:0][HOURGLASS-1:0]         segment_hits,
  output logic [1:0][HOURGLASS-1:0][4:0]    segment_tau,
  output logic                              dropped_valid,
  output logic [5:0]                        dropped
);

  localparam int N         = CELLS[SL];
  localparam int SL_LANE   = FIRST_LANE[SL];
  localparam int LANE_SPAN = SL_LANES[SL];
  localparam int OFFERED   = 16;

  // ----------------------------------------------------------------------
  // Pick the two lowest kept cells per cycle, cycles 1 to 8
  // ----------------------------------------------------------------------
  logic [N-1:0] mask;
  logic [N-1:0] source;
  logic [N-1:0] first;
  logic [N-1:0] rest;
  logic [N-1:0] second;
  logic         active;
  logic         picking;
  logic         starting;

  assign starting = running && cycle == 4'd1;
  assign picking  = starting || (active && cycle >= 4'd2 && cycle <= 4'd8);
  assign source   = starting ? (pass_valid ? kept[N-1:0] : '0) : mask;
  assign first    = source & (~source + 1'b1);
  assign rest     = source & ~first;
  assign second   = rest & (~rest + 1'b1);

  function automatic logic [6:0] encode(input logic [N-1:0] one_hot);
    logic [6:0] index = '0;
    for (int c = 0; c < N; c++)
      if (one_hot[c])
        index |= 7'(c);
    return index;
  endfunction

  logic [1:0]      picked;
  logic [1:0][6:0] picked_cell;

  always_ff @(posedge clk) begin
    if (picking)
      mask <= rest & ~second;
    if (starting)
      active <= 1'b1;
    else if (cycle == 4'd8)
      active <= 1'b0;
    picked         <= picking ? {|second, |first} : 2'b00;
    picked_cell[0] <= encode(first);
    picked_cell[1] <= encode(second);
    if (!running) begin
      active <= 1'b0;
      picked <= 2'b00;
    end
  end

  // ----------------------------------------------------------------------
  // Dropped segments
  // ----------------------------------------------------------------------
  logic [6:0] kept_count;
  logic       counted;

  always_ff @(posedge clk) begin
    kept_count    <= $countones(source);
    counted       <= starting;
    dropped_valid <= counted;
    dropped       <= kept_count > 7'(OFFERED) ? 6'(kept_count - 7'(OFFERED)) : '0;
    if (!running) begin
      counted       <= 1'b0;
      dropped_valid <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Store addresses of the hourglass
  // ----------------------------------------------------------------------
  // Each column of a lane is read at the row of the one hourglass cell_index that
  // falls into it. The two layers of a lane never compete for a column.
  function automatic int lane_layer(int lane, int piece);
    int found = 0;
    for (int l = 0; l < LAYERS; l++)
      if (lane_row_count(lane, l) > 0) begin
        if (found == piece)
          return l;
        found++;
      end
    return -1;
  endfunction

  function automatic logic [2:0] used_offsets(int layer);
    logic [2:0] used = '0;
    for (int offset = 0; offset < 3; offset++)
      used[offset] = layer_offset_used(layer, offset);
    return used;
  endfunction

  logic [1:0]      address_valid;
  logic [1:0][6:0] address_cell;

  for (genvar engine = 0; engine < 2; engine++) begin : address_stage
    for (genvar u = 0; u < MAX_LANES; u++) begin : lanes
      if (u < LANE_SPAN) begin : lane
        localparam int LANE = SL_LANE + u;

        logic [1:0][7:0]      needed;
        logic [1:0][7:0][2:0] row;
        logic [7:0][2:0]      lane_row;

        for (genvar piece = 0; piece < 2; piece++) begin : pieces
          localparam int LAYER = lane_layer(LANE, piece);

          if (LAYER >= 0) begin : piece_cells
            localparam logic [7:0] USED   = {5'd0, used_offsets(LAYER)};
            localparam int         LOW    = first_cell(LANE, LAYER);
            localparam int         HIGH   = last_cell(LANE, LAYER);
            localparam logic [2:0] OFFSET = 3'(row_offset(LANE, LAYER));

            for (genvar column = 0; column < 8; column++) begin : columns
              logic [2:0] offset;
              logic [7:0] target;

              assign offset = 3'(column - rotation(LAYER)) - picked_cell[engine][2:0] + 3'd1;
              assign target = {1'b0, picked_cell[engine]} - 8'd1 + {5'd0, offset};
              assign needed[piece][column] = USED[offset] && !target[7]
                                          && target >= 8'(LOW) && target <= 8'(HIGH);
              assign row[piece][column]    = target[5:3] + OFFSET;
            end
          end else begin : no_piece
            assign needed[piece] = '0;
            assign row[piece]    = '0;
          end
        end

        for (genvar column = 0; column < 8; column++) begin : columns
          assign lane_row[column] = needed[0][column] ? row[0][column] : row[1][column];
        end

        always_ff @(posedge clk) begin
          for (int column = 0; column < 8; column++)
            tau_address[u][engine][column] <= {pass_parity, lane_row[column]};
          for (int quarter = 0; quarter < 4; quarter++)
            flag_address[u][engine][quarter] <= {pass_parity, needed[0][quarter * 2] || needed[1][quarter * 2]
                                                               ? lane_row[quarter * 2] : lane_row[quarter * 2 + 1]};
        end
      end else begin : no_lane
        assign tau_address[u][engine]  = '0;
        assign flag_address[u][engine] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    address_valid <= picked;
    address_cell  <= picked_cell;
    if (!running)
      address_valid <= 2'b00;
  end

  // ----------------------------------------------------------------------
  // Hourglass readout
  // ----------------------------------------------------------------------
  // Layers that span two lanes take the cells from their split cell_index on
  // from the upper lane.
  function automatic int split_cell(int layer);
    int upper = cell_lane(SL, layer, N - 1);
    return cell_lane(SL, layer, 0) == upper ? N : first_cell(SL_LANE + upper, layer);
  endfunction

  for (genvar engine = 0; engine < 2; engine++) begin : readout
    logic [HOURGLASS-1:0]      hits;
    logic [HOURGLASS-1:0][4:0] tau;

    for (genvar k = 0; k < HOURGLASS; k++) begin : cells
      localparam int LAYER = HOURGLASS_LAYER[k];
      localparam int LOWER = cell_lane(SL, LAYER, 0);
      localparam int UPPER = cell_lane(SL, LAYER, N - 1);
      localparam int SPLIT = split_cell(LAYER);

      logic [7:0]      target;
      logic            in_range;
      logic            upper;
      logic [2:0]      column;
      logic [3:0]      flags;
      logic [3:0]      time_low;

      assign target   = {1'b0, address_cell[engine]} - 8'd1 + 8'(HOURGLASS_OFFSET[k]);
      assign in_range   = !target[7] && target < 8'(N);
      assign upper    = target >= 8'(SPLIT);
      assign column   = 3'(target[2:0] + 3'(rotation(LAYER)));
      assign flags    = upper ? flag_data[UPPER][engine][column[2:1]] : flag_data[LOWER][engine][column[2:1]];
      assign time_low = upper ? tau_data[UPPER][engine][column] : tau_data[LOWER][engine][column];
      assign hits[k]  = in_range && flags[column[0] * 2];
      assign tau[k]   = {flags[column[0] * 2 + 1], time_low};
    end

    always_ff @(posedge clk) begin
      segment_valid[engine]  <= address_valid[engine];
      segment_cell[engine]   <= address_cell[engine];
      segment_hits[engine]   <= hits;
      segment_tau[engine]    <= tau;
      segment_layers[engine] <= {|hits[10:8], |hits[7:6], hits[5], |hits[4:3], |hits[2:0]};
      if (!running)
        segment_valid[engine] <= 1'b0;
    end
  end

endmodule
