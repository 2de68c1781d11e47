// ----------------------------------------------------------------------
// hough_row.sv  One curvature row, two vote banks
// ----------------------------------------------------------------------
module hough_row #(
  parameter int ROW = 0
) (
  input  logic                 clk,
  input  logic                 rst,

  // segment slots, split by the unit, one cycle ahead of the maps
  input  logic                 window_first,
  input  logic                 window_last,
  input  logic                 pass_parity,
  input  logic [1:0]           segment_valid,
  input  logic [1:0][2:0]      segment_superlayer,
  input  logic [1:0][2:0]      segment_fine,
  input  logic [1:0][2:0]      segment_position,
  input  logic [1:0][6:0]      segment_word,
  input  logic [1:0]           segment_near,

  // drops of both banks
  output logic [1:0]           queue_full_drops,
  output logic [1:0][1:0]      window_end_drops,
  output logic [1:0]           list_full_drops,

  // listed cells of banks A and B
  output logic [1:0]           listed_valid,
  output logic [1:0][3:0]      listed_address,
  output logic [1:0][2:0]      listed_position,
  output logic [1:0][4:0]      listed_mask
);

  // ----------------------------------------------------------------------
  // Word votes
  // ----------------------------------------------------------------------
  logic [1:0][1:0]      map_valid;
  logic [1:0][1:0][3:0] map_address;
  logic [1:0][1:0][2:0] map_position;
  logic [1:0][1:0]      map_pair;
  logic [1:0][2:0]      map_superlayer;
  logic                 map_first;
  logic                 map_last;
  logic                 map_parity;

  for (genvar slot = 0; slot < 2; slot++) begin : slots
    hough_vote_map #(.ROW(ROW)) vote_map (
      .clk           (clk),
      .rst           (rst),
      .valid         (segment_valid[slot]),
      .superlayer    (segment_superlayer[slot]),
      .fine          (segment_fine[slot]),
      .base_position (segment_position[slot]),
      .base_word     (segment_word[slot]),
      .base_near     (segment_near[slot]),
      .bank_valid    (map_valid[slot]),
      .bank_address  (map_address[slot]),
      .bank_position (map_position[slot]),
      .bank_pair     (map_pair[slot])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      map_first <= 1'b0;
      map_last  <= 1'b0;
    end else begin
      map_first <= window_first;
      map_last  <= window_last;
    end
    map_parity     <= pass_parity;
    map_superlayer <= segment_superlayer;
  end

  // ----------------------------------------------------------------------
  // Banks A and B
  // ----------------------------------------------------------------------
  for (genvar bank = 0; bank < 2; bank++) begin : banks
    logic [1:0]      arrival_valid;
    logic [1:0][3:0] arrival_address;
    logic [1:0][2:0] arrival_position;
    logic [1:0]      arrival_pair;

    for (genvar slot = 0; slot < 2; slot++) begin : arrivals
      assign arrival_valid[slot]    = map_valid[slot][bank];
      assign arrival_address[slot]  = map_address[slot][bank];
      assign arrival_position[slot] = map_position[slot][bank];
      assign arrival_pair[slot]     = map_pair[slot][bank];
    end

    hough_bank vote_bank (
      .clk                (clk),
      .rst                (rst),
      .window_first       (map_first),
      .window_last        (map_last),
      .pass_parity        (map_parity),
      .arrival_valid      (arrival_valid),
      .arrival_address    (arrival_address),
      .arrival_position   (arrival_position),
      .arrival_pair       (arrival_pair),
      .arrival_superlayer (map_superlayer),
      .queue_full_drop    (queue_full_drops[bank]),
      .window_end_drops   (window_end_drops[bank]),
      .list_full_drop     (list_full_drops[bank]),
      .listed_valid       (listed_valid[bank]),
      .listed_address     (listed_address[bank]),
      .listed_position    (listed_position[bank]),
      .listed_mask        (listed_mask[bank])
    );
  end

endmodule
