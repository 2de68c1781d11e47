// ----------------------------------------------------------------------
// elastic_buffer.sv  Lane word buffer from gear to core clock
// ----------------------------------------------------------------------
// Timing exception. The memory and the lock flags are written on the gear
// clock and read by the core with no synchronizer, because an entry is never
// read near a write of it. The lane writes the entry of crossing x while the
// board count stands between x and x + ARRIVAL_LIMIT (lane_rx rejects the
// frame of a later word), the core reads it when its own count reaches
// x + EB_OFFSET, and the next write of that entry carries crossing x + 16.
// EB_OFFSET must therefore exceed ARRIVAL_LIMIT by the write latency and the
// gear-to-core phase, one crossing in all, and the paths from the memory and
// the flags into read_word are false paths.
//
// Only the closed level changes at an arbitrary time, so it alone goes
// through a synchronizer. The flags are cleared eight gear cycles (57 ns)
// after the buffer closes, because the core may take three core cycles
// (37.5 ns) to see the closure and must not read a flag while it clears.
// The buffer stays closed until then, however short the hold.
module elastic_buffer (
  input  logic        gear_clk,
  input  logic        hold,
  input  logic        write,
  input  logic [3:0]  write_address,
  input  logic [14:0] write_entry,
  input  logic        write_lock,

  input  logic        core_clk,
  input  logic        core_reset,
  input  logic [5:0]  read_crossing,
  output logic [11:0] read_word
);

  localparam logic [11:0] IDLE_PAYLOAD = 12'h2AA;

  // ----------------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------------
  // Entry layout: 3-bit window number, payload.
  logic [14:0] entries [0:15];

  always_ff @(posedge gear_clk)
    if (write)
      entries[write_address] <= write_entry;

  // ----------------------------------------------------------------------
  // Lock flags and closure
  // ----------------------------------------------------------------------
  logic        closed;
  logic [6:0]  closed_history;
  logic        clear;
  logic [15:0] locks;

  assign clear = closed && &closed_history;

  always_ff @(posedge gear_clk) begin
    closed         <= hold || (closed && !clear);
    closed_history <= {closed_history[5:0], closed};

    if (clear)
      locks <= '0;
    else if (write)
      locks[write_address] <= write_lock;
  end

  // ----------------------------------------------------------------------
  // Core read
  // ----------------------------------------------------------------------
  logic [1:0]  closed_sync;
  logic [14:0] entry;
  logic        entry_lock;
  logic        current;

  always_comb begin
    entry      = entries[read_crossing[3:0]];
    entry_lock = locks[read_crossing[3:0]];
    current    = !closed_sync[1] && entry_lock && entry[14:12] == read_crossing[5:3];
  end

  always_ff @(posedge core_clk) begin
    closed_sync <= {closed_sync[0], closed};
    read_word   <= current ? entry[11:0] : IDLE_PAYLOAD;
    if (core_reset)
      read_word <= IDLE_PAYLOAD;
  end

endmodule
