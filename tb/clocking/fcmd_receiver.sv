// ----------------------------------------------------------------------
// fcmd_receiver.sv  Stand-in for the fast-command lane receiver
// ----------------------------------------------------------------------
`timescale 1ps / 1ps

module fcmd_receiver #(
  parameter int FRAME_LATENCY = 7
) (
  input  logic       line,
  input  logic       edge_clock,
  input  logic       gear_clock,
  input  logic       reset,
  output logic       fcmd_locked,
  output logic       fcmd_frame,
  output logic [1:0] fcmd_frame_bit,
  output logic       fcmd_bc0
);

  // Bits are taken on both edges of the edge clock and handed over four
  // at a time on the gear clock, as IDDRX2F does. The frame is found from
  // the framing bits and parity alone, and every later frame start is
  // reported FRAME_LATENCY gear cycles after the gear cycle that took its
  // first bit, or one more when that bit is the last of the gear word,
  // with the position of that bit in the gear word (0 is the earliest).
  // A BC0 is reported for one cycle with its frame start, as the receiver
  // reports it.
  localparam int DEPTH       = 4096;
  localparam int FRAME_BITS  = 112;

  logic   history [DEPTH];
  longint sampled = 0;
  longint origin  = 0;
  bit     found   = 0;

  // pending frame strobes, one slot per gear cycle ahead
  bit          pending      [FRAME_LATENCY + 1];
  logic [1:0]  pending_bit  [FRAME_LATENCY + 1];
  longint      pending_start[FRAME_LATENCY + 1];

  function automatic logic sample(input longint index);
    return history[index % DEPTH];
  endfunction

  function automatic logic [13:0] word_at(input longint start);
    logic [13:0] word;
    for (int bit_index = 0; bit_index < 14; bit_index++)
      word[13 - bit_index] = sample(start + bit_index);
    return word;
  endfunction

  // window number of a clean frame at start, or -1
  function automatic int frame_window(input longint start);
    logic [13:0] word;
    logic [7:0]  framing;
    for (int slot = 0; slot < 8; slot++) begin
      word = word_at(start + 14 * slot);
      if (^word != 1'b0)
        return -1;
      framing[7 - slot] = word[13];
    end
    return (framing[7:3] == 5'b11110) ? int'(framing[2:0]) : -1;
  endfunction

  // ------------------------------------------------------------------
  // Bit capture
  // ------------------------------------------------------------------
  always @(posedge edge_clock or negedge edge_clock)
    if (reset !== 1'b1 && (edge_clock === 1'b1 || edge_clock === 1'b0)) begin
      history[sampled % DEPTH] = line;
      sampled = sampled + 1;
    end

  // ------------------------------------------------------------------
  // Gear cycle
  // ------------------------------------------------------------------
  always @(posedge gear_clock or posedge reset)
    if (reset) begin
      sampled        = 0;
      found          = 0;
      fcmd_locked    <= 1'b0;
      fcmd_frame     <= 1'b0;
      fcmd_frame_bit <= 2'd0;
      fcmd_bc0       <= 1'b0;
      for (int slot = 0; slot <= FRAME_LATENCY; slot++)
        pending[slot] = 0;
    end else begin : cycle
      longint first;
      int     window_a;
      int     window_b;
      logic [13:0] word;

      // strobe due now
      fcmd_frame <= pending[0];
      fcmd_bc0   <= 1'b0;
      if (pending[0]) begin
        word = word_at(pending_start[0]);
        fcmd_frame_bit <= pending_bit[0];
        fcmd_bc0       <= word[12] && word[11];
      end
      for (int slot = 0; slot < FRAME_LATENCY; slot++) begin
        pending[slot]       = pending[slot + 1];
        pending_bit[slot]   = pending_bit[slot + 1];
        pending_start[slot] = pending_start[slot + 1];
      end
      pending[FRAME_LATENCY] = 0;

      // frame search
      if (!found && sampled >= 3 * FRAME_BITS) begin
        for (int offset = 0; offset < FRAME_BITS && !found; offset++) begin
          first = sampled - 3 * FRAME_BITS + offset;
          window_a = frame_window(first);
          window_b = frame_window(first + FRAME_BITS);
          if (window_a >= 0 && window_b == (window_a + 1) % 8) begin
            found  = 1;
            origin = first;
          end
        end
        fcmd_locked <= found;
      end

      // frame start in this gear word, one cycle later from Q3 as in fcmd_rx
      if (found && sampled >= 4) begin
        first = sampled - 4;
        for (int position = 0; position < 4; position++)
          if ((first + position - origin) % FRAME_BITS == 0) begin
            pending[FRAME_LATENCY - 1 + (position == 3)]       = 1;
            pending_bit[FRAME_LATENCY - 1 + (position == 3)]   = 2'(position);
            pending_start[FRAME_LATENCY - 1 + (position == 3)] = first + position;
          end
      end
    end

endmodule
