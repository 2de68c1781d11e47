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
  // Tables are functions rather than array parameters, which Icarus lacks.
  function automatic int cells(int sl);
    case (sl)
      0, 1:    return 48;
      2, 3:    return 64;
      default: return 72;
    endcase
  endfunction

  function automatic int wires(int sl);
    return (sl == 2 || sl == 3) ? 64 : 60;
  endfunction

  function automatic int first_lane(int sl);
    case (sl)
      0:       return 0;
      1:       return 4;
      2:       return 8;
      3:       return 13;
      default: return 18;
    endcase
  endfunction

  function automatic int sl_lanes(int sl);
    case (sl)
      0, 1:    return 4;
      2, 3:    return 5;
      default: return 6;
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Store layout
  // ----------------------------------------------------------------------
  // A lane keeps its wires in eight rows of eight columns. A row holds the
  // cells 8r to 8r+7 of one layer, so a lane row never mixes layers. Odd
  // layers are rotated by four columns, which keeps the two layers that
  // share a lane in different columns whenever one hourglass reads both.
  function automatic int lane_superlayer(int lane);
    for (int sl = SUPERLAYERS - 1; sl >= 0; sl--)
      if (lane >= first_lane(sl))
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
    return (lane - first_lane(sl)) * wires(sl);
  endfunction

  function automatic int lane_row_count(int lane, int layer);
    int sl    = lane_superlayer(lane);
    int first = lane_first_wire(lane);
    int last  = first + wires(sl) - 1;
    int lo    = layer * cells(sl);
    int hi    = lo + cells(sl) - 1;
    if (hi < first || lo > last)
      return 0;
    lo = (lo > first) ? lo : first;
    hi = (hi < last) ? hi : last;
    return (hi - layer * cells(sl)) / 8 - (lo - layer * cells(sl)) / 8 + 1;
  endfunction

  // first cell of a layer held by the lane, or -1
  function automatic int first_cell(int lane, int layer);
    int sl    = lane_superlayer(lane);
    int first = lane_first_wire(lane);
    int lo    = layer * cells(sl);
    if (lane_row_count(lane, layer) == 0)
      return -1;
    return ((lo > first) ? lo : first) - lo;
  endfunction

  function automatic int last_cell(int lane, int layer);
    int sl   = lane_superlayer(lane);
    int last = lane_first_wire(lane) + wires(sl) - 1;
    int hi   = (layer + 1) * cells(sl) - 1;
    if (lane_row_count(lane, layer) == 0)
      return -1;
    return ((hi < last) ? hi : last) - layer * cells(sl);
  endfunction

  // lane row of a wire given by its lane address
  function automatic int address_row(int lane, int address);
    int sl    = lane_superlayer(lane);
    int wire_index  = lane_first_wire(lane) + address;
    int layer = wire_index / cells(sl);
    int cell_index = wire_index % cells(sl);
    int row   = 0;
    for (int l = 0; l < layer; l++)
      row += lane_row_count(lane, l);
    return row + cell_index / 8 - first_cell(lane, layer) / 8;
  endfunction

  function automatic int address_column(int lane, int address);
    int sl   = lane_superlayer(lane);
    int wire_index = lane_first_wire(lane) + address;
    return wire_column(wire_index / cells(sl), wire_index % cells(sl));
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
    return (layer * cells(sl) + cell_index) / wires(sl);
  endfunction

  // ----------------------------------------------------------------------
  // Hourglass
  // ----------------------------------------------------------------------
  // Cells c-1, c, c+1 of layers 0 and 4, c-1 and c of layers 1 and 3, and
  // c of layer 2, numbered in that order. Offsets are counted from c-1.
  function automatic int hourglass_layer(int k);
    case (k)
      0, 1, 2: return 0;
      3, 4:    return 1;
      5:       return 2;
      6, 7:    return 3;
      default: return 4;
    endcase
  endfunction

  function automatic int hourglass_offset(int k);
    case (k)
      0, 3, 6, 8: return 0;
      2, 10:      return 2;
      default:    return 1;
    endcase
  endfunction

  function automatic bit layer_offset_used(int layer, int offset);
    for (int k = 0; k < HOURGLASS; k++)
      if (hourglass_layer(k) == layer && hourglass_offset(k) == offset)
        return 1'b1;
    return 1'b0;
  endfunction

endpackage
/* verilator lint_on UNUSEDSIGNAL */
