// ----------------------------------------------------------------------
// fcmd_source.sv  Fast-command line source for the clocking benches
// ----------------------------------------------------------------------
`timescale 1ps / 1ps

module fcmd_source #(
  parameter int  ORBIT_CROSSINGS = 3584,
  parameter real CROSSING_PS     = 25000.0,
  parameter real LINE_DELAY_PS   = 1200.0
) (
  input  logic xclk,
  input  real  origin,
  output logic line
);

  // The crossing number is taken from the absolute time since origin, so
  // the orbit keeps running while the crossing clock is held off, as the
  // machine does. LINE_DELAY_PS must stay below one bit time.
  localparam real BIT_PS = CROSSING_PS / 14.0;

  function automatic logic [13:0] line_word(input int crossing);
    logic [11:0] payload;
    logic        framing;
    int          slot;
    int          window;
    slot    = crossing % 8;
    window  = (crossing / 8) % 8;
    payload = (crossing == 0) ? 12'hC00 : 12'h2AA;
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
    start    = $realtime;
    crossing = int'((start - origin) / CROSSING_PS + 0.5) % ORBIT_CROSSINGS;
    word     = line_word(crossing);
    for (int bit_index = 0; bit_index < 14; bit_index++) begin
      #(start + LINE_DELAY_PS + bit_index * BIT_PS - $realtime);
      line = word[13 - bit_index];
    end
  end

endmodule
