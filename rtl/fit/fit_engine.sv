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

  if (LATENCY != 7) begin : latency_check
    $error("fit_engine has seven register stages, LATENCY must be 7");
  end

  // ----------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------
  // Hourglass index of the first cell and cell count of each layer
  function automatic int layer_first(int layer);
    return layer == 0 ? 0 : layer == 1 ? 3 : layer == 2 ? 5 : layer == 3 ? 6 : 8;
  endfunction

  function automatic logic mask_has(int mask, int layer);
    return ((fit_mask_layers(mask) >> layer) & 1) != 0;
  endfunction

  function automatic int mask_first(int mask);
    for (int layer = 0; layer < LAYERS; layer++)
      if (mask_has(mask, layer))
        return layer;
    return 0;
  endfunction

  function automatic int mask_last(int mask);
    for (int layer = LAYERS - 1; layer >= 0; layer--)
      if (mask_has(mask, layer))
        return layer;
    return 0;
  endfunction

  function automatic int mask_size(int mask);
    int size = 0;
    for (int layer = 0; layer < LAYERS; layer++)
      size += int'(mask_has(mask, layer));
    return size;
  endfunction

  // triple check t is mask TRIPLE0 + t; true when all its layers lie in the mask
  function automatic logic triple_in(int mask, int check);
    return (fit_mask_layers(TRIPLE0 + check) & ~fit_mask_layers(mask)) == 0;
  endfunction

  // Constant factors are applied by shifts and adds so that no multiplier
  // is inferred for them.
  function automatic logic signed [12:0] times(logic signed [12:0] value, int factor);
    logic signed [12:0] sum;
    int magnitude;
    sum = '0;
    magnitude = factor < 0 ? -factor : factor;
    for (int position = 0; position < 5; position++)
      if (magnitude[position])
        sum = sum + (value <<< position);
    return factor < 0 ? -sum : sum;
  endfunction

  // Bit of a constant table picked by a five-bit index, as a mux tree, so
  // that no shift cell reaches the resource-sharing pass.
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

  // value in lo..hi, for bounds within -32..31; the low bits are looked up
  // so that no carry chain is spent on a comparison
  function automatic logic in_range(logic signed [11:0] value, int lo, int hi);
    logic [31:0] positive;
    logic [31:0] negative;
    for (int low = 0; low < 32; low++) begin
      positive[low] = low >= lo && low <= hi;
      negative[low] = low - 32 >= lo && low - 32 <= hi;
    end
    return (value[11:5] == '0 && pick(positive, value[4:0])) || (value[11:5] == '1 && pick(negative, value[4:0]));
  endfunction

  // Three-layer checks from the second differences a (layers 012),
  // b (123) and c (234). A layer outside the check cancels, whatever its
  // value. Order is that of the triple masks 6 to 15.
  function automatic logic [CHECKS-1:0][11:0] combine(logic signed [11:0] a, logic signed [11:0] b,
                                                     logic signed [11:0] c);
    logic signed [11:0] check023;
    logic signed [11:0] check024;
    check023 = a + (b <<< 1);
    check024 = check023 + c;
    return {c, b + (c <<< 1), (b <<< 1) + c, b, check024 + (c <<< 1), check024, check023,
            check024 + (a <<< 1), (a <<< 1) + b, a};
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

  // |r - step| <= limit for the remainder r of a division by 2 step
  function automatic logic [31:0] remainder_table(int step, int limit);
    logic [31:0] table_bits;
    for (int low = 0; low < 32; low++)
      table_bits[low] = low < 16 && low % (2 * step) - step >= -limit && low % (2 * step) - step <= limit;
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

  // ----------------------------------------------------------------------
  // Stage 1: tuple layers
  // ----------------------------------------------------------------------
  // Positions are kept in strip units: x = 2 y + 1 with y = 16 s + e, where
  // s is the strip and e the drift step counted away from the strip's low
  // edge. A start position uses q = 16 s + g with g = T or 15 - T.
  logic [TUPLES-1:0][LAYERS-1:0]              tuple_hit;
  logic [TUPLES-1:0][LAYERS-1:0]              tuple_negative;
  logic [TUPLES-1:0][LAYERS-1:0][2:0]         tuple_strip;
  logic [TUPLES-1:0][LAYERS-1:0][3:0]         tuple_half;
  logic signed [7:0]                          tuple_start [TUPLES][LAYERS];
  logic [TUPLES-1:0][LAYERS-1:0]              tuple_first_hit;
  logic [TUPLES-1:0][LAYERS-1:0]              tuple_second_hit;
  logic [TUPLES-1:0][LAYERS-1:0][3:0]         tuple_first_time;
  logic [TUPLES-1:0][LAYERS-1:0][3:0]         tuple_second_time;

  always_comb begin
    for (int tuple = 0; tuple < TUPLES; tuple++) begin
      logic [5:0]  number;
      logic [14:0] strips;
      number = rom_word[6*tuple +: 6];
      strips = fit_tuple_strips(SL, number);
      for (int layer = 0; layer < LAYERS; layer++) begin
        logic signed [2:0] strip;
        logic signed [3:0] wire_step;
        logic              exists;
        int                index;
        logic [4:0]        early;
        logic signed [6:0] drift;

        strip     = strips[3*layer +: 3];
        wire_step = 4'(strip) + 4'(strip[0] ^ layer[0]);
        exists    = 1'b0;
        index     = 0;
        case (layer)
          0, 4: begin
            exists = wire_step == -2 || wire_step == 0 || wire_step == 2;
            index  = layer_first(layer) + (int'(wire_step) + 2) / 2;
          end
          1, 3: begin
            exists = wire_step == -1 || wire_step == 1;
            index  = layer_first(layer) + (int'(wire_step) + 1) / 2;
          end
          default: begin
            exists = wire_step == 0;
            index  = layer_first(layer);
          end
        endcase
        if (!exists)
          index = layer_first(layer);

        early = s1_first_hit[index] ? {1'b0, s1_first_time[index]} : {1'b1, s1_second_time[index]};
        drift = (strip[0] ^ layer[0]) ? 7'sd15 - 7'(early) : 7'(early);

        tuple_hit[tuple][layer]         = number != 6'(FIT_TUPLE_NONE) && exists
                                          && (s1_first_hit[index] || s1_second_hit[index]);
        tuple_negative[tuple][layer]    = strip[0] ^ layer[0];
        tuple_strip[tuple][layer]       = strip;
        tuple_half[tuple][layer]        = early[4:1];
        tuple_start[tuple][layer]       = (8'(strip) <<< 4) + 8'(drift);
        tuple_first_hit[tuple][layer]   = s1_first_hit[index];
        tuple_second_hit[tuple][layer]  = s1_second_hit[index];
        tuple_first_time[tuple][layer]  = s1_first_time[index];
        tuple_second_time[tuple][layer] = s1_second_time[index];
      end
    end
  end

  logic                                       s2_valid;
  logic [6:0]                                 s2_cell;
  logic [TUPLES-1:0][LAYERS-1:0]              s2_hit;
  logic [TUPLES-1:0][LAYERS-1:0]              s2_negative;
  logic [TUPLES-1:0][LAYERS-1:0][2:0]         s2_strip;
  logic [TUPLES-1:0][LAYERS-1:0][3:0]         s2_half;
  logic signed [7:0]                          s2_start [TUPLES][LAYERS];
  logic [TUPLES-1:0][LAYERS-1:0]              s2_first_hit;
  logic [TUPLES-1:0][LAYERS-1:0]              s2_second_hit;
  logic [TUPLES-1:0][LAYERS-1:0][3:0]         s2_first_time;
  logic [TUPLES-1:0][LAYERS-1:0][3:0]         s2_second_time;

  always_ff @(posedge clk) begin
    s2_valid       <= s1_valid;
    s2_cell        <= s1_cell;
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
  // The division by 4 |B| rounds by adding |B| first, and a negative B
  // negates the check, so each check carries one constant addend.
  logic [TUPLES-1:0][CHECKS-1:0][11:0] normal;
  logic [TUPLES-1:0][CHECKS-1:0][1:0]  shift;
  logic [TUPLES-1:0][CHECKS-1:0]       shaped;

  always_comb begin
    for (int tuple = 0; tuple < TUPLES; tuple++) begin
      logic [CHECKS-1:0][11:0] values;

      values = combine(12'(s2_start[tuple][0]) - (12'(s2_start[tuple][1]) <<< 1) + 12'(s2_start[tuple][2]),
                       12'(s2_start[tuple][1]) - (12'(s2_start[tuple][2]) <<< 1) + 12'(s2_start[tuple][3]),
                       12'(s2_start[tuple][2]) - (12'(s2_start[tuple][3]) <<< 1) + 12'(s2_start[tuple][4]));

      for (int check = 0; check < CHECKS; check++) begin
        int         mask;
        logic [2:0] sides;
        int         order;
        logic       all_hit;
        logic       negative;
        logic [3:0] bias;

        mask    = TRIPLE0 + check;
        sides   = '0;
        order   = 0;
        all_hit = 1'b1;
        for (int layer = 0; layer < LAYERS; layer++)
          if (mask_has(mask, layer)) begin
            sides[order] = s2_negative[tuple][layer];
            all_hit      = all_hit && s2_hit[tuple][layer];
            order++;
          end

        shift[tuple][check] = '0;
        negative            = 1'b0;
        bias                = '0;
        for (int combo = 0; combo < 8; combo++)
          if (sides == 3'(combo)) begin
            negative = slope_of(mask, combo) < 0;
            case (slope_of(mask, combo))
              2:       begin shift[tuple][check] = 2'd1; bias = 4'd2; end
              -2:      begin shift[tuple][check] = 2'd1; bias = 4'd3; end
              4:       begin shift[tuple][check] = 2'd2; bias = 4'd4; end
              -4:      begin shift[tuple][check] = 2'd2; bias = 4'd5; end
              8:       begin shift[tuple][check] = 2'd3; bias = 4'd8; end
              -8:      begin shift[tuple][check] = 2'd3; bias = 4'd9; end
              default: begin shift[tuple][check] = 2'd0; bias = 4'd0; end
            endcase
          end

        normal[tuple][check] = (values[check] ^ {12{negative}}) + 12'(bias);
        shaped[tuple][check] = all_hit && shift[tuple][check] != 2'd0;
      end
    end
  end

  logic                                       s3_valid;
  logic [6:0]                                 s3_cell;
  logic [TUPLES-1:0][CHECKS-1:0][11:0]        s3_normal;
  logic [TUPLES-1:0][CHECKS-1:0][1:0]         s3_shift;
  logic [TUPLES-1:0][CHECKS-1:0]              s3_shaped;
  logic [TUPLES-1:0][LAYERS-1:0]              s3_hit;
  logic [TUPLES-1:0][LAYERS-1:0]              s3_negative;
  logic [TUPLES-1:0][LAYERS-1:0][2:0]         s3_strip;
  logic [TUPLES-1:0][LAYERS-1:0][3:0]         s3_half;
  logic [TUPLES-1:0][LAYERS-1:0]              s3_first_hit;
  logic [TUPLES-1:0][LAYERS-1:0]              s3_second_hit;
  logic [TUPLES-1:0][LAYERS-1:0][3:0]         s3_first_time;
  logic [TUPLES-1:0][LAYERS-1:0][3:0]         s3_second_time;

  always_ff @(posedge clk) begin
    s3_valid       <= s2_valid;
    s3_cell        <= s2_cell;
    s3_normal      <= normal;
    s3_shift       <= shift;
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
  logic [TUPLES-1:0]       time_found;
  logic signed [5:0]       time_k [TUPLES];

  always_comb begin
    for (int tuple = 0; tuple < TUPLES; tuple++) begin
      logic [CHECKS-1:0] usable;
      logic signed [4:0] half_step [CHECKS];

      for (int check = 0; check < CHECKS; check++) begin
        int                 mask;
        int                 limit;
        logic signed [11:0] value;
        logic signed [11:0] whole;
        logic               remainder_ok;
        logic signed [5:0]  gap;
        logic               in_time;

        mask  = TRIPLE0 + check;
        limit = fit_check_limit(mask) / 2;
        value = $signed(s3_normal[tuple][check]);
        case (s3_shift[tuple][check])
          2'd1:    begin whole = value >>> 2; remainder_ok = pick(remainder_table(2, limit), {1'b0, value[3:0]}); end
          2'd2:    begin whole = value >>> 3; remainder_ok = pick(remainder_table(4, limit), {1'b0, value[3:0]}); end
          default: begin whole = value >>> 4; remainder_ok = pick(remainder_table(8, limit), {1'b0, value[3:0]}); end
        endcase
        half_step[check] = 5'(whole);

        in_time = 1'b1;
        for (int layer = 0; layer < LAYERS; layer++)
          if (mask_has(mask, layer)) begin
            gap     = 6'(s3_half[tuple][layer]) - 6'(half_step[check]);
            in_time = in_time && (gap & 6'b111000) == 6'd0;
          end

        usable[check] = s3_shaped[tuple][check] && in_range(whole, -2, 9) && remainder_ok && in_time;
      end

      time_found[tuple] = 1'b0;
      time_k[tuple]     = '0;
      for (int rank = CHECKS - 1; rank >= 0; rank--)
        if (usable[fit_priority_mask(rank) - TRIPLE0]) begin
          time_found[tuple] = 1'b1;
          time_k[tuple]     = 6'(half_step[fit_priority_mask(rank) - TRIPLE0]) <<< 1;
        end
    end
  end

  logic                                       s4_valid;
  logic [6:0]                                 s4_cell;
  logic [TUPLES-1:0]                          s4_found;
  logic signed [5:0]                          s4_k [TUPLES];
  logic [TUPLES-1:0][LAYERS-1:0]              s4_hit;
  logic [TUPLES-1:0][LAYERS-1:0]              s4_negative;
  logic [TUPLES-1:0][LAYERS-1:0][2:0]         s4_strip;
  logic [TUPLES-1:0][LAYERS-1:0]              s4_first_hit;
  logic [TUPLES-1:0][LAYERS-1:0]              s4_second_hit;
  logic [TUPLES-1:0][LAYERS-1:0][3:0]         s4_first_time;
  logic [TUPLES-1:0][LAYERS-1:0][3:0]         s4_second_time;

  always_ff @(posedge clk) begin
    s4_valid       <= s3_valid;
    s4_cell        <= s3_cell;
    s4_found       <= time_found;
    s4_k           <= time_k;
    s4_hit         <= s3_hit;
    s4_negative    <= s3_negative;
    s4_strip       <= s3_strip;
    s4_first_hit   <= s3_first_hit;
    s4_second_hit  <= s3_second_hit;
    s4_first_time  <= s3_first_time;
    s4_second_time <= s3_second_time;
  end

  // ----------------------------------------------------------------------
  // Stage 4: positions, checks and mask sums at k
  // ----------------------------------------------------------------------
  logic [TUPLES-1:0][LAYERS-1:0]              placed;
  logic signed [6:0]                          position [TUPLES][LAYERS];
  logic [TUPLES-1:0][CHECKS-1:0][11:0]        check_value;
  logic signed [11:0]                         mask_sums [TUPLES][MASKS];

  always_comb begin
    for (int tuple = 0; tuple < TUPLES; tuple++) begin
      logic signed [11:0] y [LAYERS];
      logic signed [11:0] outer;
      logic signed [11:0] inner;
      logic signed [11:0] difference;
      logic signed [11:0] spread;
      logic signed [11:0] centre;
      logic signed [11:0] edges;
      logic signed [11:0] early;
      logic signed [11:0] late;

      for (int layer = 0; layer < LAYERS; layer++) begin
        logic signed [6:0] first_drift;
        logic signed [6:0] second_drift;
        logic              first_ok;
        logic              second_ok;
        logic [3:0]        drift;

        first_drift  = 7'(s4_first_time[tuple][layer]) - 7'(s4_k[tuple]);
        second_drift = {3'b001, s4_second_time[tuple][layer]} - 7'(s4_k[tuple]);
        first_ok     = s4_first_hit[tuple][layer] && first_drift[6:4] == 3'd0;
        second_ok    = s4_second_hit[tuple][layer] && second_drift[6:4] == 3'd0;
        drift        = first_ok ? first_drift[3:0] : second_drift[3:0];

        placed[tuple][layer]   = s4_found[tuple] && s4_hit[tuple][layer] && (first_ok || second_ok);
        position[tuple][layer] = {s4_strip[tuple][layer], s4_negative[tuple][layer] ? ~drift : drift};
        y[layer]               = 12'(position[tuple][layer]);
      end

      check_value[tuple] = combine(y[0] - (y[1] <<< 1) + y[2], y[1] - (y[2] <<< 1) + y[3],
                                   y[2] - (y[3] <<< 1) + y[4]);

      // Weighted sums of the masks in the order of the weight table, with
      // shared partial sums
      outer      = y[0] + y[4];
      inner      = y[1] + y[3];
      difference = y[3] - y[1];
      spread     = y[4] - y[0];
      centre     = inner + y[2];
      edges      = outer + y[2];
      early      = y[0] + difference;
      late       = y[4] - difference;
      mask_sums[tuple][0]  = outer + centre;
      mask_sums[tuple][3]  = outer + inner;
      mask_sums[tuple][12] = centre;
      mask_sums[tuple][10] = edges;
      mask_sums[tuple][1]  = centre + (centre <<< 1) + early;
      mask_sums[tuple][5]  = centre + (centre <<< 1) + late;
      mask_sums[tuple][7]  = inner + (inner <<< 1) + early;
      mask_sums[tuple][14] = inner + (inner <<< 1) + late;
      mask_sums[tuple][2]  = edges + (edges <<< 3) + (y[1] <<< 3) + (spread <<< 1);
      mask_sums[tuple][4]  = edges + (edges <<< 3) + (y[3] <<< 3) - (spread <<< 1);
      mask_sums[tuple][8]  = outer + (outer <<< 3) + (y[1] <<< 3) + (spread <<< 1);
      mask_sums[tuple][11] = outer + (outer <<< 3) + (y[3] <<< 3) - (spread <<< 1);
      mask_sums[tuple][6]  = y[2] + (y[2] <<< 2) + (y[1] <<< 1) - y[0];
      mask_sums[tuple][15] = y[2] + (y[2] <<< 2) + (y[3] <<< 1) - y[4];
      mask_sums[tuple][9]  = y[2] + (y[2] <<< 2) + (y[0] + (y[3] <<< 1)) + ((y[0] + (y[3] <<< 1)) <<< 1);
      mask_sums[tuple][13] = y[2] + (y[2] <<< 2) + ((y[1] <<< 1) + y[4]) + (((y[1] <<< 1) + y[4]) <<< 1);
    end
  end

  logic                                       s5_valid;
  logic [6:0]                                 s5_cell;
  logic [TUPLES-1:0]                          s5_found;
  logic signed [5:0]                          s5_k [TUPLES];
  logic [TUPLES-1:0][LAYERS-1:0]              s5_placed;
  logic signed [6:0]                          s5_position [TUPLES][LAYERS];
  logic [TUPLES-1:0][CHECKS-1:0][11:0]        s5_check;
  logic signed [11:0]                         s5_sums [TUPLES][MASKS];

  always_ff @(posedge clk) begin
    s5_valid    <= s4_valid;
    s5_cell     <= s4_cell;
    s5_found    <= s4_found;
    s5_k        <= s4_k;
    s5_placed   <= placed;
    s5_position <= position;
    s5_check    <= check_value;
    s5_sums     <= mask_sums;
  end

  // ----------------------------------------------------------------------
  // Stage 5: masks and tuple choice
  // ----------------------------------------------------------------------
  logic [TUPLES-1:0]               mask_found;
  logic [TUPLES-1:0][2:0]          mask_layers;
  logic [TUPLES-1:0][3:0]          mask_number;
  logic signed [11:0]              mask_sum [TUPLES];

  always_comb begin
    for (int tuple = 0; tuple < TUPLES; tuple++) begin
      logic signed [11:0]      y [LAYERS];
      logic [CHECKS-1:0]       passing;
      logic [MASKS-1:0]        fits;

      for (int layer = 0; layer < LAYERS; layer++)
        y[layer] = 12'(s5_position[tuple][layer]);

      for (int check = 0; check < CHECKS; check++) begin
        logic all_placed;
        all_placed = 1'b1;
        for (int layer = 0; layer < LAYERS; layer++)
          if (mask_has(TRIPLE0 + check, layer))
            all_placed = all_placed && s5_placed[tuple][layer];
        passing[check] = all_placed && in_range($signed(s5_check[tuple][check]),
                                                -fit_check_limit(TRIPLE0 + check) / 2,
                                                fit_check_limit(TRIPLE0 + check) / 2);
      end

      for (int mask = 0; mask < MASKS; mask++) begin
        logic ok;
        int   first;
        int   last;
        int   length;

        ok = s5_found[tuple];
        for (int layer = 0; layer < LAYERS; layer++)
          if (mask_has(mask, layer))
            ok = ok && s5_placed[tuple][layer];
        for (int check = 0; check < CHECKS; check++)
          if (triple_in(mask, check))
            ok = ok && passing[check];

        first  = mask_first(mask);
        last   = mask_last(mask);
        ok     = ok && in_range(y[last] - y[first], -fit_slope_limit(SL) * (last - first) / 2,
                                fit_slope_limit(SL) * (last - first) / 2);

        // |2 sum + L| <= 40 L
        length = fit_mask_length(mask);
        ok     = ok && s5_sums[tuple][mask] >= -12'(41 * length / 2) && s5_sums[tuple][mask] <= 12'(39 * length / 2);

        fits[mask] = ok;
      end

      mask_found[tuple]  = 1'b0;
      mask_layers[tuple] = '0;
      mask_number[tuple] = '0;
      mask_sum[tuple]    = '0;
      for (int mask = MASKS - 1; mask >= 0; mask--)
        if (fits[mask]) begin
          mask_found[tuple]  = 1'b1;
          mask_layers[tuple] = 3'(mask_size(mask));
          mask_number[tuple] = 4'(mask);
          mask_sum[tuple]    = s5_sums[tuple][mask];
        end
    end
  end

  logic               choose_second;
  logic [3:0]         chosen_mask;
  logic               chosen_found;
  logic signed [5:0]  chosen_k;
  logic signed [12:0] chosen_numerator;
  logic [16:0]        chosen_recip;

  always_comb begin
    choose_second    = mask_found[1] && (!mask_found[0] || mask_layers[1] > mask_layers[0]);
    chosen_found     = mask_found[0] || mask_found[1];
    chosen_k         = choose_second ? s5_k[1] : s5_k[0];
    chosen_mask      = choose_second ? mask_number[1] : mask_number[0];
    chosen_numerator = 13'(choose_second ? mask_sum[1] : mask_sum[0]) * 2 + 13'(fit_mask_length(int'(chosen_mask)));
    chosen_recip     = 17'(fit_mask_recip(int'(chosen_mask)));
  end

  logic                s6_valid;
  logic [6:0]          s6_cell;
  logic                s6_found;
  logic signed [5:0]   s6_k;
  logic signed [12:0]  s6_numerator;
  logic [16:0]         s6_recip;
  logic signed [15:0]  s6_base;

  always_ff @(posedge clk) begin
    s6_valid     <= s5_valid;
    s6_cell      <= s5_cell;
    s6_found     <= chosen_found;
    s6_k         <= chosen_k;
    s6_numerator <= chosen_numerator;
    s6_recip     <= chosen_recip;
    s6_base      <= 16'(256 * int'(s5_cell) + fit_phi_base(SL));
  end

  // ----------------------------------------------------------------------
  // Stage 6: phi
  // ----------------------------------------------------------------------
  logic signed [35:0] scaled_numerator;
  logic signed [15:0] across;
  logic signed [17:0] dividend;
  logic signed [35:0] quotient;

  always_comb begin
    scaled_numerator = 36'(s6_numerator) * $signed({1'b0, s6_recip});
    across           = s6_base + 16'(scaled_numerator >>> 16) + 16'(scaled_numerator[15]);
    dividend         = (18'(across) <<< $clog2(fit_phi_factor(SL))) + 18'(fit_phi_offset(SL));
    quotient         = 36'(dividend) * 36'(fit_phi_scale(SL));
  end

  always_ff @(posedge clk) begin
    result_valid  <= s6_valid;
    result_cell   <= s6_cell;
    result_fitted <= s6_found;
    result_t0     <= s6_found ? s6_k : '0;
    result_phi    <= s6_found ? 13'(quotient >>> fit_phi_shift(SL)) : '0;
  end

endmodule
