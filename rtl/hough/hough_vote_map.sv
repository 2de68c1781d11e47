// ----------------------------------------------------------------------
// hough_vote_map.sv  Word votes of one segment in one row
// ----------------------------------------------------------------------
module hough_vote_map #(
  parameter int ROW = 0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              valid,
  input  logic [2:0]        superlayer,
  input  logic [2:0]        fine,
  input  logic [2:0]        base_position,
  input  logic signed [6:0] base_word,
  input  logic              base_near,
  output logic [1:0]        bank_valid,
  output logic [1:0][3:0]   bank_address,
  output logic [1:0][2:0]   bank_position,
  output logic [1:0]        bank_pair
);

  // ----------------------------------------------------------------------
  // Row constants per superlayer
  // ----------------------------------------------------------------------
  // The unit splits phi + 508 into 48 * base_word + 8 * base_position + fine
  // once for all rows. The row offset is split the same way here, so a row
  // adds small fields and never divides by 6.
  function automatic int floor_div(int a, int b);
    return (a >= 0) ? a / b : -((-a + b - 1) / b);
  endfunction

  function automatic int offset_of(int sl);
    return int'(tsf_tables_pkg::vote_offset(sl, ROW));
  endfunction

  function automatic logic [14:0] fine_table();
    logic [14:0] t;
    t = '0;
    for (int sl = 0; sl < 5; sl++)
      t[3*sl +: 3] = 3'(offset_of(sl) - 8 * floor_div(offset_of(sl), 8));
    return t;
  endfunction

  function automatic logic [14:0] position_table();
    logic [14:0] t;
    int coarse;
    t = '0;
    for (int sl = 0; sl < 5; sl++) begin
      coarse = floor_div(offset_of(sl), 8);
      t[3*sl +: 3] = 3'(coarse - 6 * floor_div(coarse, 6));
    end
    return t;
  endfunction

  function automatic logic [14:0] word_table();
    logic [14:0] t;
    t = '0;
    for (int sl = 0; sl < 5; sl++)
      t[3*sl +: 3] = 3'(floor_div(floor_div(offset_of(sl), 8), 6));
    return t;
  endfunction

  localparam logic [14:0] FINE     = fine_table();
  localparam logic [14:0] POSITION = position_table();
  localparam logic [14:0] WORD     = word_table();

  // ----------------------------------------------------------------------
  // Bin of the vote and its word range, registered before the bank split
  // ----------------------------------------------------------------------
  logic              usable;
  logic [2:0]        fine_offset;
  logic [2:0]        position_offset;
  logic signed [2:0] word_offset;
  logic              fine_carry;
  logic [3:0]        position_sum;
  logic              wrap;
  logic [2:0]        position;
  logic signed [6:0] word_low;
  logic signed [6:0] word;

  // Both word candidates are formed beside the position sum, so the wrap
  // only selects between them.
  always_comb begin
    usable          = valid && base_near && superlayer < 3'd5;
    fine_offset     = FINE[3*superlayer +: 3];
    position_offset = POSITION[3*superlayer +: 3];
    word_offset     = WORD[3*superlayer +: 3];
    fine_carry      = {1'b0, fine} + {1'b0, fine_offset} >= 4'd8;
    position_sum    = {1'b0, base_position} + {1'b0, position_offset} + {3'b0, fine_carry};
    wrap            = position_sum >= 4'd6;
    position        = wrap ? 3'(position_sum - 4'd6) : position_sum[2:0];
    word_low        = base_word + 7'(word_offset);
    word            = wrap ? word_low + 7'sd1 : word_low;
  end

  logic              usable_held;
  logic [2:0]        position_held;
  logic [4:0]        word_held;
  logic              in_range;
  logic              last_word;
  logic              before_first;

  always_ff @(posedge clk) begin
    if (rst)
      usable_held <= 1'b0;
    else
      usable_held <= usable;
    position_held <= position;
    word_held     <= word[4:0];
    in_range      <= word >= 7'sd0 && word <= 7'sd20;
    last_word     <= word == 7'sd21;
    before_first  <= word == -7'sd1;
  end

  // ----------------------------------------------------------------------
  // Word votes per bank
  // ----------------------------------------------------------------------
  logic [3:0] next_address;

  always_comb begin
    bank_valid    = '0;
    bank_address  = '0;
    bank_position = '0;
    bank_pair     = '0;
    next_address  = word_held[4:1] + 4'(word_held[0]);

    if (usable_held && position_held <= 3'd4) begin
      if (in_range || (last_word && position_held <= 3'd1)) begin
        bank_valid[word_held[0]]    = 1'b1;
        bank_address[word_held[0]]  = word_held[4:1];
        bank_position[word_held[0]] = position_held;
        bank_pair[word_held[0]]     = in_range || position_held == 3'd0;
      end
    end else if (usable_held) begin
      if (in_range) begin
        bank_valid[word_held[0]]    = 1'b1;
        bank_address[word_held[0]]  = word_held[4:1];
        bank_position[word_held[0]] = 3'd5;
      end
      if (in_range || before_first) begin
        bank_valid[!word_held[0]]   = 1'b1;
        bank_address[!word_held[0]] = next_address;
        bank_position[!word_held[0]] = 3'd0;
      end
    end
  end

endmodule
