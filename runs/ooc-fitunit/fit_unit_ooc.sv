// ----------------------------------------------------------------------
// fit_unit_ooc.sv  Fit unit without engines, for timing
// ----------------------------------------------------------------------
// The engine results enter through registers, as they leave the engines,
// and the reset and cycle count through registers, as in the top level.
module fit_unit_ooc
  import hit_geometry::SUPERLAYERS;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic [3:0]                          cycle,
  input  logic [SUPERLAYERS-1:0][1:0]         result_valid,
  input  logic [SUPERLAYERS-1:0][1:0]         result_fitted,
  input  logic [SUPERLAYERS-1:0][1:0][5:0]    result_t0,
  input  logic [SUPERLAYERS-1:0][1:0][12:0]   result_phi,
  output logic                                vote0_valid,
  output logic [2:0]                          vote0_superlayer,
  output logic [12:0]                         vote0_phi,
  output logic                                vote1_valid,
  output logic [2:0]                          vote1_superlayer,
  output logic [12:0]                         vote1_phi,
  output logic [11:0]                         fit_accepted,
  output logic [11:0]                         fit_bus_drops
);

  logic                                rst_q;
  logic [3:0]                          cycle_q;
  logic [SUPERLAYERS-1:0][1:0]         valid_q;
  logic [SUPERLAYERS-1:0][1:0]         fitted_q;
  logic [SUPERLAYERS-1:0][1:0][5:0]    t0_q;
  logic [SUPERLAYERS-1:0][1:0][12:0]   phi_q;

  always_ff @(posedge clk) begin
    rst_q    <= rst;
    cycle_q  <= cycle;
    valid_q  <= result_valid;
    fitted_q <= result_fitted;
    t0_q     <= result_t0;
    phi_q    <= result_phi;
  end

  vote_order order (
    .clk              (clk),
    .rst              (rst_q),
    .cycle            (cycle_q),
    .result_valid     (valid_q),
    .result_fitted    (fitted_q),
    .result_t0        (t0_q),
    .result_phi       (phi_q),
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
