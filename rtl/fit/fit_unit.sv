// ----------------------------------------------------------------------
// fit_unit.sv  Offer queues, fit engines, acceptance and vote bus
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
  output logic [11:0]                                      fit_bus_drops,
  output logic [11:0]                                      fit_start_drops
);

  localparam int OFFER_BITS = 7 + 10 * HOURGLASS;

  logic [SUPERLAYERS-1:0]       result_valid;
  logic [SUPERLAYERS-1:0]       result_fitted;
  logic [SUPERLAYERS-1:0][5:0]  result_t0;
  logic [SUPERLAYERS-1:0][12:0] result_phi;
  logic [SUPERLAYERS-1:0][4:0]  left;

  // ----------------------------------------------------------------------
  // Queues and engines
  // ----------------------------------------------------------------------
  for (genvar sl = 0; sl < SUPERLAYERS; sl++) begin : superlayers
    logic [1:0][OFFER_BITS-1:0] offer;
    logic                       start_valid;
    logic [6:0]                 start_cell;
    logic [HOURGLASS-1:0]       start_first_hit;
    logic [HOURGLASS-1:0]       start_second_hit;
    logic [HOURGLASS-1:0][3:0]  start_first_time;
    logic [HOURGLASS-1:0][3:0]  start_second_time;

    for (genvar slot = 0; slot < 2; slot++) begin : slots
      assign offer[slot] = {segment_cell[sl][slot], segment_first_hit[sl][slot], segment_second_hit[sl][slot],
                            segment_first_time[sl][slot], segment_second_time[sl][slot]};
    end

    offer_queue #(
      .WIDTH (OFFER_BITS)
    ) queue (
      .clk         (clk),
      .rst         (rst),
      .cycle       (cycle),
      .offer_valid (segment_valid[sl]),
      .offer       (offer),
      .start_valid (start_valid),
      .start_offer ({start_cell, start_first_hit, start_second_hit, start_first_time, start_second_time}),
      .left        (left[sl])
    );

    // The queue keeps the cell order through the fixed latency, so the
    // returned cell is not needed.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [6:0] returned_cell;
    /* verilator lint_on UNUSEDSIGNAL */

    fit_engine #(
      .SL (sl)
    ) engine (
      .clk                 (clk),
      .segment_valid       (start_valid),
      .segment_cell        (start_cell),
      .segment_first_hit   (start_first_hit),
      .segment_second_hit  (start_second_hit),
      .segment_first_time  (start_first_time),
      .segment_second_time (start_second_time),
      .result_valid        (result_valid[sl]),
      .result_fitted       (result_fitted[sl]),
      .result_t0           (result_t0[sl]),
      .result_phi          (result_phi[sl]),
      .result_cell         (returned_cell)
    );
  end

  // ----------------------------------------------------------------------
  // Start drops
  // ----------------------------------------------------------------------
  // The queues hold their left offers in W0 + 15 only.
  logic [6:0] left_sum;
  logic [6:0] start_drops;

  always_comb begin
    left_sum = '0;
    for (int sl = 0; sl < SUPERLAYERS; sl++)
      left_sum += 7'(left[sl]);
  end

  always_ff @(posedge clk)
    if (cycle == 4'd15)
      start_drops <= left_sum;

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
    .start_drops      (start_drops),
    .vote0_valid      (vote0_valid),
    .vote0_superlayer (vote0_superlayer),
    .vote0_phi        (vote0_phi),
    .vote1_valid      (vote1_valid),
    .vote1_superlayer (vote1_superlayer),
    .vote1_phi        (vote1_phi),
    .fit_accepted     (fit_accepted),
    .fit_bus_drops    (fit_bus_drops),
    .fit_start_drops  (fit_start_drops)
  );

endmodule
