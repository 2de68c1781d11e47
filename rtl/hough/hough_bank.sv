// ----------------------------------------------------------------------
// hough_bank.sv  One vote bank with queue, block RAM and list
// ----------------------------------------------------------------------
module hough_bank #(
  parameter int LIST_DEPTH = 6,
  parameter int VOTE_QUEUE = 4
) (
  input  logic                         clk,
  input  logic                         rst,

  // queue stage timing
  input  logic                         window_first,
  input  logic                         window_last,
  input  logic                         pass_parity,

  // word votes of the two bus slots
  input  logic [1:0]                   arrival_valid,
  input  logic [1:0][3:0]              arrival_address,
  input  logic [1:0][2:0]              arrival_position,
  input  logic [1:0]                   arrival_pair,
  input  logic [1:0][2:0]              arrival_superlayer,

  // drops, five cycles after the queue stage
  output logic                         queue_full_drop,
  output logic [1:0]                   window_end_drops,
  output logic [1:0]                   list_full_drops,

  // list of the finished pass, new six cycles after the last queue cycle
  output logic [2:0]                   frozen_count,
  output logic [LIST_DEPTH-1:0][10:0]  frozen_entries
);

  localparam int ITEM = 11;

  function automatic logic [ITEM-1:0] item_of(logic [3:0] address, logic [2:0] position,
                                               logic pair, logic [2:0] superlayer);
    return {superlayer, pair, position, address};
  endfunction

  // ----------------------------------------------------------------------
  // Queue stage
  // ----------------------------------------------------------------------
  // Holds at most VOTE_QUEUE - 1 items between cycles, because one item
  // leaves in every cycle that has one.
  logic [1:0]                  queue_count;
  logic [2:0][ITEM-1:0]        queue;
  logic [9:0]                  touched;

  logic [ITEM-1:0]             first_item;
  logic [ITEM-1:0]             second_item;
  logic                        drop_now;
  logic [2:0]                  total;
  logic                        perform;
  logic [ITEM-1:0]             head;
  logic [3:0][ITEM-1:0]        waiting;
  logic [1:0]                  remaining;
  logic [9:0]                  touched_now;

  always_comb begin
    first_item  = arrival_valid[0]
                ? item_of(arrival_address[0], arrival_position[0], arrival_pair[0], arrival_superlayer[0])
                : item_of(arrival_address[1], arrival_position[1], arrival_pair[1], arrival_superlayer[1]);
    second_item = item_of(arrival_address[1], arrival_position[1], arrival_pair[1], arrival_superlayer[1]);
    drop_now    = &arrival_valid && queue_count == 2'(VOTE_QUEUE - 1);
    total       = {1'b0, queue_count} + {2'b0, arrival_valid[0]} + {2'b0, arrival_valid[1]}
                - {2'b0, drop_now};
    perform     = total != 3'd0;
    head        = queue_count != 2'd0 ? queue[0] : first_item;

    for (int k = 0; k < 4; k++) begin
      if (k < 3 && k < queue_count)
        waiting[k] = queue[k];
      else if (k == int'(queue_count))
        waiting[k] = first_item;
      else
        waiting[k] = second_item;
    end
    remaining   = perform ? 2'(total - 3'd1) : 2'd0;
    touched_now = window_first ? '0 : touched;
  end

  logic              vote1_valid;
  logic [ITEM-1:0]   vote1_item;
  logic              vote1_fresh;
  logic              vote1_buffer;
  logic [1:0]        window_end_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      touched     <= '0;
      vote1_valid <= 1'b0;
    end else begin
      queue_count <= window_last ? 2'd0 : remaining;
      touched     <= touched_now | (perform ? 10'(1) << head[3:0] : 10'd0);
      vote1_valid <= perform;
    end
    for (int k = 0; k < 3; k++)
      queue[k] <= waiting[k+1];
    vote1_item   <= head;
    vote1_fresh  <= !touched_now[head[3:0]];
    vote1_buffer <= pass_parity;
  end

  assign window_end_now = window_last ? remaining : 2'd0;

  // ----------------------------------------------------------------------
  // Read stage
  // ----------------------------------------------------------------------
  logic              vote2_valid;
  logic [ITEM-1:0]   vote2_item;
  logic              vote2_buffer;
  logic              vote2_forward;
  logic              vote2_memory;
  logic [35:0]       memory_data;
  logic [34:0]       merged;

  hough_ebr banks_memory (
    .clk           (clk),
    .write_enable  (vote2_valid),
    .write_address ({vote2_buffer, vote2_item[3:0]}),
    .write_data    ({1'b0, merged}),
    .read_address  ({vote1_buffer, vote1_item[3:0]}),
    .read_data     (memory_data)
  );

  always_ff @(posedge clk) begin
    if (rst)
      vote2_valid <= 1'b0;
    else
      vote2_valid <= vote1_valid;
    vote2_item    <= vote1_item;
    vote2_buffer  <= vote1_buffer;
    vote2_forward <= vote1_valid && vote2_valid && vote1_buffer == vote2_buffer
                  && vote1_item[3:0] == vote2_item[3:0];
    vote2_memory  <= !vote1_fresh;
  end

  // ----------------------------------------------------------------------
  // Merge stage
  // ----------------------------------------------------------------------
  // The previous vote on the same word is written in the cycle that this
  // vote's address is read, so its merged word is taken instead of the
  // block RAM output.
  logic [34:0]       vote_bits;
  logic [34:0]       settled;
  logic [34:0]       former;
  logic [6:0]        positions;
  logic [6:0]        raised_now;

  always_comb begin
    positions = 7'(1) << vote2_item[6:4];
    if (vote2_item[7])
      positions = positions | (positions << 1);
    for (int bin = 0; bin < 7; bin++)
      for (int sl = 0; sl < 5; sl++)
        vote_bits[5*bin + sl] = positions[bin] && vote2_item[10:8] == 3'(sl);
    former = vote2_forward ? settled : (vote2_memory ? memory_data[34:0] : 35'd0);
    merged = former | vote_bits;
    for (int bin = 0; bin < 7; bin++)
      raised_now[bin] = positions[bin] && !former[5*bin + 32'(vote2_item[10:8])];
  end

  logic              vote3_valid;
  logic [ITEM-1:0]   vote3_item;
  logic [6:0]        raised;

  always_ff @(posedge clk) begin
    if (rst)
      vote3_valid <= 1'b0;
    else
      vote3_valid <= vote2_valid;
    vote3_item <= vote2_item;
    settled    <= merged;
    raised     <= raised_now;
  end

  // ----------------------------------------------------------------------
  // List stage
  // ----------------------------------------------------------------------
  logic [3:0]                  first_delay;
  logic [3:0]                  last_delay;
  logic                        list_first;
  logic                        list_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_delay <= '0;
      last_delay  <= '0;
    end else begin
      first_delay <= {first_delay[2:0], window_first};
      last_delay  <= {last_delay[2:0], window_last};
    end
  end

  assign list_first = first_delay[3];
  assign list_last  = last_delay[3];

  // A vote raises a bin when its superlayer bit was clear, so a bin is
  // listed on the vote that takes it from three to four. A bin dropped for
  // a full list is never raised to four again and needs no record.
  logic [6:0]                  reached_four;
  logic [6:0]                  reached_five;
  logic [4:0]                  mask_low;
  logic [4:0]                  mask_high;
  logic                        found_low;
  logic                        found_high;
  logic [2:0]                  missing_low;
  logic [2:0]                  missing_high;

  always_comb begin
    for (int bin = 0; bin < 7; bin++) begin
      reached_four[bin] = vote3_valid && raised[bin] && $countones(settled[5*bin +: 5]) == 4;
      reached_five[bin] = vote3_valid && raised[bin] && &settled[5*bin +: 5];
    end
    found_low  = '0;
    found_high = '0;
    mask_low   = '0;
    mask_high  = '0;
    case (vote3_item[6:4])
      3'd0: begin found_low = reached_four[0]; found_high = reached_four[1]; mask_low = settled[0 +: 5];  mask_high = settled[5 +: 5];  end
      3'd1: begin found_low = reached_four[1]; found_high = reached_four[2]; mask_low = settled[5 +: 5];  mask_high = settled[10 +: 5]; end
      3'd2: begin found_low = reached_four[2]; found_high = reached_four[3]; mask_low = settled[10 +: 5]; mask_high = settled[15 +: 5]; end
      3'd3: begin found_low = reached_four[3]; found_high = reached_four[4]; mask_low = settled[15 +: 5]; mask_high = settled[20 +: 5]; end
      3'd4: begin found_low = reached_four[4]; found_high = reached_four[5]; mask_low = settled[20 +: 5]; mask_high = settled[25 +: 5]; end
      3'd5: begin found_low = reached_four[5]; found_high = reached_four[6]; mask_low = settled[25 +: 5]; mask_high = settled[30 +: 5]; end
      default: begin found_low = reached_four[6]; mask_low = settled[30 +: 5]; end
    endcase
    missing_low  = '0;
    missing_high = '0;
    for (int sl = 0; sl < 5; sl++) begin
      if (!mask_low[sl])
        missing_low = 3'(sl);
      if (!mask_high[sl])
        missing_high = 3'(sl);
    end
  end

  logic [3:0]        address;
  logic [2:0]        position;
  logic              new_low;
  logic              new_high;
  logic [6:0]        five_at;
  logic [2:0]        missing_first;
  logic [2:0]        missing_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      new_low  <= 1'b0;
      new_high <= 1'b0;
      five_at  <= '0;
    end else begin
      new_low  <= found_low;
      new_high <= found_high;
      five_at  <= reached_five;
    end
    address        <= vote3_item[3:0];
    position       <= vote3_item[6:4];
    missing_first  <= missing_low;
    missing_second <= missing_high;
  end

  logic [2:0]                  list_count;
  logic [LIST_DEPTH-1:0][10:0] entries;
  logic [2:0]                  count_now;
  logic                        put_low;
  logic                        put_high;
  logic                        lost_low;
  logic                        lost_high;
  logic [2:0]                  count_after;
  logic [LIST_DEPTH-1:0]       write_low;
  logic [LIST_DEPTH-1:0]       write_high;
  logic [LIST_DEPTH-1:0]       set_five;

  // Slot compares come from registers only, so the append decision is a
  // few gates deep.
  always_comb begin
    count_now   = list_first ? 3'd0 : list_count;
    put_low     = new_low && count_now < 3'(LIST_DEPTH);
    lost_low    = new_low && !put_low;
    count_after = count_now + {2'b0, put_low};
    put_high    = new_high && (put_low ? count_now < 3'(LIST_DEPTH - 1) : count_now < 3'(LIST_DEPTH));
    lost_high   = new_high && !put_high;

    for (int e = 0; e < LIST_DEPTH; e++) begin
      write_low[e]  = put_low && e == int'(count_now);
      write_high[e] = put_high && (put_low ? e == int'(count_now) + 1 : e == int'(count_now));
      set_five[e]   = e < int'(count_now) && entries[e][10:7] == address && five_at[entries[e][6:4]];
    end
  end

  // Entries are {address, position, missing superlayer, five}. The finished
  // list is copied from the registers one cycle after the last update.
  logic              freeze;
  logic [3:0]        queue_full_delay;
  logic [3:0][1:0]   window_end_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      list_count       <= '0;
      frozen_count     <= '0;
      freeze           <= 1'b0;
      queue_full_delay <= '0;
      window_end_delay <= '0;
      queue_full_drop  <= 1'b0;
      window_end_drops <= '0;
      list_full_drops  <= '0;
    end else begin
      list_count       <= count_after + {2'b0, put_high};
      freeze           <= list_last;
      if (freeze)
        frozen_count <= list_count;
      queue_full_delay <= {queue_full_delay[2:0], drop_now};
      window_end_delay <= {window_end_delay[2:0], window_end_now};
      queue_full_drop  <= queue_full_delay[3];
      window_end_drops <= window_end_delay[3];
      list_full_drops  <= {1'b0, lost_low} + {1'b0, lost_high};
    end
    for (int e = 0; e < LIST_DEPTH; e++) begin
      if (write_low[e] || write_high[e])
        entries[e] <= {address, position + 3'(write_high[e]),
                       write_high[e] ? missing_second : missing_first, 1'b0};
      else if (set_five[e])
        entries[e][0] <= 1'b1;
    end
    if (freeze)
      frozen_entries <= entries;
  end

endmodule
