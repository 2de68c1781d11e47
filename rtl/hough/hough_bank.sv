// ----------------------------------------------------------------------
// hough_bank.sv  One vote bank with queue, block RAM and list
// ----------------------------------------------------------------------
module hough_bank (
  input  logic             clk,
  input  logic             rst,

  // queue stage timing
  input  logic             window_first,
  input  logic             window_last,
  input  logic             pass_parity,

  // word votes of the two bus slots
  input  logic [1:0]       arrival_valid,
  input  logic [1:0][3:0]  arrival_address,
  input  logic [1:0][2:0]  arrival_position,
  input  logic [1:0]       arrival_pair,
  input  logic [1:0][2:0]  arrival_superlayer,

  // drops, one cycle after the queue stage, three for the list
  output logic             queue_full_drop,
  output logic [1:0]       window_end_drops,
  output logic             list_full_drop,

  // listed cell, updated two cycles after the queue stage
  output logic             listed_valid,
  output logic [3:0]       listed_address,
  output logic [2:0]       listed_position,
  output logic [4:0]       listed_mask
);

  localparam int BINS  = 6;
  localparam int WIDTH = 5 * BINS;
  localparam int WORDS = 11;

  typedef struct packed {
    logic [2:0] superlayer;
    logic       pair;
    logic [2:0] position;
    logic [3:0] address;
  } item_t;

  // ----------------------------------------------------------------------
  // Queue stage
  // ----------------------------------------------------------------------
  // At most three items wait between cycles, because one item leaves in
  // every cycle that has one.
  item_t [1:0]       arrival;
  item_t [2:0]       queue;
  logic  [1:0]       queue_count;
  item_t             first_item;
  item_t             head;
  logic              drop_now;
  logic  [2:0]       total;
  logic              perform;
  logic  [1:0]       remaining;

  always_comb begin
    for (int slot = 0; slot < 2; slot++)
      arrival[slot] = {arrival_superlayer[slot], arrival_pair[slot], arrival_position[slot],
                       arrival_address[slot]};
    first_item = arrival_valid[0] ? arrival[0] : arrival[1];
    drop_now   = &arrival_valid && queue_count == 2'd3;
    total      = {1'b0, queue_count} + {2'b0, arrival_valid[0]} + {2'b0, arrival_valid[1]}
               - {2'b0, drop_now};
    perform    = total != 3'd0;
    head       = queue_count != 2'd0 ? queue[0] : first_item;
    remaining  = perform ? 2'(total - 3'd1) : 2'd0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      queue_count <= '0;
    else
      queue_count <= window_last ? 2'd0 : remaining;
    queue[0] <= queue_count >= 2'd2 ? queue[1] : (queue_count == 2'd1 ? first_item : arrival[1]);
    queue[1] <= queue_count == 2'd3 ? queue[2] : (queue_count == 2'd2 ? first_item : arrival[1]);
    queue[2] <= queue_count == 2'd3 ? first_item : arrival[1];
  end

  // ----------------------------------------------------------------------
  // Read stage
  // ----------------------------------------------------------------------
  // The word flags are set one cycle after the vote. The vote still in
  // the merge stage is covered by forwarding, and the read of a word that
  // is new to the pass or forwarded returns zero.
  logic              vote1_valid;
  item_t             vote1;
  logic              vote1_buffer;
  logic [WORDS-1:0]  touched;
  logic              forward;
  logic              read_clear;

  always_comb begin
    forward    = vote1_valid && !window_first && vote1.address == head.address;
    read_clear = window_first || forward || !touched[head.address];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vote1_valid <= 1'b0;
      touched     <= '0;
    end else begin
      vote1_valid <= perform;
      for (int w = 0; w < WORDS; w++)
        if (window_first)
          touched[w] <= 1'b0;
        else if (vote1_valid && vote1.address == 4'(w))
          touched[w] <= 1'b1;
    end
    vote1        <= head;
    vote1_buffer <= pass_parity;
  end

  // ----------------------------------------------------------------------
  // Merge stage
  // ----------------------------------------------------------------------
  logic [35:0]       memory_data;
  logic [WIDTH-1:0]  settled;
  logic [WIDTH-1:0]  merged;
  logic [BINS-1:0]   covered;
  logic [4:0]        layer;

  hough_ebr banks_memory (
    .clk           (clk),
    .write_enable  (vote1_valid),
    .write_address ({vote1_buffer, vote1.address}),
    .write_data    (36'(merged)),
    .read_clear    (read_clear),
    .read_address  ({pass_parity, head.address}),
    .read_data     (memory_data)
  );

  always_comb begin
    for (int bin = 0; bin < BINS; bin++)
      covered[bin] = vote1.position == 3'(bin) || (vote1.pair && vote1.position == 3'(bin - 1));
    for (int sl = 0; sl < 5; sl++)
      layer[sl] = vote1.superlayer == 3'(sl);
    for (int bin = 0; bin < BINS; bin++)
      for (int sl = 0; sl < 5; sl++)
        merged[5*bin + sl] = memory_data[5*bin + sl] || settled[5*bin + sl] || (covered[bin] && layer[sl]);
  end

  // Only a forwarded word is kept, so the merge can OR it in unconditionally.
  logic              vote2_valid;
  logic [3:0]        vote2_address;
  logic [BINS-1:0]   vote2_covered;
  logic [4:0]        vote2_layer;
  logic [WIDTH-1:0]  vote2_word;

  always_ff @(posedge clk) begin
    if (rst)
      vote2_valid <= 1'b0;
    else
      vote2_valid <= vote1_valid;
    settled       <= perform && forward ? merged : '0;
    vote2_address <= vote1.address;
    vote2_covered <= covered;
    vote2_layer   <= layer;
    vote2_word    <= merged;
  end

  // ----------------------------------------------------------------------
  // List stage
  // ----------------------------------------------------------------------
  logic [1:0]        first_delay;
  logic              list_first;

  always_ff @(posedge clk)
    if (rst)
      first_delay <= '0;
    else
      first_delay <= {first_delay[0], window_first};

  assign list_first = first_delay[1];

  // A vote reaches a bin when it leaves it at four superlayers or more.
  // The list takes the lowest bin reached while it is empty and follows
  // that bin's mask after. Any other bin reached counts one drop.
  logic [BINS-1:0]   reached;
  logic [BINS-1:0]   lowest;
  logic              held;
  logic              on_listed;
  logic              take;
  logic              other;
  logic [4:0]        lowest_mask;
  logic [2:0]        lowest_position;

  always_comb begin
    for (int bin = 0; bin < BINS; bin++)
      reached[bin] = vote2_covered[bin] && $countones(vote2_word[5*bin +: 5]) >= 3'd4;
    lowest      = reached & ~(reached << 1);
    lowest_mask     = '0;
    lowest_position = '0;
    for (int bin = 0; bin < BINS; bin++)
      if (lowest[bin]) begin
        lowest_mask     |= vote2_word[5*bin +: 5];
        lowest_position |= 3'(bin);
      end
    held      = listed_valid && !list_first;
    on_listed = held && vote2_valid && listed_address == vote2_address && vote2_covered[listed_position];
    take      = !held && vote2_valid && |reached;
    other     = vote2_valid && |(take ? reached & ~lowest
                                      : reached & ~(BINS'(on_listed) << listed_position));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      listed_valid     <= 1'b0;
      queue_full_drop  <= 1'b0;
      window_end_drops <= '0;
      list_full_drop   <= 1'b0;
    end else begin
      listed_valid     <= held || take;
      queue_full_drop  <= drop_now;
      window_end_drops <= window_last ? remaining : 2'd0;
      list_full_drop   <= other;
    end
    if (take) begin
      listed_address  <= vote2_address;
      listed_position <= lowest_position;
      listed_mask     <= lowest_mask;
    end else if (on_listed) begin
      listed_mask <= listed_mask | vote2_layer;
    end
  end

endmodule
