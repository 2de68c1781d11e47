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

  // A peak, with phi - kappa kept for the ridge test.
  typedef struct packed {
    logic [9:0]         phi;
    logic [7:0]         kappa;
    logic signed [10:0] slope;
  } point_t;

  // A list entry with the window half-widths added, so that each window
  // test is one subtraction and a check of its top bits.
  typedef struct packed {
    logic [10:0]        phi;
    logic [8:0]         kappa;
    logic signed [11:0] slope;
  } probe_t;

  typedef struct packed {
    logic box;
    logic ridge;
  } near_t;

  // Sort key. A plain compare of the packed key gives the output order.
  typedef struct packed {
    logic [6:0] distance;
    logic [9:0] phi;
    logic       above;
  } sort_key_t;

  // Candidate fields of one peak
  typedef struct packed {
    sort_key_t   key;
    logic [23:0] word;
  } candidate_t;

  // ----------------------------------------------------------------------
  // Points and window tests
  // ----------------------------------------------------------------------
  function automatic point_t point_of(logic [9:0] phi, logic [7:0] kappa);
    point_t point;
    point.phi   = phi;
    point.kappa = kappa;
    point.slope = signed'({1'b0, point.phi}) - signed'({3'b0, point.kappa});
    return point;
  endfunction

  function automatic probe_t probe_of(point_t point);
    probe_t probe;
    probe.phi   = {1'b0, point.phi} + 11'(DUPLICATE_PHI);
    probe.kappa = {1'b0, point.kappa} + 9'(RIDGE_SPAN);
    probe.slope = 12'(point.slope) + 12'(RIDGE_WIDTH);
    return probe;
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

  // |x| <= limit for a signed x and a constant limit
  function automatic logic inside_of(logic [12:0] x, logic [12:0] limit);
    return x[12] ? at_most(~x, limit - 13'd1) : at_most(x, limit);
  endfunction

  // Box and ridge windows of a list entry around a point. The count
  // condition of the ridge is left to the caller.
  function automatic near_t near(probe_t entry, point_t point);
    logic [11:0] phi_step;
    logic [9:0]  kappa_step;
    logic [12:0] slope_step;
    near_t       result;

    // phi and slope steps offset by 16, kappa step by 48
    phi_step   = {1'b0, entry.phi} - {2'b0, point.phi};
    kappa_step = {1'b0, entry.kappa} - {2'b0, point.kappa};
    slope_step = {entry.slope[11], entry.slope} - {{2{point.slope[10]}}, point.slope};

    result.box   = at_most(13'(phi_step), 13'(2 * DUPLICATE_PHI))
                && !at_most(13'(kappa_step), 13'(RIDGE_SPAN - DUPLICATE_KAPPA - 1))
                && at_most(13'(kappa_step), 13'(RIDGE_SPAN + DUPLICATE_KAPPA));
    result.ridge = at_most(13'(kappa_step), 13'(2 * RIDGE_SPAN))
                && at_most(slope_step, 13'(2 * RIDGE_WIDTH));
    return result;
  endfunction

  // The same windows for two points that arrive together, taken from the
  // signed steps because neither side has its offsets added yet.
  function automatic near_t near_points(point_t later, point_t earlier);
    logic [12:0] phi_step;
    logic [12:0] kappa_step;
    logic [12:0] slope_step;
    near_t       result;

    phi_step   = {3'b0, later.phi} - {3'b0, earlier.phi};
    kappa_step = {5'b0, later.kappa} - {5'b0, earlier.kappa};
    slope_step = {{2{later.slope[10]}}, later.slope} - {{2{earlier.slope[10]}}, earlier.slope};

    result.box   = inside_of(phi_step, 13'(DUPLICATE_PHI)) && inside_of(kappa_step, 13'(DUPLICATE_KAPPA));
    result.ridge = inside_of(kappa_step, 13'(RIDGE_SPAN)) && inside_of(slope_step, 13'(RIDGE_WIDTH));
    return result;
  endfunction

  // ----------------------------------------------------------------------
  // Candidate fields
  // ----------------------------------------------------------------------
  function automatic candidate_t candidate_of(logic [27:5] peak_word);
    logic [9:0]  phi;
    logic [7:0]  kappa;
    logic [10:0] phi_sum;
    logic [8:0]  kappa_sum;
    logic [9:0]  phi_out;
    logic [7:0]  kappa_out;
    logic [6:0]  below;
    candidate_t  result;

    phi       = peak_word[27:18];
    kappa     = peak_word[17:10];
    phi_sum   = {1'b0, phi} + 11'(PHI0_CORRECTION);
    kappa_sum = {1'b0, kappa} + 9'(KAPPA_CORRECTION);
    phi_out   = phi_sum[10] ? 10'h3FF : phi_sum[9:0];
    kappa_out = kappa_sum[8] ? 8'hFF : kappa_sum[7:0];
    below     = 7'(8'(KAPPA_ZERO) - kappa_out);

    result.key.above    = kappa_out[7] && kappa_out[6:0] != 7'd0;
    result.key.distance = result.key.above ? kappa_out[6:0] : below;
    result.key.phi      = phi_out;
    result.word         = {phi_out, kappa_out, peak_word[9:5], 1'b1};
    return result;
  endfunction

  function automatic logic [13:0] line_word(logic frame_bit, logic [11:0] payload);
    return {frame_bit, payload, ^{frame_bit, payload}};
  endfunction

endpackage
