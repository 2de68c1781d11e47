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
  output logic [SUPERLAYERS-1:0][1:0][HOURGLASS-1:0]        segment_first_hit,
  output logic [SUPERLAYERS-1:0][1:0][HOURGLASS-1:0]        segment_second_hit,
  output logic [SUPERLAYERS-1:0][1:0][HOURGLASS-1:0][3:0]   segment_first_time,
  output logic [SUPERLAYERS-1:0][1:0][HOURGLASS-1:0][3:0]   segment_second_time,
  output logic [SUPERLAYERS-1:0]                            dropped_valid,
  output logic [SUPERLAYERS-1:0][5:0]                       dropped
);

  logic [3:0]  cycle;
  logic        running;
  logic        window_parity;

  logic [LANES-1:0][1:0][3:0]      image_row;
  logic [LANES-1:0]                image_advance;
  logic [LANES-1:0][1:0][7:0][3:0] image_first;
  logic [LANES-1:0][1:0][7:0][3:0] image_second;
  logic [LANES-1:0][1:0][3:0][3:0] image_flag;

  hit_window windows (
    .clk           (clk),
    .reset         (reset),
    .count_valid   (count_valid),
    .crossing      (crossing),
    .phase         (phase),
    .hit_valid     (hit_valid),
    .hit_age       (hit_age),
    .hit_fine      (hit_fine),
    .hit_address   (hit_address),
    .bad_address   (bad_address),
    .cycle         (cycle),
    .window_parity (window_parity),
    .running       (running),
    .pass_valid    (pass_valid),
    .pass_window   (pass_window),
    .image_row     (image_row),
    .image_advance (image_advance),
    .image_first   (image_first),
    .image_second  (image_second),
    .image_flag    (image_flag)
  );

  for (genvar sl = 0; sl < SUPERLAYERS; sl++) begin : superlayers
    localparam int FIRST = first_lane(sl);
    localparam int SPAN  = sl_lanes(sl);

    /* verilator lint_off UNUSEDSIGNAL */
    logic [MAX_LANES-1:0][1:0][3:0]      sweep_row;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [MAX_LANES-1:0][1:0][7:0][3:0] sweep_first;
    logic [MAX_LANES-1:0][1:0][7:0][3:0] sweep_second;
    logic [MAX_LANES-1:0][1:0][3:0][3:0] sweep_flag;

    logic                        hold;
    logic                        sweep_advance;
    logic                        kept_valid;
    logic [3:0]                  kept_row;
    logic [7:0]                  kept;
    logic [7:0]                  kept_first;
    logic [7:0]                  kept_second;
    logic [3:0]                  kept_count;
    logic [LAYERS-1:0][9:0][9:0] window_cells;

    for (genvar u = 0; u < MAX_LANES; u++) begin : lanes
      if (u < SPAN) begin : lane
        assign image_row[FIRST + u]     = sweep_row[u];
        assign image_advance[FIRST + u] = sweep_advance;
        assign sweep_first[u]       = image_first[FIRST + u];
        assign sweep_second[u]      = image_second[FIRST + u];
        assign sweep_flag[u]        = image_flag[FIRST + u];
      end else begin : no_lane
        assign sweep_first[u]  = '0;
        assign sweep_second[u] = '0;
        assign sweep_flag[u] = '0;
      end
    end

    segment_finder #(
      .SL (sl)
    ) finder (
      .clk           (clk),
      .running       (running),
      .cycle         (cycle),
      .window_parity (window_parity),
      .hold          (hold),
      .image_row     (sweep_row),
      .image_advance (sweep_advance),
      .image_first   (sweep_first),
      .image_second  (sweep_second),
      .image_flag    (sweep_flag),
      .kept_valid    (kept_valid),
      .kept_row      (kept_row),
      .kept          (kept),
      .kept_first    (kept_first),
      .kept_second   (kept_second),
      .kept_count    (kept_count),
      .window_cells         (window_cells)
    );

    segment_select #(
      .SL (sl)
    ) select (
      .clk            (clk),
      .running        (running),
      .cycle          (cycle),
      .pass_valid     (pass_valid),
      .kept_valid     (kept_valid),
      .kept_row       (kept_row),
      .kept           (kept),
      .kept_first     (kept_first),
      .kept_second    (kept_second),
      .kept_count     (kept_count),
      .window_cells          (window_cells),
      .hold           (hold),
      .segment_valid  (segment_valid[sl]),
      .segment_cell   (segment_cell[sl]),
      .segment_layers (segment_layers[sl]),
      .segment_first_hit   (segment_first_hit[sl]),
      .segment_second_hit  (segment_second_hit[sl]),
      .segment_first_time  (segment_first_time[sl]),
      .segment_second_time (segment_second_time[sl]),
      .dropped_valid  (dropped_valid[sl]),
      .dropped        (dropped[sl])
    );
  end

endmodule
