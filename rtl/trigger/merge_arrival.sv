// ----------------------------------------------------------------------
// merge_arrival.sv  Peak list, same-track tests and track decisions
// ----------------------------------------------------------------------
module merge_arrival
  import merge_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 peak0_valid,
  input  logic [27:5]          peak0_word,
  input  logic                 peak1_valid,
  input  logic [27:5]          peak1_word,
  input  logic                 peak_last,
  input  logic                 pass_valid,
  input  logic                 forget,

  output logic [1:0]           arrive,
  output logic [1:0][3:0]      arrive_index,
  output logic                 arrive_error,

  output logic [1:0]           decide,
  output logic [1:0][3:0]      decide_index,
  output logic [1:0]           candidate,
  output logic                 decide_first,
  output logic                 decide_last,
  output logic                 stream_ok,
  output logic [4:0]           candidates_next,
  output logic [4:0]           duplicates_next,
  output logic [4:0]           repeats_next,
  output logic [4:0]           not_owned_next
);

  localparam int N = MAX_PEAKS;

  // ----------------------------------------------------------------------
  // Arrival
  // ----------------------------------------------------------------------
  // Peak n of a pass takes list entry n, counted from the end opposite to
  // the one the previous pass filled. A peak after the sixteenth, or a
  // peak in slot 1 without one in slot 0, spoils the pass.
  logic [4:0]      index;
  logic            direction;
  logic            clean;
  logic            spoiled;
  logic            fresh;
  logic            spoil_now;
  logic            ok_now;
  logic [1:0][3:0] entry;
  logic [N-1:0]    written;
  logic [N-1:0]    first_entry;
  point_t [1:0]    point;
  logic [1:0]      five;
  logic [1:0]      owned;

  always_comb begin
    arrive[0]       = peak0_valid && !index[4];
    arrive[1]       = peak0_valid && peak1_valid && index < 5'd15;
    arrive_index[0] = index[3:0];
    arrive_index[1] = index[3:0] + 4'd1;
    spoil_now       = (peak0_valid && index[4]) || (peak1_valid && !arrive[1]);
    arrive_error    = spoil_now;
    ok_now          = pass_valid && clean && !spoiled && !spoil_now;

    point[0] = point_of(peak0_word[27:18], peak0_word[17:10]);
    point[1] = point_of(peak1_word[27:18], peak1_word[17:10]);
    five     = {&peak1_word[9:5], &peak0_word[9:5]};
    owned    = {peak1_word[27:25] != 3'(OWNED_LOW / 128) - 3'd1 && peak1_word[27:25] != 3'(OWNED_HIGH / 128),
                peak0_word[27:25] != 3'(OWNED_LOW / 128) - 3'd1 && peak0_word[27:25] != 3'(OWNED_HIGH / 128)};

    written = '0;
    for (int slot = 0; slot < 2; slot++) begin
      entry[slot] = direction ? 4'd15 - arrive_index[slot] : arrive_index[slot];
      if (arrive[slot])
        written[entry[slot]] = 1'b1;
    end
    first_entry = arrive[0] ? N'(1) << entry[0] : '0;
  end

  // ----------------------------------------------------------------------
  // List of this pass's peaks and the previous pass's tracks
  // ----------------------------------------------------------------------
  probe_t [N-1:0] list;
  logic [N-1:0] list_five;
  logic [N-1:0] current;
  logic [N-1:0] previous;
  logic [N-1:0] track;

  logic [N-1:0] same0;
  logic [N-1:0] same1;
  near_t        pair_window;
  logic         pair;

  for (genvar s = 0; s < N; s++) begin : tester
    merge_check check0 (
      .entry      (list[s]),
      .entry_five (list_five[s]),
      .point      (point[0]),
      .point_five (five[0]),
      .same       (same0[s])
    );
    merge_check check1 (
      .entry      (list[s]),
      .entry_five (list_five[s]),
      .point      (point[1]),
      .point_five (five[1]),
      .same       (same1[s])
    );
  end

  always_comb begin
    pair_window = near_points(point[1], point[0]);
    pair        = pair_window.box || (pair_window.ridge && (five[0] || !five[1]));
  end

  // The two peaks of a cycle take entries of opposite parity, so each
  // entry is written from one bus and needs no multiplexer of its own.
  probe_t [1:0] bus;
  logic [1:0]   bus_five;
  logic         swap;

  always_comb begin
    swap        = entry[0][0];
    bus[0]      = probe_of(point[swap]);
    bus[1]      = probe_of(point[!swap]);
    bus_five[0] = five[swap];
    bus_five[1] = five[!swap];
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++)
      if (written[e]) begin
        list[e]      <= bus[e % 2];
        list_five[e] <= bus_five[e % 2];
      end

    if (reset) begin
      current  <= '0;
      previous <= '0;
    end else if (peak_last) begin
      current  <= '0;
      previous <= ok_now ? current | written : '0;
    end else begin
      current  <= current | written;
      previous <= forget ? '0 : previous & ~written;
    end
  end

  always_ff @(posedge clk)
    if (reset) begin
      index     <= '0;
      direction <= 1'b0;
      clean     <= 1'b0;
      spoiled   <= 1'b0;
      fresh     <= 1'b1;
    end else if (peak_last) begin
      index     <= '0;
      direction <= !direction;
      clean     <= 1'b1;
      spoiled   <= 1'b0;
      fresh     <= 1'b1;
    end else begin
      index   <= index + 5'(arrive[0]) + 5'(arrive[1]);
      spoiled <= spoiled || spoil_now;
      if (arrive[0])
        fresh <= 1'b0;
    end

  // ----------------------------------------------------------------------
  // Test results, classed by the list as the peaks saw it
  // ----------------------------------------------------------------------
  // Slot 1 never sees the previous track whose entry slot 0 takes in the
  // same cycle, and the forget of an empty frame slot applies at once.
  logic [1:0]      present;
  logic [1:0][3:0] present_entry;
  logic [1:0][3:0] present_index;
  logic [1:0]      present_owned;
  logic [N-1:0]    own0;
  logic [N-1:0]    own1;
  logic [N-1:0]    old0;
  logic [N-1:0]    old1;
  logic            pair_held;
  logic            first;
  logic            last;

  always_ff @(posedge clk) begin
    if (reset) begin
      present <= '0;
      first   <= 1'b0;
      last    <= 1'b0;
    end else begin
      present <= arrive;
      first   <= fresh && (arrive[0] || peak_last);
      last    <= peak_last;
    end
    present_entry <= entry;
    present_index <= arrive_index;
    present_owned <= owned;
    own0          <= same0 & current;
    own1          <= same1 & current;
    old0          <= forget ? '0 : same0 & previous;
    old1          <= forget ? '0 : same1 & previous & ~first_entry;
    pair_held     <= pair;
    if (peak_last)
      stream_ok <= ok_now;
  end

  // ----------------------------------------------------------------------
  // Decisions
  // ----------------------------------------------------------------------
  logic [1:0] kept;
  logic [1:0] repeated;
  logic [4:0] candidates_count;
  logic [4:0] duplicates_count;
  logic [4:0] repeats_count;
  logic [4:0] not_owned_count;

  always_comb begin
    kept[0]     = present[0] && (own0 & track) == '0;
    kept[1]     = present[1] && (own1 & track) == '0 && !(pair_held && kept[0]);
    repeated[0] = (old0 & track) != '0;
    repeated[1] = (old1 & track) != '0;
    for (int slot = 0; slot < 2; slot++)
      candidate[slot] = kept[slot] && !repeated[slot] && present_owned[slot];

    decide       = present;
    decide_index = present_index;
    decide_first = first;
    decide_last  = last;

    candidates_next = (first ? 5'd0 : candidates_count) + 5'(candidate[0]) + 5'(candidate[1]);
    duplicates_next = (first ? 5'd0 : duplicates_count) + 5'(present[0] && !kept[0])
                                                         + 5'(present[1] && !kept[1]);
    repeats_next    = (first ? 5'd0 : repeats_count) + 5'(kept[0] && repeated[0])
                                                      + 5'(kept[1] && repeated[1]);
    not_owned_next  = (first ? 5'd0 : not_owned_count)
                    + 5'(kept[0] && !repeated[0] && !present_owned[0])
                    + 5'(kept[1] && !repeated[1] && !present_owned[1]);
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++)
      if (present[slot])
        track[present_entry[slot]] <= kept[slot];
    if (reset) begin
      candidates_count <= '0;
      duplicates_count <= '0;
      repeats_count    <= '0;
      not_owned_count  <= '0;
    end else begin
      candidates_count <= candidates_next;
      duplicates_count <= duplicates_next;
      repeats_count    <= repeats_next;
      not_owned_count  <= not_owned_next;
    end
  end

endmodule
