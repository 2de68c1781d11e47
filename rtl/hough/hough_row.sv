// ----------------------------------------------------------------------
// hough_row.sv  One curvature row, two vote banks
// ----------------------------------------------------------------------
module hough_row #(
  parameter int ROW        = 0,
  parameter int LIST_DEPTH = 6
) (
  input  logic                           clk,
  input  logic                           rst,

  // segment slots, split by the unit
  input  logic                           window_first,
  input  logic                           window_last,
  input  logic                           pass_parity,
  input  logic [1:0]                     segment_valid,
  input  logic [1:0][2:0]                segment_superlayer,
  input  logic [1:0][2:0]                segment_fine,
  input  logic [1:0][2:0]                segment_position,
  input  logic [1:0][6:0]                segment_word,
  input  logic [1:0]                     segment_near,

  // drops summed over both banks
  output logic [1:0]                     queue_full_drops,
  output logic [2:0]                     window_end_drops,
  output logic [2:0]                     list_full_drops,

  // lists of the finished pass
  output logic [1:0][2:0]                frozen_count,
  output logic [1:0][LIST_DEPTH-1:0][10:0] frozen_entries
);

  // ----------------------------------------------------------------------
  // Local copy of the segment slots
  // ----------------------------------------------------------------------
  logic              first_local;
  logic              last_local;
  logic              parity_local;
  logic [1:0]        valid_local;
  logic [1:0][2:0]   superlayer_local;
  logic [1:0][2:0]   fine_local;
  logic [1:0][2:0]   position_local;
  logic [1:0][6:0]   word_local;
  logic [1:0]        near_local;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_local <= 1'b0;
      last_local  <= 1'b0;
      valid_local <= '0;
    end else begin
      first_local <= window_first;
      last_local  <= window_last;
      valid_local <= segment_valid;
    end
    parity_local     <= pass_parity;
    superlayer_local <= segment_superlayer;
    fine_local       <= segment_fine;
    position_local   <= segment_position;
    word_local       <= segment_word;
    near_local       <= segment_near;
  end

  // ----------------------------------------------------------------------
  // Word votes
  // ----------------------------------------------------------------------
  logic [1:0][1:0]      map_valid;
  logic [1:0][1:0][3:0] map_address;
  logic [1:0][1:0][2:0] map_position;
  logic [1:0][1:0]      map_pair;

  for (genvar slot = 0; slot < 2; slot++) begin : slots
    hough_vote_map #(.ROW(ROW)) vote_map (
      .clk           (clk),
      .rst           (rst),
      .valid         (valid_local[slot]),
      .superlayer    (superlayer_local[slot]),
      .fine          (fine_local[slot]),
      .base_position (position_local[slot]),
      .base_word     (word_local[slot]),
      .base_near     (near_local[slot]),
      .bank_valid    (map_valid[slot]),
      .bank_address  (map_address[slot]),
      .bank_position (map_position[slot]),
      .bank_pair     (map_pair[slot])
    );
  end

  logic              first_map;
  logic              last_map;
  logic              parity_map;
  logic              first_queue;
  logic              last_queue;
  logic              parity_queue;
  logic [1:0][1:0]      arrival_valid;
  logic [1:0][1:0][3:0] arrival_address;
  logic [1:0][1:0][2:0] arrival_position;
  logic [1:0][1:0]      arrival_pair;
  logic [1:0][2:0]      superlayer_map;
  logic [1:0][2:0]      arrival_superlayer;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_map     <= 1'b0;
      last_map      <= 1'b0;
      first_queue   <= 1'b0;
      last_queue    <= 1'b0;
      arrival_valid <= '0;
    end else begin
      first_map   <= first_local;
      last_map    <= last_local;
      first_queue <= first_map;
      last_queue  <= last_map;
      for (int bank = 0; bank < 2; bank++)
        for (int slot = 0; slot < 2; slot++)
          arrival_valid[bank][slot] <= map_valid[slot][bank];
    end
    parity_map   <= parity_local;
    parity_queue <= parity_map;
    for (int bank = 0; bank < 2; bank++)
      for (int slot = 0; slot < 2; slot++) begin
        arrival_address[bank][slot]  <= map_address[slot][bank];
        arrival_position[bank][slot] <= map_position[slot][bank];
        arrival_pair[bank][slot]     <= map_pair[slot][bank];
      end
    superlayer_map     <= superlayer_local;
    arrival_superlayer <= superlayer_map;
  end

  // ----------------------------------------------------------------------
  // Banks A and B
  // ----------------------------------------------------------------------
  logic [1:0]      bank_queue_full;
  logic [1:0][1:0] bank_window_end;
  logic [1:0][1:0] bank_list_full;

  for (genvar bank = 0; bank < 2; bank++) begin : banks
    hough_bank #(.LIST_DEPTH(LIST_DEPTH)) vote_bank (
      .clk                (clk),
      .rst                (rst),
      .window_first       (first_queue),
      .window_last        (last_queue),
      .pass_parity        (parity_queue),
      .arrival_valid      (arrival_valid[bank]),
      .arrival_address    (arrival_address[bank]),
      .arrival_position   (arrival_position[bank]),
      .arrival_pair       (arrival_pair[bank]),
      .arrival_superlayer (arrival_superlayer),
      .queue_full_drop    (bank_queue_full[bank]),
      .window_end_drops   (bank_window_end[bank]),
      .list_full_drops    (bank_list_full[bank]),
      .frozen_count       (frozen_count[bank]),
      .frozen_entries     (frozen_entries[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_full_drops <= '0;
      window_end_drops <= '0;
      list_full_drops  <= '0;
    end else begin
      queue_full_drops <= {1'b0, bank_queue_full[0]} + {1'b0, bank_queue_full[1]};
      window_end_drops <= {1'b0, bank_window_end[0]} + {1'b0, bank_window_end[1]};
      list_full_drops  <= {1'b0, bank_list_full[0]} + {1'b0, bank_list_full[1]};
    end
  end

endmodule
