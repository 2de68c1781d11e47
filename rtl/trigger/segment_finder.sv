// ----------------------------------------------------------------------
// segment_finder.sv  Hourglass finders and neighbour reduction
// ----------------------------------------------------------------------
module segment_finder
  import hit_geometry::*;
#(
  parameter int SL = 0
) (
  input  logic                                clk,
  input  logic [LAYERS-1:0][MAX_CELLS-1:0]    layer_hits,
  output logic [MAX_CELLS-1:0]                kept
);

  localparam int N = CELLS[SL];

  // ----------------------------------------------------------------------
  // Score per middle cell_index
  // ----------------------------------------------------------------------
  // The score 2n + (layer 2 hit) of a fired finder is 8, 9 or 11, coded
  // 1, 2 and 3 in the same order, with 0 for a finder that did not fire.
  // Code bit 0 is set when all four outer layers are hit, bit 1 when layer 2
  // and at least three outer layers are hit.
  logic [N+1:0][1:0] score;

  function automatic logic cell_hit(input logic [MAX_CELLS-1:0] hits, input int cell_index);
    return cell_index >= 0 && cell_index < N ? hits[cell_index] : 1'b0;
  endfunction

  for (genvar c = 0; c < N; c++) begin : finders
    logic [4:0] layer;
    logic       three_outer;

    assign layer[0] = cell_hit(layer_hits[0], c - 1) || layer_hits[0][c] || cell_hit(layer_hits[0], c + 1);
    assign layer[1] = cell_hit(layer_hits[1], c - 1) || layer_hits[1][c];
    assign layer[2] = layer_hits[2][c];
    assign layer[3] = cell_hit(layer_hits[3], c - 1) || layer_hits[3][c];
    assign layer[4] = cell_hit(layer_hits[4], c - 1) || layer_hits[4][c] || cell_hit(layer_hits[4], c + 1);

    assign three_outer = (layer[0] && layer[1] && layer[3]) || (layer[0] && layer[1] && layer[4])
                      || (layer[0] && layer[3] && layer[4]) || (layer[1] && layer[3] && layer[4]);

    always_ff @(posedge clk)
      score[c + 1] <= {layer[2] && three_outer, layer[0] && layer[1] && layer[3] && layer[4]};
  end

  assign score[0]     = 2'd0;
  assign score[N + 1] = 2'd0;

  // ----------------------------------------------------------------------
  // Reduction
  // ----------------------------------------------------------------------
  // A fired finder is dropped when its lower neighbour scores at least as
  // high or its upper neighbour scores higher.
  for (genvar c = 0; c < MAX_CELLS; c++) begin : reduction
    if (c < N) begin : kept_bit
      always_ff @(posedge clk)
        kept[c] <= score[c + 1] > score[c] && score[c + 1] >= score[c + 2];
    end else begin : no_cell
      assign kept[c] = 1'b0;
    end
  end

endmodule
