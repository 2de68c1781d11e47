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

  // A point with the window half-widths added, so that each window test
  // is one subtraction and a check of its top bits. It is formed once for
  // the point that is compared against a whole bank.
  typedef struct packed {
    logic [10:0]        phi;
    logic [8:0]         kappa;
    logic signed [11:0] slope;
  } probe_t;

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

  // parity holds the parities of bits 23:12 and 11:0 of the word
  typedef struct packed {
    logic       valid;
    sort_key_t  key;
    logic [4:0] mask;
    logic [1:0] parity;
  } candidate_t;

  function automatic point_t make_point(logic [9:0] phi, logic [7:0] kappa);
    point_t point;
    point.phi   = phi;
    point.kappa = kappa;
    point.slope = signed'({1'b0, phi}) - signed'({3'b0, kappa});
    return point;
  endfunction

  function automatic probe_t make_probe(point_t point);
    probe_t probe;
    probe.phi   = {1'b0, point.phi} + 11'(DUPLICATE_PHI);
    probe.kappa = {1'b0, point.kappa} + 9'(RIDGE_SPAN);
    probe.slope = 12'(point.slope) + 12'(RIDGE_WIDTH);
    return probe;
  endfunction

  // Box and ridge windows of section 8.1, both symmetric in a and b. The
  // count condition of the ridge is left to the caller.
  function automatic near_t near(probe_t a, point_t b);
    logic [11:0] phi_step;
    logic [9:0]  kappa_step;
    logic [12:0] slope_step;
    near_t       result;

    // phi and slope steps offset by 16, kappa step by 48
    phi_step   = {1'b0, a.phi} - {2'b0, b.phi};
    kappa_step = {1'b0, a.kappa} - {2'b0, b.kappa};
    slope_step = {a.slope[11], a.slope} - {{2{b.slope[10]}}, b.slope};

    result.box   = at_most(13'(phi_step), 13'(2 * DUPLICATE_PHI))
                && !at_most(13'(kappa_step), 13'(RIDGE_SPAN - DUPLICATE_KAPPA - 1))
                && at_most(13'(kappa_step), 13'(RIDGE_SPAN + DUPLICATE_KAPPA));
    result.ridge = at_most(13'(kappa_step), 13'(2 * RIDGE_SPAN))
                && at_most(slope_step, 13'(2 * RIDGE_WIDTH));
    return result;
  endfunction

  // Unsigned x <= limit for a constant limit, written out bit by bit so
  // that synthesis builds it from LUTs instead of a carry chain per bound.
  function automatic logic at_most(logic [12:0] x, logic [12:0] limit);
    logic above;
    logic equal;
    above = 1'b0;
    equal = 1'b1;
    for (int i = 12; i >= 0; i--) begin
      above = above || (equal && x[i] && !limit[i]);
      equal = equal && x[i] == limit[i];
    end
    return !above;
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
