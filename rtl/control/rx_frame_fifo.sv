// ----------------------------------------------------------------------
// rx_frame_fifo.sv  Ethernet receive framing and frame FIFO to local
// ----------------------------------------------------------------------
module rx_frame_fifo
  import control_pkg::*;
#(
  parameter int ADDRESS_BITS = 11
) (
  // eth_rx domain
  input  logic       rx_clock,
  input  logic       rx_reset,
  input  logic       byte_valid,
  input  logic       byte_error,
  input  logic [7:0] byte_data,
  output logic       fcs_error_toggle,
  output logic       overflow_toggle,

  // local domain
  input  logic       clock,
  input  logic       reset,
  output logic       stream_valid,
  output logic       stream_last,
  output logic [7:0] stream_data
);

  typedef logic [ADDRESS_BITS-1:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t value);
    pointer_t result;
    result[ADDRESS_BITS-1] = value[ADDRESS_BITS-1];
    for (int bit_index = ADDRESS_BITS - 2; bit_index >= 0; bit_index--)
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    return result;
  endfunction

  // ------------------------------------------------------------------
  // Frame memory
  // ------------------------------------------------------------------
  // Entry: last byte of the frame, byte.
  // An entry is read only after its pointer has crossed, never in the
  // cycle of its write, so Yosys is told to leave out collision logic.
  (* no_rw_check *) logic [8:0] memory [0:(1 << ADDRESS_BITS) - 1];
  logic       write_enable;
  pointer_t   write_pointer;
  logic [8:0] write_entry;
  pointer_t   read_pointer;
  pointer_t   read_gray;
  logic [8:0] read_entry;

  always_ff @(posedge rx_clock)
    if (write_enable)
      memory[write_pointer] <= write_entry;

  always_ff @(posedge clock)
    read_entry <= memory[read_pointer];

  // ------------------------------------------------------------------
  // Receive framing, eth_rx domain
  // ------------------------------------------------------------------
  typedef enum logic [1:0] {IDLE, PREAMBLE, FRAME, DISCARD} rx_state_t;

  rx_state_t   rx_state;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        held_valid;
  logic [7:0]  held_byte;
  logic        frame_bad;
  logic        overflowed;
  pointer_t    committed;
  pointer_t    published;
  pointer_t    published_gray;
  pointer_t    read_gray_sync;
  pointer_t    read_seen;
  logic        full;

  bit_sync #(.WIDTH(ADDRESS_BITS)) read_pointer_sync (
    .clk      (rx_clock),
    .data_in  (read_gray),
    .data_out (read_gray_sync)
  );

  assign crc_next = crc32_byte(crc, byte_data);

  // The pointers are decoded from Gray code into registers. A read pointer
  // seen a cycle late only makes the FIFO look fuller.
  always_ff @(posedge rx_clock or posedge rx_reset)
    if (rx_reset)
      read_seen <= '0;
    else
      read_seen <= from_gray(read_gray_sync);

  // Full is registered with one entry in reserve, because the pointer
  // moves by at most one entry a cycle. The read side only frees entries,
  // so the flag may clear late but never sets late.
  pointer_t space;

  assign space = read_seen - write_pointer;

  always_ff @(posedge rx_clock or posedge rx_reset)
    if (rx_reset)
      full <= 1'b0;
    else
      full <= space == pointer_t'(1) || space == pointer_t'(2);

  always_comb begin
    write_enable = 1'b0;
    write_entry  = {1'b0, held_byte};
    if (rx_state == FRAME && held_valid && !full && !overflowed) begin
      write_enable = 1'b1;
      write_entry  = {!byte_valid, held_byte};
    end
  end

  always_ff @(posedge rx_clock or posedge rx_reset)
    if (rx_reset) begin
      rx_state         <= IDLE;
      crc              <= '1;
      held_valid       <= 1'b0;
      held_byte        <= '0;
      frame_bad        <= 1'b0;
      overflowed       <= 1'b0;
      write_pointer    <= '0;
      committed        <= '0;
      fcs_error_toggle <= 1'b0;
      overflow_toggle  <= 1'b0;
    end else begin
      if (write_enable)
        write_pointer <= write_pointer + 1'b1;

      case (rx_state)
        IDLE:
          if (byte_valid && byte_data == 8'h55)
            rx_state <= PREAMBLE;
          else if (byte_valid)
            rx_state <= DISCARD;

        PREAMBLE:
          if (!byte_valid)
            rx_state <= IDLE;
          else if (byte_data == 8'hD5) begin
            rx_state   <= FRAME;
            crc        <= '1;
            held_valid <= 1'b0;
            frame_bad  <= 1'b0;
            overflowed <= 1'b0;
          end else if (byte_data != 8'h55)
            rx_state <= DISCARD;

        FRAME:
          if (byte_valid) begin
            crc        <= crc_next;
            held_valid <= 1'b1;
            held_byte  <= byte_data;
            if (byte_error)
              frame_bad <= 1'b1;
            if (held_valid && full)
              overflowed <= 1'b1;
          end else begin
            rx_state <= IDLE;

            // frame end: keep it, or rewind to the last kept frame
            if (overflowed || (held_valid && full)) begin
              overflow_toggle <= !overflow_toggle;
              write_pointer   <= committed;
            end else if (frame_bad || crc != CRC_RESIDUE || !held_valid) begin
              fcs_error_toggle <= !fcs_error_toggle;
              write_pointer    <= committed;
            end else
              committed <= write_pointer + 1'b1;
          end

        DISCARD:
          if (!byte_valid)
            rx_state <= IDLE;
      endcase
    end

  // The kept frames are published one entry per cycle, so that the Gray
  // pointer never moves by more than one step between two samples of
  // the local domain.
  always_ff @(posedge rx_clock or posedge rx_reset)
    if (rx_reset) begin
      published      <= '0;
      published_gray <= '0;
    end else begin
      if (published != committed)
        published <= published + 1'b1;
      published_gray <= to_gray(published);
    end

  // ------------------------------------------------------------------
  // Local read side
  // ------------------------------------------------------------------
  pointer_t published_gray_sync;
  pointer_t available_end;
  logic     available;

  bit_sync #(.WIDTH(ADDRESS_BITS)) published_sync (
    .clk      (clock),
    .data_in  (published_gray),
    .data_out (published_gray_sync)
  );

  assign available = read_pointer != available_end;

  // The stream leaves through the EBR output register.
  logic read_valid;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      available_end <= '0;
      read_pointer  <= '0;
      read_gray     <= '0;
      read_valid    <= 1'b0;
      stream_valid  <= 1'b0;
    end else begin
      available_end <= from_gray(published_gray_sync);
      read_gray     <= to_gray(read_pointer);
      read_valid    <= available;
      stream_valid  <= read_valid;
      if (available)
        read_pointer <= read_pointer + 1'b1;
    end

  always_ff @(posedge clock)
    {stream_last, stream_data} <= read_entry;

endmodule
