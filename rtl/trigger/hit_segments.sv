// ----------------------------------------------------------------------
// hit_segments.sv  Hit windows, segment finders and selection
// ----------------------------------------------------------------------
module hit_segments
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

  output logic                    pass_valid,
  output logic [8:0]              pass_window,

  output logic [SUPERLAYERS-1:0][1:0]                       segment_valid,
  output logic [SUPERLAYERS-1:0][1:0][6:0]                  segment_cell,
  output logic [SUPERLAYERS-1:0][1:0][LAYERS-1:0]           segment_layers,
  output logic [SUPERLAYERS-1:0][1:0][HOURGLASS-1:0]        segment_hits,
  output logic [SUPERLAYERS-1:0][1:0][HOURGLASS-1:0][4:0]   segment_tau,
  output logic [SUPERLAYERS-1:0]                            dropped_valid,
  output logic [SUPERLAYERS-1:0][5:0]                       dropped
);

  logic [SUPERLAYERS-1:0][LAYERS-1:0][MAX_CELLS-1:0] layer_hits;
  logic [3:0]  cycle;
  logic        running;
  logic        pass_parity;

  logic [LANES-1:0][1:0][7:0][3:0] tau_address;
  logic [LANES-1:0][1:0][3:0][3:0] flag_address;
  logic [LANES-1:0][1:0][7:0][3:0] tau_data;
  logic [LANES-1:0][1:0][3:0][3:0] flag_data;

  hit_window windows (
    .clk          (clk),
    .reset        (reset),
    .count_valid  (count_valid),
    .crossing     (crossing),
    .phase        (phase),
    .hit_valid    (hit_valid),
    .hit_age      (hit_age),
    .hit_fine     (hit_fine),
    .hit_address  (hit_address),
    .bad_address  (bad_address),
    .layer_hits   (layer_hits),
    .cycle        (cycle),
    .running      (running),
    .pass_valid   (pass_valid),
    .pass_parity  (pass_parity),
    .pass_window  (pass_window),
    .tau_address  (tau_address),
    .flag_address (flag_address),
    .tau_data     (tau_data),
    .flag_data    (flag_data)
  );

  for (genvar sl = 0; sl < SUPERLAYERS; sl++) begin : superlayers
    localparam int FIRST = FIRST_LANE[sl];
    localparam int SPAN  = SL_LANES[sl];

    logic [MAX_CELLS-1:0]                 kept;
    logic [MAX_LANES-1:0][1:0][7:0][3:0]  select_tau_address;
    logic [MAX_LANES-1:0][1:0][3:0][3:0]  select_flag_address;
    logic [MAX_LANES-1:0][1:0][7:0][3:0]  select_tau_data;
    logic [MAX_LANES-1:0][1:0][3:0][3:0]  select_flag_data;

    segment_finder #(
      .SL (sl)
    ) finder (
      .clk        (clk),
      .layer_hits (layer_hits[sl]),
      .kept       (kept)
    );

    for (genvar u = 0; u < MAX_LANES; u++) begin : lanes
      if (u < SPAN) begin : lane
        assign tau_address[FIRST + u]  = select_tau_address[u];
        assign flag_address[FIRST + u] = select_flag_address[u];
        assign select_tau_data[u]      = tau_data[FIRST + u];
        assign select_flag_data[u]     = flag_data[FIRST + u];
      end else begin : no_lane
        assign select_tau_data[u]  = '0;
        assign select_flag_data[u] = '0;
      end
    end

    segment_select #(
      .SL (sl)
    ) select (
      .clk            (clk),
      .running        (running),
      .cycle          (cycle),
      .pass_valid     (pass_valid),
      .pass_parity    (pass_parity),
      .kept           (kept),
      .tau_address    (select_tau_address),
      .flag_address   (select_flag_address),
      .tau_data       (select_tau_data),
      .flag_data      (select_flag_data),
      .segment_valid  (segment_valid[sl]),
      .segment_cell   (segment_cell[sl]),
      .segment_layers (segment_layers[sl]),
      .segment_hits   (segment_hits[sl]),
      .segment_tau    (segment_tau[sl]),
      .dropped_valid  (dropped_valid[sl]),
      .dropped        (dropped[sl])
    );
  end

endmodule
