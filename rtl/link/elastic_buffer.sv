// ----------------------------------------------------------------------
// elastic_buffer.sv  Lane word buffer from gear to core clock
// ----------------------------------------------------------------------
// Timing exception. The memory is written on the gear clock and read by the
// core with no synchronizer, because an entry is never read near a write of
// it. The lane writes the entry of crossing x while the board count stands
// between x and x + ARRIVAL_LIMIT (lane_rx rejects the frame of a later
// word), the core reads it when its own count reaches x + EB_OFFSET, and the
// next write of that entry carries crossing x + 16. EB_OFFSET must therefore
// exceed ARRIVAL_LIMIT by the write latency and the gear-to-core phase, one
// crossing in all, and the paths from the memory into read_word are false
// paths. The ready flag is the only bit that changes at an arbitrary time,
// so it alone goes through a synchronizer.
module elastic_buffer (
  input  logic        gear_clk,
  input  logic        write,
  input  logic [3:0]  write_address,
  input  logic [15:0] write_entry,
  input  logic        write_ready,

  input  logic        core_clk,
  input  logic        core_reset,
  input  logic [5:0]  read_crossing,
  output logic [11:0] read_word
);

  localparam logic [11:0] IDLE_PAYLOAD = 12'h2AA;

  // ----------------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------------
  // Entry layout: lock flag, 3-bit window number, payload.
  logic [15:0] entries [0:15];

  always_ff @(posedge gear_clk)
    if (write)
      entries[write_address] <= write_entry;

  // ----------------------------------------------------------------------
  // Core read
  // ----------------------------------------------------------------------
  logic [1:0]  ready_sync;
  logic [15:0] entry;
  logic        current;

  always_comb begin
    entry   = entries[read_crossing[3:0]];
    current = ready_sync[1] && entry[15] && entry[14:12] == read_crossing[5:3];
  end

  always_ff @(posedge core_clk) begin
    ready_sync <= {ready_sync[0], write_ready};
    read_word  <= current ? entry[11:0] : IDLE_PAYLOAD;
    if (core_reset)
      read_word <= IDLE_PAYLOAD;
  end

endmodule
