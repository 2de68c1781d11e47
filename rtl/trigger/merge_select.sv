// ----------------------------------------------------------------------
// merge_select.sv  Sort keys, candidate flags and pT ranks
// ----------------------------------------------------------------------
module merge_select
  import merge_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,

  input  logic [1:0]                 arrive,
  input  logic [1:0][3:0]            arrive_index,
  input  sort_key_t [1:0]            arrive_key,

  input  logic [1:0]                 decide,
  input  logic [1:0][3:0]            decide_index,
  input  logic [1:0]                 candidate,
  input  logic                       decide_first,

  output logic [MAX_PEAKS-1:0]       valid_next,
  output logic [MAX_PEAKS-1:0][3:0]  rank_next
);

  localparam int N = MAX_PEAKS;

  // ----------------------------------------------------------------------
  // Keys by arrival
  // ----------------------------------------------------------------------
  // Slot 0 and slot 1 take entries of opposite parity, so each entry is
  // written from one bus.
  sort_key_t [N-1:0] keys;
  sort_key_t [1:0] key;
  sort_key_t [1:0] bus;
  logic [N-1:0]    written;

  always_comb begin
    bus[0]  = arrive_key[arrive_index[0][0]];
    bus[1]  = arrive_key[!arrive_index[0][0]];
    written = '0;
    for (int slot = 0; slot < 2; slot++)
      if (arrive[slot])
        written[arrive_index[slot]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++)
      if (written[e])
        keys[e] <= bus[e % 2];
    key <= arrive_key;
  end

  // ----------------------------------------------------------------------
  // Compare with the earlier peaks of the pass
  // ----------------------------------------------------------------------
  // ahead: entry e goes before the new peak (an equal key came first);
  // behind: the new peak goes before entry e. The compare is written as a
  // subtraction, which maps to the carry chain alone; a plain <= also
  // built an equality test in LUTs.
  logic [N-1:0]    valid;
  logic [N-1:0]    ahead_now [2];
  logic [N-1:0]    behind [2];
  logic [1:0]      placing;
  logic [1:0][3:0] place;

  always_comb
    for (int slot = 0; slot < 2; slot++)
      for (int e = 0; e < N; e++) begin
        logic        earlier;
        logic        no_later;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [18:0] step;
        /* verilator lint_on UNUSEDSIGNAL */
        earlier  = 4'(e) < decide_index[slot];
        step     = {1'b0, key[slot]} - {1'b0, keys[e]};
        no_later = !step[18];
        ahead_now[slot][e] = earlier && no_later;
      end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++)
      for (int e = 0; e < N; e++)
        behind[slot][e] <= 4'(e) < decide_index[slot] && !ahead_now[slot][e];
    place <= decide_index;
    if (reset)
      placing <= '0;
    else
      placing <= decide & candidate;
  end

  always_comb begin
    valid_next = decide_first ? '0 : valid;
    for (int slot = 0; slot < 2; slot++)
      if (decide[slot])
        valid_next[decide_index[slot]] = candidate[slot];
  end

  always_ff @(posedge clk)
    if (reset)
      valid <= '0;
    else
      valid <= valid_next;

  // ----------------------------------------------------------------------
  // Ranks
  // ----------------------------------------------------------------------
  // The candidates ahead of a new peak are counted with the flags of the
  // earlier cycles. The other peak of its own cycle is decided in the
  // same step, so it is left out here and added in the rank step.
  logic [1:0][3:0]   ahead_count;
  logic              partner_ahead;
  logic [N-1:0][3:0] rank;
  logic [1:0][3:0]   fresh_rank;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      logic [N-1:0] counted;
      counted = ahead_now[slot] & valid;
      if (slot == 1)
        counted[decide_index[0]] = 1'b0;
      ahead_count[slot] <= 4'(count_ones(counted));
    end
    partner_ahead <= ahead_now[1][decide_index[0]];
  end

  always_comb begin
    fresh_rank[0] = ahead_count[0] + 4'(placing[1] && behind[1][place[0]]);
    fresh_rank[1] = ahead_count[1] + 4'(placing[0] && partner_ahead);

    for (int e = 0; e < N; e++)
      if (placing[0] && 4'(e) == place[0])
        rank_next[e] = fresh_rank[0];
      else if (placing[1] && 4'(e) == place[1])
        rank_next[e] = fresh_rank[1];
      else
        rank_next[e] = rank[e] + 4'(placing[0] && behind[0][e]) + 4'(placing[1] && behind[1][e]);
  end

  always_ff @(posedge clk)
    rank <= rank_next;

  // Balanced sum of 16 bits
  function automatic logic [4:0] count_ones(logic [N-1:0] bits);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] fours;
    logic [1:0][3:0] eights;
    for (int i = 0; i < 8; i++)
      pairs[i] = {1'b0, bits[2 * i]} + {1'b0, bits[2 * i + 1]};
    for (int i = 0; i < 4; i++)
      fours[i] = {1'b0, pairs[2 * i]} + {1'b0, pairs[2 * i + 1]};
    for (int i = 0; i < 2; i++)
      eights[i] = {1'b0, fours[2 * i]} + {1'b0, fours[2 * i + 1]};
    return {1'b0, eights[0]} + {1'b0, eights[1]};
  endfunction

endmodule
