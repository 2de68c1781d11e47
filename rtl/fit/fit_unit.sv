// ----------------------------------------------------------------------
// fit_unit.sv  Fit engines, acceptance and vote bus
// ----------------------------------------------------------------------
module fit_unit
  import hit_geometry::*;
(
  input  logic                                             clk,
  input  logic                                             rst,
  input  logic [3:0]                                       cycle,

  input  logic [SUPERLAYERS-1:0][1:0]                      segment_valid,
  input  logic [SUPERLAYERS-1:0][1:0][6:0]                 segment_cell,
  input  logic [SUPERLAYERS-1:0][1:0][HOURGLASS-1:0]       segment_first_hit,
  input  logic [SUPERLAYERS-1:0][1:0][HOURGLASS-1:0]       segment_second_hit,
  input  logic [SUPERLAYERS-1:0][1:0][HOURGLASS-1:0][3:0]  segment_first_time,
  input  logic [SUPERLAYERS-1:0][1:0][HOURGLASS-1:0][3:0]  segment_second_time,

  output logic                                             vote0_valid,
  output logic [2:0]                                       vote0_superlayer,
  output logic [12:0]                                      vote0_phi,
  output logic                                             vote1_valid,
  output logic [2:0]                                       vote1_superlayer,
  output logic [12:0]                                      vote1_phi,
  output logic [11:0]                                      fit_accepted,
  output logic [11:0]                                      fit_bus_drops
);

  logic [SUPERLAYERS-1:0][1:0]       result_valid;
  logic [SUPERLAYERS-1:0][1:0]       result_fitted;
  logic [SUPERLAYERS-1:0][1:0][5:0]  result_t0;
  logic [SUPERLAYERS-1:0][1:0][12:0] result_phi;

  // ----------------------------------------------------------------------
  // Engines
  // ----------------------------------------------------------------------
  for (genvar sl = 0; sl < SUPERLAYERS; sl++) begin : superlayers
    for (genvar slot = 0; slot < 2; slot++) begin : engines
      // The queues keep the cell order through the fixed latency, so the
      // returned cell is not needed.
      /* verilator lint_off UNUSEDSIGNAL */
      logic [6:0] returned_cell;
      /* verilator lint_on UNUSEDSIGNAL */

      fit_engine #(
        .SL (sl)
      ) engine (
        .clk                 (clk),
        .segment_valid       (segment_valid[sl][slot]),
        .segment_cell        (segment_cell[sl][slot]),
        .segment_first_hit   (segment_first_hit[sl][slot]),
        .segment_second_hit  (segment_second_hit[sl][slot]),
        .segment_first_time  (segment_first_time[sl][slot]),
        .segment_second_time (segment_second_time[sl][slot]),
        .result_valid        (result_valid[sl][slot]),
        .result_fitted       (result_fitted[sl][slot]),
        .result_t0           (result_t0[sl][slot]),
        .result_phi          (result_phi[sl][slot]),
        .result_cell         (returned_cell)
      );
    end
  end

  // ----------------------------------------------------------------------
  // Acceptance, vote order and bus
  // ----------------------------------------------------------------------
  vote_order order (
    .clk              (clk),
    .rst              (rst),
    .cycle            (cycle),
    .result_valid     (result_valid),
    .result_fitted    (result_fitted),
    .result_t0        (result_t0),
    .result_phi       (result_phi),
    .vote0_valid      (vote0_valid),
    .vote0_superlayer (vote0_superlayer),
    .vote0_phi        (vote0_phi),
    .vote1_valid      (vote1_valid),
    .vote1_superlayer (vote1_superlayer),
    .vote1_phi        (vote1_phi),
    .fit_accepted     (fit_accepted),
    .fit_bus_drops    (fit_bus_drops)
  );

endmodule
