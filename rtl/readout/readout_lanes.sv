// ----------------------------------------------------------------------
// readout_lanes.sv  Readout line words into the lane transmitters
// ----------------------------------------------------------------------
module readout_lanes #(
  parameter int OUTPUT_LATENCY = 36,
  parameter int EB_OFFSET      = 4,
  parameter int WRITE_LEAD     = 7
) (
  input  logic              clk,
  input  logic              count_valid,

  input  logic              row_strobe,
  input  logic [5:0]        row_crossing,
  input  logic [3:0][11:0]  row_payload,

  output logic              lane_write,
  output logic [5:0]        lane_crossing,
  output logic [3:0][13:0]  lane_words
);

  // Word time lags the core count by EB_OFFSET crossings and one cycle, so
  // the row of crossing x comes out in the core's crossing x+EB_OFFSET+2
  // and leaves the pins in board crossing x+OUTPUT_LATENCY. A transmitter
  // needs its word while the core count lies 2 to 14 crossings ahead of the
  // send, so every row waits in a ring and is written WRITE_LEAD crossings
  // ahead.
  localparam int DELAY = OUTPUT_LATENCY - EB_OFFSET - 2 - WRITE_LEAD;

  // ----------------------------------------------------------------------
  // Ring of rows
  // ----------------------------------------------------------------------
  logic [3:0][11:0] ring [32];
  logic [5:0]       send_crossing;
  logic [3:0][11:0] send_payload;
  logic [4:0]       filled;

  assign send_crossing = row_crossing[5:0] - 6'(DELAY);
  assign send_payload  = ring[send_crossing[4:0]];

  always_ff @(posedge clk)
    if (row_strobe)
      ring[row_crossing[4:0]] <= row_payload;

  always_ff @(posedge clk)
    if (!count_valid)
      filled <= '0;
    else if (row_strobe && filled != 5'(DELAY + 1))
      filled <= filled + 5'd1;

  // ----------------------------------------------------------------------
  // Line words
  // ----------------------------------------------------------------------
  // The slot of pass w carries the rows of window w+1 and the frame of
  // window w, as on the trigger lanes.
  logic [2:0] position;
  logic [2:0] frame_window;
  logic       frame_bit;

  assign position     = send_crossing[2:0];
  assign frame_window = send_crossing[5:3] - 3'd1;
  assign frame_bit    = position < 3'd4 ? 1'b1 : position == 3'd4 ? 1'b0
                                               : frame_window[2'(3'd7 - position)];

  always_ff @(posedge clk) begin
    lane_write    <= row_strobe && filled == 5'(DELAY + 1);
    lane_crossing <= send_crossing + 6'(OUTPUT_LATENCY);
    for (int lane = 0; lane < 4; lane++)
      lane_words[lane] <= {frame_bit, send_payload[lane], ^{frame_bit, send_payload[lane]}};
  end

endmodule
