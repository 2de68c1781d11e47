// ----------------------------------------------------------------------
// hit_geometry.sv  Sector geometry and hit store layout
// ----------------------------------------------------------------------
// The table functions index with int arguments of small range.
/* verilator lint_off UNUSEDSIGNAL */
package hit_geometry;

  localparam int SUPERLAYERS = 5;
  localparam int LAYERS      = 5;
  localparam int LANES       = 24;
  localparam int MAX_LANES   = 6;
  localparam int HOURGLASS   = 11;

  // ----------------------------------------------------------------------
  // Superlayers
  // ----------------------------------------------------------------------
  localparam int CELLS      [SUPERLAYERS] = '{48, 48, 64, 64, 72};
  localparam int WIRES      [SUPERLAYERS] = '{60, 60, 64, 64, 60};
  localparam int FIRST_LANE [SUPERLAYERS] = '{ 0,  4,  8, 13, 18};
  localparam int SL_LANES   [SUPERLAYERS] = '{ 4,  4,  5,  5,  6};

  // ----------------------------------------------------------------------
  // Store layout
  // ----------------------------------------------------------------------
  // A lane keeps its wires in eight rows of eight columns. A row holds the
  // cells 8r to 8r+7 of one layer, so a lane row never mixes layers. Odd
  // layers are rotated by four columns, which keeps the two layers that
  // share a lane in different columns whenever one hourglass reads both.
  function automatic int lane_superlayer(int lane);
    for (int sl = SUPERLAYERS - 1; sl >= 0; sl--)
      if (lane >= FIRST_LANE[sl])
        return sl;
    return 0;
  endfunction

  function automatic int rotation(int layer);
    return (layer % 2) * 4;
  endfunction

  function automatic int wire_column(int layer, int cell_index);
    return (cell_index + rotation(layer)) % 8;
  endfunction

  // first wire of the lane and the row of its first cell
  function automatic int lane_first_wire(int lane);
    int sl = lane_superlayer(lane);
    return (lane - FIRST_LANE[sl]) * WIRES[sl];
  endfunction

  function automatic int lane_row_count(int lane, int layer);
    int sl    = lane_superlayer(lane);
    int first = lane_first_wire(lane);
    int last  = first + WIRES[sl] - 1;
    int lo    = layer * CELLS[sl];
    int hi    = lo + CELLS[sl] - 1;
    if (hi < first || lo > last)
      return 0;
    lo = (lo > first) ? lo : first;
    hi = (hi < last) ? hi : last;
    return (hi - layer * CELLS[sl]) / 8 - (lo - layer * CELLS[sl]) / 8 + 1;
  endfunction

  // first cell of a layer held by the lane, or -1
  function automatic int first_cell(int lane, int layer);
    int sl    = lane_superlayer(lane);
    int first = lane_first_wire(lane);
    int lo    = layer * CELLS[sl];
    if (lane_row_count(lane, layer) == 0)
      return -1;
    return ((lo > first) ? lo : first) - lo;
  endfunction

  function automatic int last_cell(int lane, int layer);
    int sl   = lane_superlayer(lane);
    int last = lane_first_wire(lane) + WIRES[sl] - 1;
    int hi   = (layer + 1) * CELLS[sl] - 1;
    if (lane_row_count(lane, layer) == 0)
      return -1;
    return ((hi < last) ? hi : last) - layer * CELLS[sl];
  endfunction

  // lane row of a wire given by its lane address
  function automatic int address_row(int lane, int address);
    int sl    = lane_superlayer(lane);
    int wire_index  = lane_first_wire(lane) + address;
    int layer = wire_index / CELLS[sl];
    int cell_index = wire_index % CELLS[sl];
    int row   = 0;
    for (int l = 0; l < layer; l++)
      row += lane_row_count(lane, l);
    return row + cell_index / 8 - first_cell(lane, layer) / 8;
  endfunction

  function automatic int address_column(int lane, int address);
    int sl   = lane_superlayer(lane);
    int wire_index = lane_first_wire(lane) + address;
    return wire_column(wire_index / CELLS[sl], wire_index % CELLS[sl]);
  endfunction

  // lane row minus layer row for the cells of a layer in the lane
  function automatic int row_offset(int lane, int layer);
    int row = 0;
    for (int l = 0; l < layer; l++)
      row += lane_row_count(lane, l);
    return row - first_cell(lane, layer) / 8;
  endfunction

  // lane of a cell, local to its superlayer
  function automatic int cell_lane(int sl, int layer, int cell_index);
    return (layer * CELLS[sl] + cell_index) / WIRES[sl];
  endfunction

  // ----------------------------------------------------------------------
  // Hourglass
  // ----------------------------------------------------------------------
  // Cells c-1, c, c+1 of layers 0 and 4, c-1 and c of layers 1 and 3, and
  // c of layer 2, numbered in that order. Offsets are counted from c-1.
  localparam int HOURGLASS_LAYER  [HOURGLASS] = '{0, 0, 0, 1, 1, 2, 3, 3, 4, 4, 4};
  localparam int HOURGLASS_OFFSET [HOURGLASS] = '{0, 1, 2, 0, 1, 1, 0, 1, 0, 1, 2};

  function automatic bit layer_offset_used(int layer, int offset);
    for (int k = 0; k < HOURGLASS; k++)
      if (HOURGLASS_LAYER[k] == layer && HOURGLASS_OFFSET[k] == offset)
        return 1'b1;
    return 1'b0;
  endfunction

endpackage
/* verilator lint_on UNUSEDSIGNAL */
