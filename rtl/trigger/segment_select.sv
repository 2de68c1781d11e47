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

  input  logic                              kept_valid,
  input  logic [3:0]                        kept_row,
  input  logic [7:0]                        kept,
  input  logic [7:0]                        kept_first,
  input  logic [7:0]                        kept_second,
  input  logic [3:0]                        kept_count,
  input  logic [LAYERS-1:0][9:0][9:0]       window_cells,
  output logic                              hold,

  output logic [1:0]                        segment_valid,
  output logic [1:0][6:0]                   segment_cell,
  output logic [1:0][LAYERS-1:0]            segment_layers,
  output logic [1:0][HOURGLASS-1:0]         segment_first_hit,
  output logic [1:0][HOURGLASS-1:0]         segment_second_hit,
  output logic [1:0][HOURGLASS-1:0][3:0]    segment_first_time,
  output logic [1:0][HOURGLASS-1:0][3:0]    segment_second_time,
  output logic                              dropped_valid,
  output logic [5:0]                        dropped
);

  localparam int ROWS    = cells(SL) / 8;
  localparam int OFFERED = 16;

  // ----------------------------------------------------------------------
  // Offers of a row
  // ----------------------------------------------------------------------
  // Up to two kept cells leave per cycle, lowest first. A row with more
  // holds the sweep for another cycle while the pass has hold cycles left
  // and had at most 13 offers before this cycle. The sweep needs ROWS + 3
  // of the 16 cycles of a pass, which leaves 12 - ROWS hold cycles. Every
  // kept cell that is not offered is dropped and counted.
  localparam int HOLDS = 12 - ROWS;

  logic       start;
  logic       continuing;
  logic [7:0] pending;
  logic [7:0] pending_first;
  logic [7:0] pending_second;
  logic [3:0] pending_count;
  logic [4:0] rank;
  logic [3:0] holds;
  logic [6:0] total;
  logic       done;

  logic [7:0] source;
  logic [7:0] first;
  logic [7:0] second;
  logic [3:0] count;
  logic [7:0] remaining;
  logic [1:0] emit;
  logic       offering;

  // The pass flag is copied next to the selection, because the first row
  // of a pass is offered three cycles after the flag is set.
  logic valid_here;

  always_ff @(posedge clk)
    valid_here <= pass_valid;

  // A row comes with its two lowest kept cells and its count; the rest of a
  // held row carries the same in its own registers, so no priority logic
  // lies between these registers and the offers.
  assign start     = running && cycle == 4'd14;
  assign source    = continuing ? pending : kept;
  assign first     = continuing ? pending_first : kept_first;
  assign second    = continuing ? pending_second : kept_second;
  assign count     = continuing ? pending_count : kept_count;
  assign remaining = source & ~first & ~second;
  assign offering  = kept_valid && (continuing || valid_here);
  assign emit      = {offering && count > 4'd1 && rank < 5'(OFFERED - 1),
                      offering && count > 4'd0 && rank < 5'(OFFERED)};
  assign hold      = offering && count > 4'd2 && rank < 5'(OFFERED - 2) && holds < 4'(HOLDS);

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

  always_ff @(posedge clk) begin
    continuing     <= hold;
    pending        <= remaining;
    pending_first  <= lowest(remaining, 0);
    pending_second <= lowest(remaining, 1);
    pending_count  <= count - 4'd2;
    rank           <= rank + 5'(emit[0]) + 5'(emit[1]);
    holds          <= holds + 4'(hold);
    if (kept_valid && !continuing && valid_here)
      total <= total + 7'(kept_count);
    done          <= kept_valid && kept_row == 4'(ROWS - 1) && !hold;
    dropped_valid <= done;
    dropped       <= 6'(total - 7'(rank));
    if (start) begin
      rank  <= '0;
      holds <= '0;
      total <= '0;
    end
    if (!running) begin
      continuing    <= 1'b0;
      done          <= 1'b0;
      dropped_valid <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Hourglass readout
  // ----------------------------------------------------------------------
  // window_cells[layer][i] is cell 8r+i-1 of the kept row r, so the
  // hourglass of position p takes indices p to p+2. The one-hot selects
  // feed an AND-OR tree, which is smaller than a mux on the encoded index.
  function automatic logic [2:0] encode(input logic [7:0] one_hot);
    logic [2:0] index = '0;
    for (int p = 0; p < 8; p++)
      if (one_hot[p])
        index |= 3'(p);
    return index;
  endfunction

  logic [1:0][7:0] chosen;
  logic [1:0][2:0] position;

  assign chosen[0]   = first;
  assign chosen[1]   = second;
  assign position[0] = encode(first);
  assign position[1] = encode(second);

  logic [LAYERS-1:0][9:0] cell_hits;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : layer_hits
    for (genvar index = 0; index < 10; index++) begin : cell_hit
      assign cell_hits[layer][index] = |window_cells[layer][index][9:8];
    end
  end

  for (genvar engine = 0; engine < 2; engine++) begin : readout
    logic [HOURGLASS-1:0]      first_hit, second_hit;
    logic [HOURGLASS-1:0][3:0] first_time, second_time;

    for (genvar k = 0; k < HOURGLASS; k++) begin : hourglass
      logic [9:0] data;

      always_comb begin
        data = '0;
        for (int p = 0; p < 8; p++)
          data |= chosen[engine][p] ? window_cells[hourglass_layer(k)][p + hourglass_offset(k)] : '0;
      end

      assign first_hit[k]   = data[9];
      assign second_hit[k]  = data[8];
      assign first_time[k]  = data[7:4];
      assign second_time[k] = data[3:0];
    end

    // Layer flags per position are formed before the selection, so that
    // they do not wait for the selected hit bits.
    logic [LAYERS-1:0] layers;

    always_comb begin
      layers = '0;
      for (int p = 0; p < 8; p++)
        if (chosen[engine][p])
          layers |= {|cell_hits[4][p +: 3], |cell_hits[3][p +: 2], cell_hits[2][p + 1],
                     |cell_hits[1][p +: 2], |cell_hits[0][p +: 3]};
    end

    always_ff @(posedge clk) begin
      segment_valid[engine]       <= emit[engine];
      segment_cell[engine]        <= {kept_row[3:0], position[engine]};
      segment_first_hit[engine]   <= first_hit;
      segment_second_hit[engine]  <= second_hit;
      segment_first_time[engine]  <= first_time;
      segment_second_time[engine] <= second_time;
      segment_layers[engine]      <= layers;
      if (!running)
        segment_valid[engine] <= 1'b0;
    end
  end

endmodule
