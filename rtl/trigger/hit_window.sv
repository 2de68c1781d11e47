// ----------------------------------------------------------------------
// hit_window.sv  Hit windows of all lanes and pass timing
// ----------------------------------------------------------------------
module hit_window
  import hit_geometry::*;
(
  input  logic                    clk,
  input  logic                    reset,

  input  logic                    count_valid,
  input  logic [11:0]             crossing,
  input  logic                    phase,

  input  logic [LANES-1:0]        hit_valid,
  input  logic [LANES-1:0][3:0]   hit_age,
  input  logic [LANES-1:0]        hit_fine,
  input  logic [LANES-1:0][5:0]   hit_address,
  output logic [LANES-1:0]        bad_address,

  output logic [SUPERLAYERS-1:0][LAYERS-1:0][MAX_CELLS-1:0] layer_hits,
  output logic [3:0]              cycle,
  output logic                    running,
  output logic                    pass_valid,
  output logic                    pass_parity,
  output logic [8:0]              pass_window,

  input  logic [LANES-1:0][1:0][7:0][3:0] tau_address,
  input  logic [LANES-1:0][1:0][3:0][3:0] flag_address,
  output logic [LANES-1:0][1:0][7:0][3:0] tau_data,
  output logic [LANES-1:0][1:0][3:0][3:0] flag_data
);

  // ----------------------------------------------------------------------
  // Window timing
  // ----------------------------------------------------------------------
  assign running = !reset && count_valid;
  assign cycle   = {crossing[2:0], phase};

  // A pass is valid when the store ran through its span and through the
  // window before it, in which the slot of its first window was cleared.
  localparam int CLEAN_WINDOWS = 5;

  logic       whole_window;
  logic [2:0] clean_windows;
  logic [2:0] clean_next;

  assign clean_next = !whole_window ? 3'd0
                    : clean_windows == 3'(CLEAN_WINDOWS) ? clean_windows : clean_windows + 3'd1;

  always_ff @(posedge clk)
    if (!running) begin
      whole_window  <= 1'b0;
      clean_windows <= '0;
      pass_valid    <= 1'b0;
    end else begin
      if (cycle == 4'd0)
        whole_window <= 1'b1;
      if (cycle == 4'd15) begin
        clean_windows <= clean_next;
        pass_valid    <= clean_next == 3'(CLEAN_WINDOWS);
        pass_parity   <= crossing[3];
        pass_window   <= crossing[11:3];
      end
    end

  // ----------------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------------
  logic [LANES-1:0][7:0][7:0] snapshots;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    hit_lane #(
      .LANE (lane)
    ) store (
      .clk          (clk),
      .run          (running),
      .phase        (phase),
      .position     (crossing[2:0]),
      .window       (crossing[4:3]),
      .hit_valid    (hit_valid[lane]),
      .hit_age      (hit_age[lane]),
      .hit_fine     (hit_fine[lane]),
      .hit_address  (hit_address[lane]),
      .bad_address  (bad_address[lane]),
      .snapshot     (snapshots[lane]),
      .tau_address  (tau_address[lane]),
      .flag_address (flag_address[lane]),
      .tau_data     (tau_data[lane]),
      .flag_data    (flag_data[lane])
    );
  end

  // ----------------------------------------------------------------------
  // Snapshot by superlayer, layer and cell_index
  // ----------------------------------------------------------------------
  for (genvar sl = 0; sl < SUPERLAYERS; sl++) begin : superlayers
    for (genvar layer = 0; layer < LAYERS; layer++) begin : layers
      for (genvar cell_index = 0; cell_index < MAX_CELLS; cell_index++) begin : cells
        if (cell_index < CELLS[sl]) begin : wire_bit
          localparam int LANE    = FIRST_LANE[sl] + cell_lane(sl, layer, cell_index);
          localparam int ADDRESS = (layer * CELLS[sl] + cell_index) % WIRES[sl];
          assign layer_hits[sl][layer][cell_index] =
            snapshots[LANE][address_row(LANE, ADDRESS)][address_column(LANE, ADDRESS)];
        end else begin : no_wire
          assign layer_hits[sl][layer][cell_index] = 1'b0;
        end
      end
    end
  end

endmodule
