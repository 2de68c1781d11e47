// ----------------------------------------------------------------------
// fit_unit_ooc.sv  Fit unit without engines, for timing
// ----------------------------------------------------------------------
// The engine ports of fit_unit become ports of this harness. Every port
// passes one register stage, as in the top level, and the engine input
// register stands for the first register of the engine.
module fit_unit_ooc
  import hit_geometry::*;
#(
  parameter int OFFER_BITS = 7 + 10 * HOURGLASS
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic [3:0]                            cycle,

  input  logic [SUPERLAYERS-1:0][1:0]           segment_valid,
  input  logic [SUPERLAYERS-1:0][1:0][OFFER_BITS-1:0] segment_offer,
  output logic [SUPERLAYERS-1:0]                start_valid,
  output logic [SUPERLAYERS-1:0][OFFER_BITS-1:0] start_offer,

  input  logic [SUPERLAYERS-1:0]                result_valid,
  input  logic [SUPERLAYERS-1:0]                result_fitted,
  input  logic [SUPERLAYERS-1:0][5:0]           result_t0,
  input  logic [SUPERLAYERS-1:0][12:0]          result_phi,

  output logic                                  vote0_valid,
  output logic [2:0]                            vote0_superlayer,
  output logic [12:0]                           vote0_phi,
  output logic                                  vote1_valid,
  output logic [2:0]                            vote1_superlayer,
  output logic [12:0]                           vote1_phi,
  output logic [11:0]                           fit_accepted,
  output logic [11:0]                           fit_bus_drops,
  output logic [11:0]                           fit_start_drops
);

  // ----------------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------------
  logic                                        rst_q;
  logic [3:0]                                  cycle_q;
  logic [SUPERLAYERS-1:0][1:0]                 segment_valid_q;
  logic [SUPERLAYERS-1:0][1:0][OFFER_BITS-1:0] segment_offer_q;
  logic [SUPERLAYERS-1:0]                      valid_q;
  logic [SUPERLAYERS-1:0]                      fitted_q;
  logic [SUPERLAYERS-1:0][5:0]                 t0_q;
  logic [SUPERLAYERS-1:0][12:0]                phi_q;

  always_ff @(posedge clk) begin
    rst_q           <= rst;
    cycle_q         <= cycle;
    segment_valid_q <= segment_valid;
    segment_offer_q <= segment_offer;
    valid_q         <= result_valid;
    fitted_q        <= result_fitted;
    t0_q            <= result_t0;
    phi_q           <= result_phi;
  end

  // ----------------------------------------------------------------------
  // Queues, as in fit_unit
  // ----------------------------------------------------------------------
  logic [SUPERLAYERS-1:0]                 queue_valid;
  logic [SUPERLAYERS-1:0][OFFER_BITS-1:0] queue_offer;
  logic [SUPERLAYERS-1:0][4:0]            left;
  logic [6:0]                             left_sum;
  logic [6:0]                             start_drops;

  for (genvar sl = 0; sl < SUPERLAYERS; sl++) begin : superlayers
    offer_queue #(
      .WIDTH (OFFER_BITS)
    ) queue (
      .clk         (clk),
      .rst         (rst_q),
      .cycle       (cycle_q),
      .offer_valid (segment_valid_q[sl]),
      .offer       (segment_offer_q[sl]),
      .start_valid (queue_valid[sl]),
      .start_offer (queue_offer[sl]),
      .left        (left[sl])
    );
  end

  always_ff @(posedge clk) begin
    start_valid <= queue_valid;
    start_offer <= queue_offer;
  end

  always_comb begin
    left_sum = '0;
    for (int sl = 0; sl < SUPERLAYERS; sl++)
      left_sum += 7'(left[sl]);
  end

  always_ff @(posedge clk)
    if (cycle_q == 4'd15)
      start_drops <= left_sum;

  // ----------------------------------------------------------------------
  // Vote order
  // ----------------------------------------------------------------------
  vote_order order (
    .clk              (clk),
    .rst              (rst_q),
    .cycle            (cycle_q),
    .result_valid     (valid_q),
    .result_fitted    (fitted_q),
    .result_t0        (t0_q),
    .result_phi       (phi_q),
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
