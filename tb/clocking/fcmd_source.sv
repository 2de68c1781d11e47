// ----------------------------------------------------------------------
// fcmd_source.sv  Fast-command line source for the clocking benches
// ----------------------------------------------------------------------
`timescale 1ps / 1ps

module fcmd_source #(
  parameter int  ORBIT_CROSSINGS = 3584,
  parameter real CROSSING_PS     = 25000.0,
  parameter real LINE_DELAY_PS   = 1200.0,
  parameter bit  MARKED          = 1'b0
) (
  input  logic xclk,
  input  real  origin,
  input  int   epoch,
  input  int   extra_bc0,
  output logic line
);

  // The crossing number is taken from the absolute time since origin, so
  // the orbit keeps running while the crossing clock is held off, as the
  // machine does. LINE_DELAY_PS must stay below one bit time.
  localparam real BIT_PS = CROSSING_PS / 14.0;

  // MARKED sends an L1A in crossings 5 and 8 of every orbit and marks
  // every other word with the epoch, a number that the bench changes at
  // each clock stop, and with its crossing. An L1A carries both in its tag.
  // Epoch 2 is never used, because it would make crossing 0xAA idle.
  function automatic logic [11:0] payload_of(input int crossing, input int absolute,
                                             input int word_epoch);
    if (crossing == 0 || (extra_bc0 >= 0 && absolute == extra_bc0))
      return 12'hC00;
    if (!MARKED)
      return 12'h2AA;
    if (crossing == 5 || crossing == 8)
      return {3'b101, 2'b00, 3'(word_epoch), 4'(crossing)};
    return {1'b0, 3'(word_epoch), 8'(crossing)};
  endfunction

  function automatic logic [13:0] line_word(input int crossing, input int absolute);
    logic [11:0] payload;
    logic        framing;
    int          slot;
    int          window;
    slot    = crossing % 8;
    window  = (crossing / 8) % 8;
    payload = payload_of(crossing, absolute, epoch);
    case (slot)
      0, 1, 2, 3: framing = 1'b1;
      4:          framing = 1'b0;
      5:          framing = window[2];
      6:          framing = window[1];
      default:    framing = window[0];
    endcase
    return {framing, payload, ^{framing, payload}};
  endfunction

  initial line = 1'b0;

  always @(posedge xclk) begin : send
    realtime     start;
    logic [13:0] word;
    int          crossing;
    int          absolute;
    start    = $realtime;
    absolute = int'((start - origin) / CROSSING_PS + 0.5);
    crossing = absolute % ORBIT_CROSSINGS;
    word     = line_word(crossing, absolute);
    for (int bit_index = 0; bit_index < 14; bit_index++) begin
      #(start + LINE_DELAY_PS + bit_index * BIT_PS - $realtime);
      line = word[13 - bit_index];
    end
  end

endmodule
