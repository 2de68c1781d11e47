// ----------------------------------------------------------------------
// fit_engine.sv  Tuple fit of one segment per cycle
// ----------------------------------------------------------------------
module fit_engine
  import tsf_tables_pkg::*;
#(
  parameter int SL      = 0,
  parameter int LATENCY = 7
) (
  input  logic                    clk,

  input  logic                    segment_valid,
  input  logic [6:0]              segment_cell,
  input  logic [10:0]             segment_first_hit,
  input  logic [10:0]             segment_second_hit,
  input  logic [10:0][3:0]        segment_first_time,
  input  logic [10:0][3:0]        segment_second_time,

  output logic                    result_valid,
  output logic                    result_fitted,
  output logic signed [5:0]       result_t0,
  output logic signed [12:0]      result_phi,
  output logic [6:0]              result_cell
);

  localparam int LAYERS  = 5;
  localparam int TUPLES  = 2;
  localparam int MASKS   = 16;
  localparam int TRIPLE0 = 6;
  localparam int CHECKS  = 10;

  // Phi is ((F U + offset) * scale) >> shift. F U + offset is formed as
  // F (U + offset / F) + offset % F with offset / F taken into the base,
  // so that no adder follows the tuple choice.
  localparam int FACTOR_BITS = $clog2(fit_phi_factor(SL));
  localparam int OFFSET_HIGH = fit_phi_offset(SL) / fit_phi_factor(SL);
  localparam int OFFSET_LOW  = fit_phi_offset(SL) % fit_phi_factor(SL);

  if (LATENCY != 7) begin : latency_check
    $error("fit_engine has seven register stages, LATENCY must be 7");
  end

  // ----------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------
  function automatic int layer_first(int layer);
    return layer == 0 ? 0 : layer == 1 ? 3 : layer == 2 ? 5 : layer == 3 ? 6 : 8;
  endfunction

  function automatic int layer_cells(int layer);
    return layer == 0 || layer == 4 ? 3 : layer == 2 ? 1 : 2;
  endfunction

  function automatic logic mask_has(int mask, int layer);
    return ((fit_mask_layers(mask) >> layer) & 1) != 0;
  endfunction

  // layer of a mask by its order, lowest first
  function automatic int mask_layer(int mask, int order);
    int seen = 0;
    for (int layer = 0; layer < LAYERS; layer++)
      if (mask_has(mask, layer)) begin
        if (seen == order)
          return layer;
        seen++;
      end
    return 0;
  endfunction

  function automatic int mask_size(int mask);
    int size = 0;
    for (int layer = 0; layer < LAYERS; layer++)
      size += int'(mask_has(mask, layer));
    return size;
  endfunction

  // three-layer checks whose layers all lie in the mask
  function automatic logic [CHECKS-1:0] needed_checks(int mask);
    logic [CHECKS-1:0] needed = '0;
    for (int check = 0; check < CHECKS; check++)
      needed[check] = (fit_mask_layers(TRIPLE0 + check) & ~fit_mask_layers(mask)) == 0;
    return needed;
  endfunction

  // Slope test of a mask by its end layers: 0 for 0-4, then 0-3, 1-4,
  // 0-2, 1-3 and 2-4
  function automatic int span_of(int first, int last);
    case (8 * first + last)
      4:       return 0;
      3:       return 1;
      12:      return 2;
      2:       return 3;
      11:      return 4;
      default: return 5;
    endcase
  endfunction

  function automatic int span_first(int span);
    return span == 2 || span == 4 ? 1 : span == 5 ? 2 : 0;
  endfunction

  function automatic int span_last(int span);
    return span == 1 || span == 4 ? 3 : span == 3 ? 2 : 4;
  endfunction

  // Bit of a constant table picked by a five-bit index, as a mux tree. An
  // indexed constant would leave a shift cell for the resource-sharing pass
  // or become a ROM.
  function automatic logic pick(logic [31:0] table_bits, logic [4:0] index);
    logic [15:0] half;
    logic [7:0]  quarter;
    logic [3:0]  eighth;
    logic [1:0]  pair;
    half    = index[4] ? table_bits[31:16] : table_bits[15:0];
    quarter = index[3] ? half[15:8] : half[7:0];
    eighth  = index[2] ? quarter[7:4] : quarter[3:0];
    pair    = index[1] ? eighth[3:2] : eighth[1:0];
    return index[0] ? pair[1] : pair[0];
  endfunction

  // Range tests for bounds within -32..31 look up the low five bits, so
  // that no carry chain is spent on a comparison. Bits 31:0 of the table
  // hold the values 0 to 31, bits 63:32 the values -32 to -1.
  function automatic logic [63:0] range_table(int lo, int hi);
    logic [63:0] table_bits = '0;
    for (int low = 0; low < 32; low++) begin
      table_bits[low]      = low >= lo && low <= hi;
      table_bits[32 + low] = low - 32 >= lo && low - 32 <= hi;
    end
    return table_bits;
  endfunction

  function automatic logic in_range(logic signed [11:0] value, logic [63:0] table_bits);
    return (value[11:5] == '0 && pick(table_bits[31:0], value[4:0]))
           || (value[11:5] == '1 && pick(table_bits[63:32], value[4:0]));
  endfunction

  // Three-layer checks from the second differences a (layers 012),
  // b (123) and c (234), each at most two adders deep. A layer outside the
  // check cancels, whatever its value. Order is that of the triple masks 6
  // to 15.
  function automatic logic [CHECKS-1:0][10:0] combine(logic signed [10:0] a, logic signed [10:0] b,
                                                     logic signed [10:0] c);
    logic signed [10:0] check023;
    logic signed [10:0] check024;
    logic signed [10:0] check014;
    logic signed [10:0] check034;
    check023 = a + (b <<< 1);
    check024 = check023 + c;
    check014 = check023 + ((a <<< 1) + c);
    check034 = check023 + ((c <<< 1) + c);
    return {c, b + (c <<< 1), (b <<< 1) + c, b, check034, check024, check023, check014, (a <<< 1) + b, a};
  endfunction

  // sum of check coefficients times sides, from the check's three side bits
  function automatic int slope_of(int mask, int sides);
    int slope = 0;
    int order = 0;
    for (int layer = 0; layer < LAYERS; layer++)
      if (mask_has(mask, layer)) begin
        slope += ((sides >> order) & 1) != 0 ? -fit_check_coefficient(mask, layer)
                                             : fit_check_coefficient(mask, layer);
        order++;
      end
    return slope;
  endfunction

  // Division shape per side pattern: bits 1:0 the shift code (0 for no
  // division), bit 2 a negative slope
  function automatic logic [2:0] shape_of(int mask, int sides);
    case (slope_of(mask, sides))
      2:       return 3'b001;
      -2:      return 3'b101;
      4:       return 3'b010;
      -4:      return 3'b110;
      8:       return 3'b011;
      -8:      return 3'b111;
      default: return 3'b000;
    endcase
  endfunction

  function automatic logic [31:0] shape_table(int mask, int bit_number);
    logic [31:0] table_bits = '0;
    for (int sides = 0; sides < 8; sides++)
      table_bits[sides] = ((shape_of(mask, sides) >> bit_number) & 3'b001) != 3'b000;
    return table_bits;
  endfunction

  // Rounded division of the signed check w = +-v by 2 |B|, from v = 2 |B| Q + R
  // with 0 <= R < 2 |B|: the quotient is Q + (R >= |B|) for w = v and
  // ~Q + (R <= |B|) for w = -v. Tables are indexed by {negative, v[3:0]}.
  function automatic logic [31:0] carry_table(int step);
    logic [31:0] table_bits = '0;
    for (int low = 0; low < 16; low++) begin
      int rest = low % (2 * step);
      table_bits[low]      = rest >= step;
      table_bits[16 + low] = rest <= step;
    end
    return table_bits;
  endfunction

  // |w - 2 |B| half| <= limit, on the same index
  function automatic logic [31:0] remainder_table(int step, int limit);
    logic [31:0] table_bits = '0;
    for (int low = 0; low < 16; low++) begin
      int rest     = low % (2 * step);
      int positive = rest >= step ? rest - 2 * step : rest;
      int negative = rest > step ? 2 * step - rest : -rest;
      table_bits[low]      = positive >= -limit && positive <= limit;
      table_bits[16 + low] = negative >= -limit && negative <= limit;
    end
    return table_bits;
  endfunction

  // X limit of each mask as L Z + E, with Z one of three references
  // (0: 2 y2 + 1, 1: y1 + y3 + 1, 2: y0 + y4 + 1) and E a sum of at most
  // two of the mask's three-layer checks at k. Fields: reference, check,
  // factor, check, factor. The limit proof of the run record parses these
  // lines, so each mask keeps its own line in this form.
  function automatic int limit_term(int mask, int field);
    logic [4:0][7:0] terms;
    case (mask)
      0:       terms = {8'd1, 8'd6,  8'sd2,  8'd14, 8'sd1};
      1:       terms = {8'd1, 8'd6,  8'sd2,  8'd12, -8'sd2};
      2:       terms = {8'd2, 8'd8,  -8'sd4, 8'd10, -8'sd9};
      3:       terms = {8'd1, 8'd7,  8'sd1,  8'd14, 8'sd1};
      4:       terms = {8'd2, 8'd10, -8'sd9, 8'd11, -8'sd4};
      5:       terms = {8'd1, 8'd12, -8'sd2, 8'd15, 8'sd2};
      6:       terms = {8'd0, 8'd6,  -8'sd2, 8'd6,  8'sd0};
      7:       terms = {8'd1, 8'd7,  8'sd1,  8'd7,  8'sd0};
      8:       terms = {8'd2, 8'd8,  -8'sd4, 8'd8,  8'sd0};
      9:       terms = {8'd0, 8'd9,  8'sd6,  8'd9,  8'sd0};
      10:      terms = {8'd2, 8'd10, -8'sd1, 8'd10, 8'sd0};
      11:      terms = {8'd2, 8'd11, -8'sd4, 8'd11, 8'sd0};
      12:      terms = {8'd1, 8'd12, -8'sd1, 8'd12, 8'sd0};
      13:      terms = {8'd0, 8'd13, 8'sd6,  8'd13, 8'sd0};
      14:      terms = {8'd1, 8'd14, 8'sd1,  8'd14, 8'sd0};
      15:      terms = {8'd0, 8'd15, -8'sd2, 8'd15, 8'sd0};
      default: terms = '0;
    endcase
    return int'($signed(terms[4 - field]));
  endfunction

  // largest |E| that passing checks allow; must stay below 2 L
  function automatic int limit_bound(int mask);
    int bound = 0;
    for (int term = 0; term < 2; term++) begin
      int factor = limit_term(mask, 2 + 2 * term);
      bound += (factor < 0 ? -factor : factor) * (fit_check_limit(limit_term(mask, 1 + 2 * term)) / 2);
    end
    return bound;
  endfunction

  // E of a mask from the low four bits of its two checks
  function automatic int limit_excess(int mask, int first, int last);
    int first_value = first >= 8 ? first - 16 : first;
    int last_value  = last >= 8 ? last - 16 : last;
    return limit_term(mask, 2) * first_value + limit_term(mask, 4) * last_value;
  endfunction

  // Place of E against -L, 0 and L, looked up on {last check, first
  // check} so that no adder or comparator lies on the mask path. Bit
  // order: E <= L, E <= 0, E <= -L, E >= -L, E >= 0, E >= L.
  function automatic logic [255:0] limit_table(int mask, int kind);
    logic [255:0] table_bits = '0;
    int length = fit_mask_length(mask);
    for (int index = 0; index < 256; index++) begin
      int e = limit_excess(mask, index % 16, index / 16);
      case (kind)
        0:       table_bits[index] = e <= length;
        1:       table_bits[index] = e <= 0;
        2:       table_bits[index] = e <= -length;
        3:       table_bits[index] = e >= -length;
        4:       table_bits[index] = e >= 0;
        default: table_bits[index] = e >= length;
      endcase
    end
    return table_bits;
  endfunction

  function automatic logic pick_wide(logic [255:0] table_bits, logic [7:0] index);
    return index[7] ? pick_half(table_bits[255:128], index[6:0]) : pick_half(table_bits[127:0], index[6:0]);
  endfunction

  function automatic logic pick_half(logic [127:0] table_bits, logic [6:0] index);
    logic [63:0] half;
    half = index[6] ? table_bits[127:64] : table_bits[63:0];
    return index[5] ? pick(half[63:32], index[4:0]) : pick(half[31:0], index[4:0]);
  endfunction

  // Reference (field 0) and factor times RECIP of each limit term (fields
  // 1 and 2) of a mask, looked up bit by bit through mux trees. An indexed
  // constant would become a ROM, and synthesis would move its address
  // register behind the lookup, into the mask path of stage 5.
  function automatic logic [31:0] mask_column(int field, int bit_number);
    logic [31:0] table_bits = '0;
    for (int mask = 0; mask < MASKS; mask++) begin
      int value = field == 0 ? limit_term(mask, 0) : limit_term(mask, 2 * field) * fit_mask_recip(mask);
      table_bits[mask] = ((value >> bit_number) & 1) != 0;
    end
    return table_bits;
  endfunction

  // ----------------------------------------------------------------------
  // Stage 0: tuple ROM and input register
  // ----------------------------------------------------------------------
  function automatic logic [11:0] rom_entry(logic [10:0] pattern);
    case (SL)
      0:       return fit_tuple_rom_sl0(pattern);
      1:       return fit_tuple_rom_sl1(pattern);
      2:       return fit_tuple_rom_sl2(pattern);
      3:       return fit_tuple_rom_sl3(pattern);
      default: return fit_tuple_rom_sl4(pattern);
    endcase
  endfunction

  logic [11:0]      rom_word;
  logic             s1_valid;
  logic [6:0]       s1_cell;
  logic [10:0]      s1_first_hit;
  logic [10:0]      s1_second_hit;
  logic [10:0][3:0] s1_first_time;
  logic [10:0][3:0] s1_second_time;

  always_ff @(posedge clk) begin
    rom_word       <= rom_entry(segment_first_hit | segment_second_hit);
    s1_valid       <= segment_valid;
    s1_cell        <= segment_cell;
    s1_first_hit   <= segment_first_hit;
    s1_second_hit  <= segment_second_hit;
    s1_first_time  <= segment_first_time;
    s1_second_time <= segment_second_time;
  end

  logic         s2_valid, s3_valid, s4_valid, s5_valid;
  logic [6:0]   s2_cell, s3_cell, s4_cell, s5_cell;

  always_ff @(posedge clk) begin
    s2_valid <= s1_valid;
    s3_valid <= s2_valid;
    s4_valid <= s3_valid;
    s5_valid <= s4_valid;
    s2_cell  <= s1_cell;
    s3_cell  <= s2_cell;
    s4_cell  <= s3_cell;
    s5_cell  <= s4_cell;
  end

  // ----------------------------------------------------------------------
  // Tuple evaluation, stages 1 to 5
  // ----------------------------------------------------------------------
  for (genvar tuple = 0; tuple < TUPLES; tuple++) begin : tuples

    // ----------------------------------------------------------------------
    // Stage 1: tuple layers
    // ----------------------------------------------------------------------
    // Positions are kept in strip units: x = 2 y + 1 with y = 16 s + e, where
    // s is the strip and e the drift step counted away from the strip's low
    // edge. A start position uses q = 16 s + g with g = T or 15 - T.
    wire [5:0]              number = rom_word[6*tuple +: 6];
    wire [14:0]             strips = fit_tuple_strips(SL, number);

    wire [LAYERS-1:0]       tuple_hit;
    wire [LAYERS-1:0]       tuple_negative;
    wire [LAYERS-1:0][2:0]  tuple_strip;
    wire [LAYERS-1:0][3:0]  tuple_half;
    wire [LAYERS-1:0][7:0]  tuple_start;
    wire [LAYERS-1:0]       tuple_first_hit;
    wire [LAYERS-1:0]       tuple_second_hit;
    wire [LAYERS-1:0][3:0]  tuple_first_time;
    wire [LAYERS-1:0][3:0]  tuple_second_time;

    for (genvar layer = 0; layer < LAYERS; layer++) begin : layers
      localparam int FIRST = layer_first(layer);
      localparam int SPAN  = layer_cells(layer) - 1;

      wire signed [2:0] strip     = strips[3*layer +: 3];
      wire              negative  = strip[0] ^ (layer % 2 == 1);
      wire signed [3:0] column    = 4'(strip) + 4'(negative) + 4'(SPAN);
      wire              exists    = column >= 0 && column <= 4'(2 * SPAN);
      wire [1:0]        offset    = column[2:1];

      localparam int MIDDLE = SPAN > 0 ? FIRST + 1 : FIRST;
      localparam int LAST   = SPAN > 1 ? FIRST + 2 : MIDDLE;

      wire [1:0]  choice      = offset == 2'd2 ? 2'd2 : offset == 2'd1 ? 2'd1 : 2'd0;
      wire        first_hit   = choice == 2'd2 ? s1_first_hit[LAST] : choice == 2'd1 ? s1_first_hit[MIDDLE]
                                : s1_first_hit[FIRST];
      wire        second_hit  = choice == 2'd2 ? s1_second_hit[LAST] : choice == 2'd1 ? s1_second_hit[MIDDLE]
                                : s1_second_hit[FIRST];
      wire [3:0]  first_time  = choice == 2'd2 ? s1_first_time[LAST] : choice == 2'd1 ? s1_first_time[MIDDLE]
                                : s1_first_time[FIRST];
      wire [3:0]  second_time = choice == 2'd2 ? s1_second_time[LAST] : choice == 2'd1 ? s1_second_time[MIDDLE]
                                : s1_second_time[FIRST];

      // A second-window time adds 16 to T, which moves q by one strip.
      wire [4:0]        early = first_hit ? {1'b0, first_time} : {1'b1, second_time};
      wire signed [3:0] start_strip = 4'(strip) + (!early[4] ? 4'sd0 : negative ? -4'sd1 : 4'sd1);

      assign tuple_hit[layer]         = number != 6'(FIT_TUPLE_NONE) && exists && (first_hit || second_hit);
      assign tuple_negative[layer]    = negative;
      assign tuple_strip[layer]       = strip;
      assign tuple_half[layer]        = early[4:1];
      assign tuple_start[layer]       = {start_strip, early[3:0] ^ {4{negative}}};
      assign tuple_first_hit[layer]   = first_hit;
      assign tuple_second_hit[layer]  = second_hit;
      assign tuple_first_time[layer]  = first_time;
      assign tuple_second_time[layer] = second_time;
    end

    logic [LAYERS-1:0]       s2_hit;
    logic [LAYERS-1:0]       s2_negative;
    logic [LAYERS-1:0][2:0]  s2_strip;
    logic [LAYERS-1:0][3:0]  s2_half;
    logic [LAYERS-1:0][7:0]  s2_start;
    logic [LAYERS-1:0]       s2_first_hit;
    logic [LAYERS-1:0]       s2_second_hit;
    logic [LAYERS-1:0][3:0]  s2_first_time;
    logic [LAYERS-1:0][3:0]  s2_second_time;

    always_ff @(posedge clk) begin
      s2_hit         <= tuple_hit;
      s2_negative    <= tuple_negative;
      s2_strip       <= tuple_strip;
      s2_half        <= tuple_half;
      s2_start       <= tuple_start;
      s2_first_hit   <= tuple_first_hit;
      s2_second_hit  <= tuple_second_hit;
      s2_first_time  <= tuple_first_time;
      s2_second_time <= tuple_second_time;
    end

    // ----------------------------------------------------------------------
    // Stage 2: checks on the start positions
    // ----------------------------------------------------------------------
    wire signed [10:0] q0      = 11'($signed(s2_start[0]));
    wire signed [10:0] q1      = 11'($signed(s2_start[1]));
    wire signed [10:0] q2      = 11'($signed(s2_start[2]));
    wire signed [10:0] q3      = 11'($signed(s2_start[3]));
    wire signed [10:0] q4      = 11'($signed(s2_start[4]));
    wire signed [10:0] start_a = (q0 + q2) - (q1 <<< 1);
    wire signed [10:0] start_b = (q1 + q3) - (q2 <<< 1);
    wire signed [10:0] start_c = (q2 + q4) - (q3 <<< 1);
    wire [CHECKS-1:0][10:0] start_check = combine(start_a, start_b, start_c);

    wire [CHECKS-1:0][1:0]  shift;
    wire [CHECKS-1:0]       turn;
    wire [CHECKS-1:0]       shaped;

    for (genvar check = 0; check < CHECKS; check++) begin : start_checks
      localparam int MASK = TRIPLE0 + check;

      localparam int FIRST  = mask_layer(MASK, 0);
      localparam int MIDDLE = mask_layer(MASK, 1);
      localparam int LAST   = mask_layer(MASK, 2);

      wire [2:0] sides   = {s2_negative[LAST], s2_negative[MIDDLE], s2_negative[FIRST]};
      wire       all_hit = s2_hit[FIRST] && s2_hit[MIDDLE] && s2_hit[LAST];
      wire [2:0] shape;

      for (genvar bit_number = 0; bit_number < 3; bit_number++) begin : shapes
        localparam logic [31:0] SHAPE_BITS = shape_table(MASK, bit_number);
        assign shape[bit_number] = pick(SHAPE_BITS, {2'b00, sides});
      end

      assign shift[check]  = shape[1:0];
      assign turn[check]   = shape[2];
      assign shaped[check] = all_hit && shape[1:0] != 2'd0;
    end

    logic [CHECKS-1:0][10:0] s3_value;
    logic [CHECKS-1:0][1:0]  s3_shift;
    logic [CHECKS-1:0]       s3_turn;
    logic [CHECKS-1:0]       s3_shaped;
    logic [LAYERS-1:0]       s3_hit;
    logic [LAYERS-1:0]       s3_negative;
    logic [LAYERS-1:0][2:0]  s3_strip;
    logic [LAYERS-1:0][3:0]  s3_half;
    logic [LAYERS-1:0]       s3_first_hit;
    logic [LAYERS-1:0]       s3_second_hit;
    logic [LAYERS-1:0][3:0]  s3_first_time;
    logic [LAYERS-1:0][3:0]  s3_second_time;

    always_ff @(posedge clk) begin
      s3_value       <= start_check;
      s3_shift       <= shift;
      s3_turn        <= turn;
      s3_shaped      <= shaped;
      s3_hit         <= s2_hit;
      s3_negative    <= s2_negative;
      s3_strip       <= s2_strip;
      s3_half        <= s2_half;
      s3_first_hit   <= s2_first_hit;
      s3_second_hit  <= s2_second_hit;
      s3_first_time  <= s2_first_time;
      s3_second_time <= s2_second_time;
    end

    // ----------------------------------------------------------------------
    // Stage 3: collision time
    // ----------------------------------------------------------------------
    localparam logic [63:0] HALF_RANGE  = range_table(-2, 9);
    localparam logic [63:0] CARRY_RANGE = range_table(-3, 8);
    localparam logic [31:0] CARRY_2     = carry_table(2);
    localparam logic [31:0] CARRY_4     = carry_table(4);
    localparam logic [31:0] CARRY_8     = carry_table(8);

    wire [CHECKS-1:0]      usable;
    wire [CHECKS-1:0][4:0] half_step;

    for (genvar check = 0; check < CHECKS; check++) begin : arrivals
      localparam int          MASK        = TRIPLE0 + check;
      localparam int          LIMIT       = fit_check_limit(MASK) / 2;
      localparam logic [31:0] REMAINDER_2 = remainder_table(2, LIMIT);
      localparam logic [31:0] REMAINDER_4 = remainder_table(4, LIMIT);
      localparam logic [31:0] REMAINDER_8 = remainder_table(8, LIMIT);

      wire signed [11:0] value    = 12'($signed(s3_value[check]));
      wire [4:0]         index    = {s3_turn[check], value[3:0]};
      wire signed [11:0] quotient = s3_shift[check] == 2'd1 ? value >>> 2 : s3_shift[check] == 2'd2 ? value >>> 3
                                    : value >>> 4;
      wire signed [11:0] turned   = quotient ^ {12{s3_turn[check]}};

      wire carry = s3_shift[check] == 2'd1 ? pick(CARRY_2, index) : s3_shift[check] == 2'd2 ? pick(CARRY_4, index)
                   : pick(CARRY_8, index);
      wire remainder_ok = s3_shift[check] == 2'd1 ? pick(REMAINDER_2, index)
                          : s3_shift[check] == 2'd2 ? pick(REMAINDER_4, index) : pick(REMAINDER_8, index);
      wire signed [4:0] half = turned[4:0] + 5'(carry);
      wire half_ok = carry ? in_range(turned, CARRY_RANGE) : in_range(turned, HALF_RANGE);

      wire [LAYERS-1:0] in_time;

      for (genvar layer = 0; layer < LAYERS; layer++) begin : gaps
        localparam logic USED = mask_has(MASK, layer);
        wire signed [5:0] gap = 6'(s3_half[layer]) - 6'(half);
        assign in_time[layer] = !USED || (gap & 6'b111000) == 6'd0;
      end

      assign half_step[check] = half;
      assign usable[check]    = s3_shaped[check] && half_ok && remainder_ok && &in_time;
    end

    // first usable check in priority order
    wire [CHECKS:0]        rank_found;
    wire [CHECKS:0][4:0]   rank_half;

    assign rank_found[CHECKS] = 1'b0;
    assign rank_half[CHECKS]  = '0;
    for (genvar rank = CHECKS - 1; rank >= 0; rank--) begin : ranks
      localparam int CHECK = fit_priority_mask(rank) - TRIPLE0;
      assign rank_found[rank] = usable[CHECK] || rank_found[rank + 1];
      assign rank_half[rank]  = usable[CHECK] ? half_step[CHECK] : rank_half[rank + 1];
    end

    wire              time_found = rank_found[0];
    wire signed [4:0] time_half  = rank_half[0];

    logic                    s4_found;
    logic signed [4:0]       s4_half;
    logic [LAYERS-1:0]       s4_hit;
    logic [LAYERS-1:0]       s4_negative;
    logic [LAYERS-1:0][2:0]  s4_strip;
    logic [LAYERS-1:0]       s4_first_hit;
    logic [LAYERS-1:0]       s4_second_hit;
    logic [LAYERS-1:0][3:0]  s4_first_time;
    logic [LAYERS-1:0][3:0]  s4_second_time;

    always_ff @(posedge clk) begin
      s4_found       <= time_found;
      s4_half        <= time_half;
      s4_hit         <= s3_hit;
      s4_negative    <= s3_negative;
      s4_strip       <= s3_strip;
      s4_first_hit   <= s3_first_hit;
      s4_second_hit  <= s3_second_hit;
      s4_first_time  <= s3_first_time;
      s4_second_time <= s3_second_time;
    end

    // ----------------------------------------------------------------------
    // Stage 4: positions at k
    // ----------------------------------------------------------------------
    wire [LAYERS-1:0]      placed;
    wire [LAYERS-1:0][6:0] position;

    for (genvar layer = 0; layer < LAYERS; layer++) begin : positions
      wire signed [6:0] first_drift  = 7'(s4_first_time[layer]) - 7'($signed({s4_half, 1'b0}));
      wire signed [6:0] second_drift = {3'b001, s4_second_time[layer]} - 7'($signed({s4_half, 1'b0}));
      wire              first_ok     = s4_first_hit[layer] && first_drift[6:4] == 3'd0;
      wire              second_ok    = s4_second_hit[layer] && second_drift[6:4] == 3'd0;
      wire [3:0]        drift        = first_ok ? first_drift[3:0] : second_drift[3:0];

      assign placed[layer]   = s4_found && s4_hit[layer] && (first_ok || second_ok);
      assign position[layer] = {s4_strip[layer], s4_negative[layer] ? ~drift : drift};
    end

    // masks with every layer placed, formed here to shorten stage 5
    wire [MASKS-1:0] mask_placed;

    for (genvar mask = 0; mask < MASKS; mask++) begin : placements
      localparam logic [LAYERS-1:0] LAYERS_USED = 5'(fit_mask_layers(mask));
      assign mask_placed[mask] = &(placed | ~LAYERS_USED);
    end

    wire signed [10:0] p0 = 11'($signed(position[0]));
    wire signed [10:0] p1 = 11'($signed(position[1]));
    wire signed [10:0] p2 = 11'($signed(position[2]));
    wire signed [10:0] p3 = 11'($signed(position[3]));
    wire signed [10:0] p4 = 11'($signed(position[4]));

    logic [MASKS-1:0]        s5_mask_placed;
    logic signed [4:0]       s5_half;
    logic [LAYERS-1:0][6:0]  s5_position;
    logic signed [15:0]      s5_base;
    logic signed [10:0]      s5_a;
    logic signed [10:0]      s5_b;
    logic signed [10:0]      s5_c;

    always_ff @(posedge clk) begin
      s5_mask_placed <= mask_placed;
      s5_half        <= s4_half;
      s5_position    <= position;
      s5_base        <= 16'(256 * int'(s4_cell) + fit_phi_base(SL) + OFFSET_HIGH);
      s5_a           <= (p0 + p2) - (p1 <<< 1);
      s5_b           <= (p1 + p3) - (p2 <<< 1);
      s5_c           <= (p2 + p4) - (p3 <<< 1);
    end

    // ----------------------------------------------------------------------
    // Stage 5: checks at k and masks
    // ----------------------------------------------------------------------
    wire signed [11:0] y0 = 12'($signed(s5_position[0]));
    wire signed [11:0] y1 = 12'($signed(s5_position[1]));
    wire signed [11:0] y3 = 12'($signed(s5_position[3]));
    wire signed [11:0] y4 = 12'($signed(s5_position[4]));

    wire [CHECKS-1:0][10:0] check_value = combine(s5_a, s5_b, s5_c);
    wire [CHECKS-1:0]       passing;

    for (genvar check = 0; check < CHECKS; check++) begin : checks
      localparam int              MASK   = TRIPLE0 + check;
      localparam int              LIMIT  = fit_check_limit(MASK) / 2;
      localparam logic [63:0]     RANGE  = range_table(-LIMIT, LIMIT);
      assign passing[check] = in_range(12'($signed(check_value[check])), RANGE);
    end

    // slope test of each pair of end layers
    wire [5:0] slope_ok;

    for (genvar span = 0; span < 6; span++) begin : slopes
      localparam int          FIRST = span_first(span);
      localparam int          LAST  = span_last(span);
      localparam int          LIMIT = fit_slope_limit(SL) * (LAST - FIRST) / 2;
      localparam logic [63:0] RANGE = range_table(-LIMIT, LIMIT);

      wire signed [7:0] rise = 8'($signed(s5_position[LAST])) - 8'($signed(s5_position[FIRST]));
      assign slope_ok[span] = in_range(12'(rise), RANGE);
    end

    // Z of each reference against the thresholds 40 - 1 to 40 + 1, their
    // negatives, and 40 - 2 in bit 3
    wire [2:0][7:0]  reference = {8'(y0 + y4 + 12'sd1), 8'(y1 + y3 + 12'sd1), {s5_position[2], 1'b1}};
    wire [2:0][3:0]  above;
    wire [2:0][3:0]  below;

    for (genvar code = 0; code < 3; code++) begin : references
      wire signed [7:0] z = $signed(reference[code]);
      for (genvar step = 0; step < 3; step++) begin : thresholds
        assign above[code][step] = z == 8'(X_LIMIT - 1 + step);
        assign below[code][step] = z == 8'(1 - X_LIMIT - step);
      end
      assign above[code][3] = z <= 8'(X_LIMIT - 2);
      assign below[code][3] = z >= 8'(2 - X_LIMIT);
    end

    wire [MASKS-1:0]       fits;
    wire [MASKS-1:0][11:0] payload;

    for (genvar mask = 0; mask < MASKS; mask++) begin : masks
      localparam int                CODE        = limit_term(mask, 0);
      localparam int                FIRST_CHECK = limit_term(mask, 1) - TRIPLE0;
      localparam int                LAST_CHECK  = limit_term(mask, 3) - TRIPLE0;
      localparam int                LENGTH      = fit_mask_length(mask);
      localparam int                BOUND       = limit_bound(mask);
      localparam int                SPAN        = span_of(mask_layer(mask, 0), mask_layer(mask, mask_size(mask) - 1));
      localparam logic [CHECKS-1:0] NEEDED      = needed_checks(mask);

      if (BOUND >= 2 * LENGTH) begin : bound_check
        $error("fit_engine: E of mask %0d may reach 2 L", mask);
      end

      // Passing checks lie within -4..4, so their low four bits are exact.
      wire [7:0] terms = {check_value[LAST_CHECK][3:0], check_value[FIRST_CHECK][3:0]};
      wire [5:0] place;

      for (genvar kind = 0; kind < 6; kind++) begin : places
        localparam logic [255:0] PLACE_BITS = limit_table(mask, kind);
        assign place[kind] = pick_wide(PLACE_BITS, terms);
      end

      wire [3:0] z_above = above[CODE];
      wire [3:0] z_below = below[CODE];
      wire       upper   = z_above[3] || (z_above[0] && (BOUND <= LENGTH || place[0]))
                           || (z_above[1] && place[1]) || (z_above[2] && BOUND >= LENGTH && place[2]);
      wire       lower   = z_below[3] || (z_below[0] && (BOUND <= LENGTH || place[3]))
                           || (z_below[1] && place[4]) || (z_below[2] && BOUND >= LENGTH && place[5]);

      // The layers of every needed check lie in the mask, so the mask's
      // placed bit stands for theirs.
      assign fits[mask]    = s5_mask_placed[mask] && &(passing | ~NEEDED) && slope_ok[SPAN]
                             && upper && lower;
      assign payload[mask] = {4'(mask), terms};
    end

    // First fitting mask in scan order, as a tree of pairs with the lower
    // mask on the left: node i has children 2 i + 1 and 2 i + 2, mask m is
    // leaf 15 + m.
    wire [2*MASKS-2:0]       node_found;
    wire [2*MASKS-2:0][11:0] node_payload;

    for (genvar node = 0; node < 2 * MASKS - 1; node++) begin : tree
      if (node >= MASKS - 1) begin : leaf
        assign node_found[node]   = fits[node - (MASKS - 1)];
        assign node_payload[node] = payload[node - (MASKS - 1)];
      end else begin : pair
        assign node_found[node]   = node_found[2 * node + 1] || node_found[2 * node + 2];
        assign node_payload[node] = node_found[2 * node + 1] ? node_payload[2 * node + 1]
                                                             : node_payload[2 * node + 2];
      end
    end

    wire              mask_found  = node_found[0];
    wire [3:0]        mask_number = node_payload[0][11:8];
    wire [7:0]        mask_terms  = node_payload[0][7:0];

    logic                    s6_found;
    logic signed [4:0]       s6_half;
    logic [3:0]              s6_number;
    logic [7:0]              s6_terms;
    logic signed [15:0]      s6_base;
    logic [2:0][7:0]         s6_reference;

    always_ff @(posedge clk) begin
      s6_found     <= mask_found;
      s6_half      <= s5_half;
      s6_number    <= mask_number;
      s6_terms     <= mask_terms;
      s6_base      <= s5_base;
      s6_reference <= reference;
    end

    // Stage 6: X256 = 4 Z + round(4 E / L), with RECIP standing in for the
    // division. Each tuple keeps its own multipliers, so the tuple choice
    // is made after the product.
    wire [2:0]         s6_layers     = s6_number == 4'd0 ? 3'd5 : s6_number < 4'd6 ? 3'd4 : 3'd3;
    wire [1:0]         code;
    wire [1:0][17:0]   factor;

    for (genvar bit_number = 0; bit_number < 2; bit_number++) begin : codes
      localparam logic [31:0] COLUMN = mask_column(0, bit_number);
      assign code[bit_number] = pick(COLUMN, {1'b0, s6_number});
    end

    for (genvar term = 0; term < 2; term++) begin : factors
      for (genvar bit_number = 0; bit_number < 18; bit_number++) begin : bits
        localparam logic [31:0] COLUMN = mask_column(term + 1, bit_number);
        assign factor[term][bit_number] = pick(COLUMN, {1'b0, s6_number});
      end
    end

    // E RECIP as the sum of each check times its factor times RECIP
    wire signed [7:0]  z             = $signed(s6_reference[code]);
    wire signed [21:0] first_scaled  = $signed(s6_terms[3:0]) * $signed(factor[0]);
    wire signed [21:0] last_scaled   = $signed(s6_terms[7:4]) * $signed(factor[1]);
    wire signed [22:0] scaled_excess = 23'(first_scaled) + 23'(last_scaled);
    wire signed [15:0] placement_sum = s6_base + (16'(z) <<< 2);
    wire signed [15:0] across        = 16'(({placement_sum, 16'h8000} + 32'(scaled_excess)) >>> 16);
  end

  // ----------------------------------------------------------------------
  // Stage 6: tuple choice and phi
  // ----------------------------------------------------------------------
  logic               s6_valid;
  logic [6:0]         s6_cell;

  always_ff @(posedge clk) begin
    s6_valid <= s5_valid;
    s6_cell  <= s5_cell;
  end

  wire choose_second = tuples[1].s6_found && (!tuples[0].s6_found || tuples[1].s6_layers > tuples[0].s6_layers);
  wire chosen_found  = tuples[0].s6_found || tuples[1].s6_found;
  wire signed [4:0]  chosen_half = choose_second ? tuples[1].s6_half : tuples[0].s6_half;

  // an AND-OR choice, so that the resource-sharing pass does not merge the
  // two multipliers in front of it
  wire signed [15:0] across   = ({16{choose_second}} & tuples[1].across) | ({16{!choose_second}} & tuples[0].across);
  wire signed [17:0] dividend = (18'(across) <<< FACTOR_BITS) | 18'(OFFSET_LOW);
  wire signed [35:0] quotient = 36'(dividend) * 36'(fit_phi_scale(SL));

  always_ff @(posedge clk) begin
    result_valid  <= s6_valid;
    result_cell   <= s6_cell;
    result_fitted <= chosen_found;
    result_t0     <= chosen_found ? {chosen_half, 1'b0} : '0;
    result_phi    <= chosen_found ? 13'(quotient >>> fit_phi_shift(SL)) : '0;
  end

endmodule
