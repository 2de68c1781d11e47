// ----------------------------------------------------------------------
// merge_pkg.sv  Merge windows, candidate fields and the near test
// ----------------------------------------------------------------------
package merge_pkg;

  localparam int MAX_PEAKS = 16;

  // same-track windows, fine units
  localparam int DUPLICATE_PHI   = 16;
  localparam int DUPLICATE_KAPPA = 24;
  localparam int RIDGE_SPAN      = 48;
  localparam int RIDGE_WIDTH     = 16;

  // candidate correction and owned interval
  localparam int PHI0_CORRECTION  = 9;
  localparam int KAPPA_CORRECTION = 11;
  localparam int OWNED_LOW        = 128;
  localparam int OWNED_HIGH       = 896;
  localparam int KAPPA_ZERO       = 128;

  localparam logic [11:0] IDLE_PAYLOAD = 12'h2AA;

  // A peak or track centroid, with phi - kappa kept for the ridge test.
  typedef struct packed {
    logic [9:0]         phi;
    logic [7:0]         kappa;
    logic signed [10:0] slope;
  } point_t;

  typedef struct packed {
    logic box;
    logic ridge;
  } near_t;

  // Sorted candidate entry. The key runs from distance down to later, so
  // a plain compare of the packed key gives the output order.
  typedef struct packed {
    logic [7:0] distance;
    logic [9:0] phi;
    logic       above;
    logic       later;
  } sort_key_t;

  typedef struct packed {
    logic      valid;
    sort_key_t key;
    logic [4:0] mask;
  } candidate_t;

  function automatic point_t make_point(logic [9:0] phi, logic [7:0] kappa);
    point_t point;
    point.phi   = phi;
    point.kappa = kappa;
    point.slope = signed'({1'b0, phi}) - signed'({3'b0, kappa});
    return point;
  endfunction

  // Box and ridge windows of section 8.1, both symmetric in a and b. The
  // count condition of the ridge is left to the caller.
  function automatic near_t near(point_t a, point_t b);
    logic signed [10:0] phi_step;
    logic signed [8:0]  kappa_step;
    logic signed [11:0] slope_step;
    near_t              result;

    phi_step   = signed'({1'b0, a.phi}) - signed'({1'b0, b.phi});
    kappa_step = signed'({1'b0, a.kappa}) - signed'({1'b0, b.kappa});
    slope_step = 12'(a.slope) - 12'(b.slope);

    result.box   = phi_step >= -11'(DUPLICATE_PHI) && phi_step <= 11'(DUPLICATE_PHI)
                && kappa_step >= -9'(DUPLICATE_KAPPA) && kappa_step <= 9'(DUPLICATE_KAPPA);
    result.ridge = kappa_step >= -9'(RIDGE_SPAN) && kappa_step <= 9'(RIDGE_SPAN)
                && slope_step >= -12'(RIDGE_WIDTH) && slope_step <= 12'(RIDGE_WIDTH);
    return result;
  endfunction

  // Candidate word of section 8.2, KAPPA rebuilt from its sort fields.
  function automatic logic [23:0] word_of(logic [9:0] phi, logic [7:0] distance, logic above,
                                          logic [4:0] mask);
    logic [7:0] kappa;
    kappa = above ? {1'b1, distance[6:0]} : 8'(KAPPA_ZERO) - distance;
    return {phi, kappa, mask, 1'b1};
  endfunction

  function automatic logic [13:0] line_word(logic frame_bit, logic [11:0] payload);
    return {frame_bit, payload, ^{frame_bit, payload}};
  endfunction

endpackage
