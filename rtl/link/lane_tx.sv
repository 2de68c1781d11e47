// ----------------------------------------------------------------------
// lane_tx.sv  Output lane buffer, gearbox 14 to 4 and DDR output
// ----------------------------------------------------------------------
// Timing exception. The buffer is written by the core and read on the gear
// clock with no synchronizer. The core writes the word of crossing x while
// its own count lies between x - 14 and x - 2, and the gear side reads it
// when the board count enters x, so no entry is read within a crossing of
// its write and the paths from the memory into next_word are false paths.
module lane_tx #(
  parameter int FRAME_POSITION = 0
) (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        core_write,
  input  logic [5:0]  core_crossing,
  input  logic [13:0] core_word,

  input  logic        edge_clk,
  input  logic        io_reset,
  input  logic        gear_clk,
  input  logic        gear_reset,
  input  logic        count_valid,
  input  logic        count_step,
  input  logic [5:0]  board_crossing,

  output logic        lane_out
);

  // Idle word with the framing bit clear: no frame can be found in it.
  localparam logic [13:0] IDLE_LINE = 14'h0555;

  // ----------------------------------------------------------------------
  // Core writes
  // ----------------------------------------------------------------------
  // Entry layout: window bits 2 and 1, line word. Bit 0 of the window is in
  // the address.
  logic [15:0] entries [0:15];

  always_ff @(posedge core_clk)
    if (core_write && !core_reset)
      entries[core_crossing[3:0]] <= {core_crossing[5:4], core_word};

  // ----------------------------------------------------------------------
  // Word per crossing
  // ----------------------------------------------------------------------
  // Words load in slot 0 (even crossing, on a gear edge) and slot 3 (odd
  // crossing, half a cycle into the gear cycle). The slot runs without reset
  // so that idle words keep their 14-bit period while the gear side is held
  // in reset, and an even count step realigns it.
  //
  // Every rotation of the idle word has even parity, and one of them has its
  // first bit set, so a jump of the idle pattern reads as a frame marker at
  // that bit position. The line is therefore held at zero until the count
  // is valid, and the first count steps realign the slot unseen.
  // verilator lint_off PROCASSINIT
  logic [2:0]  slot = 3'd0;
  // verilator lint_on PROCASSINIT
  logic [2:0]  slot_now;
  logic        sending;
  logic        send_now;
  logic [15:0] entry;
  logic        next_load;
  logic        next_odd;
  logic [13:0] next_word;

  // Sending starts, or starts again after a reset, with a whole frame.
  always_comb begin
    slot_now = (count_step && !board_crossing[0]) ? 3'd0 : slot;
    send_now = sending || (count_valid && count_step && board_crossing[2:0] == 3'(FRAME_POSITION));
    entry    = entries[board_crossing[3:0]];
  end

  always_ff @(posedge gear_clk) begin
    slot      <= (slot_now == 3'd6) ? 3'd0 : slot_now + 1'b1;
    sending   <= send_now && count_valid && !gear_reset;
    next_load <= slot_now == 3'd0 || slot_now == 3'd3;
    next_odd  <= slot_now == 3'd3;
    if (send_now && !gear_reset && count_step && entry[15:14] == board_crossing[5:4])
      next_word <= entry[13:0];
    else if (count_valid)
      next_word <= IDLE_LINE;
    else
      next_word <= '0;
  end

  // ----------------------------------------------------------------------
  // Gearbox 14 to 4
  // ----------------------------------------------------------------------
  logic [15:0] pending;
  logic [3:0]  nibble;

  always_ff @(posedge gear_clk)
    if (next_load && !next_odd) begin
      nibble  <= next_word[13:10];
      pending <= {next_word[9:0], 6'b0};
    end else if (next_load) begin
      nibble  <= {pending[15:14], next_word[13:12]};
      pending <= {next_word[11:0], 4'b0};
    end else begin
      nibble  <= pending[15:12];
      pending <= {pending[11:0], 4'b0};
    end

  // ODDRX2F takes the reset of the clock sequence, released with CLKDIVF
  // while the edge clock is stopped.
  ODDRX2F serializer (
    .SCLK (gear_clk),
    .ECLK (edge_clk),
    .RST  (io_reset),
    .D0   (nibble[3]),
    .D1   (nibble[2]),
    .D2   (nibble[1]),
    .D3   (nibble[0]),
    .Q    (lane_out)
  );

endmodule
