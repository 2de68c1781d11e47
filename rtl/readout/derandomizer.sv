// ----------------------------------------------------------------------
// derandomizer.sv  Event slots, event queue and row sender
// ----------------------------------------------------------------------
module derandomizer
  import readout_pkg::*;
(
  input  logic             clk,
  input  logic             phase,
  input  logic             running,
  input  logic [11:0]      now,

  input  logic             push,
  input  logic [11:0]      push_start,
  input  event_info_t      push_event,
  output logic [3:0]       held_events,
  output logic [10:0]      held_rows,

  output logic             build_pending,
  output logic [2:0]       build_slot,
  output event_info_t      build_event,
  input  logic             build_take,
  input  logic             build_done,
  input  logic [2:0]       build_done_slot,

  input  logic             write,
  input  logic [1:0]       write_half,
  input  logic [8:0]       write_address,
  input  logic [1:0][47:0] write_rows,

  output logic [47:0]      row,
  output logic             late
);

  localparam logic [47:0] IDLE_ROW = {4{IDLE_PAYLOAD}};

  // ----------------------------------------------------------------------
  // Event slots
  // ----------------------------------------------------------------------
  // A word holds two rows, the even row in half 0. Each half has its own
  // write enable, so the candidate and hit writers of a shared word never
  // need each other's half.
  (* no_rw_check *) logic [1:0][47:0] slots [512];

  logic             read;
  logic [8:0]       read_address;
  logic [1:0][47:0] read_word;

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++)
      if (write && write_half[half])
        slots[write_address][half] <= write_rows[half];
    if (read)
      read_word <= slots[read_address];
  end

  // ----------------------------------------------------------------------
  // Event queue
  // ----------------------------------------------------------------------
  // The queue index of an event is its slot. Descriptors go to the builder
  // in accept order, start and size go to the sender.
  event_info_t events [8];
  logic [19:0] sizes  [8];

  logic [2:0]  tail, head, build_next;
  logic [3:0]  waiting, unbuilt, count;
  logic [10:0] rows_held;
  logic [7:0]  built;

  always_ff @(posedge clk)
    if (push) begin
      events[tail] <= push_event;
      sizes[tail]  <= {push_start, push_event.rows};
    end

  assign build_pending = unbuilt != 4'd0;
  assign build_slot    = build_next;
  assign build_event   = events[build_next];
  assign held_events   = count;
  assign held_rows     = rows_held;

  // ----------------------------------------------------------------------
  // Event being sent
  // ----------------------------------------------------------------------
  logic        sending;
  logic [2:0]  send_slot;
  logic [11:0] send_start, send_end;
  logic [7:0]  send_rows;
  logic [11:0] offset;
  logic        in_event, retire, load;
  logic [11:0] next_start;
  logic [7:0]  next_rows;

  assign offset   = now - send_start;
  assign in_event = sending && offset < 12'(send_rows);
  assign retire   = sending && now == send_end;
  assign load     = (!sending || retire) && waiting != 4'd0;
  assign {next_start, next_rows} = sizes[head];

  assign read         = phase && in_event;
  assign read_address = {send_slot, offset[6:1]};

  always_ff @(posedge clk)
    if (!running) begin
      tail       <= '0;
      head       <= '0;
      build_next <= '0;
      waiting    <= '0;
      unbuilt    <= '0;
      count      <= '0;
      rows_held  <= '0;
      built      <= '0;
      sending    <= 1'b0;
    end else begin
      if (build_take)
        build_next <= build_next + 3'd1;
      if (build_done)
        built[build_done_slot] <= 1'b1;
      if (push) begin
        tail        <= tail + 3'd1;
        built[tail] <= 1'b0;
      end
      unbuilt   <= unbuilt + 4'(push) - 4'(build_take);
      count     <= count + 4'(push) - 4'(phase && retire);
      rows_held <= rows_held + (push ? 11'(push_event.rows) : 11'd0)
                             - (phase && retire ? 11'(send_rows) : 11'd0);
      waiting   <= waiting + 4'(push) - 4'(phase && load);

      if (phase) begin
        if (load) begin
          head       <= head + 3'd1;
          send_slot  <= head;
          send_start <= next_start;
          send_end   <= next_start + 12'(next_rows) - 12'd1;
          send_rows  <= next_rows;
        end
        if (retire || load)
          sending <= load;
      end
    end

  // ----------------------------------------------------------------------
  // Row out and check word
  // ----------------------------------------------------------------------
  // The row of crossing x is read in its second cycle and sent from the
  // first cycle of x+1. The slot EBRs have no output register, so the row
  // is held in fabric before the check word takes it: its upper half in
  // the second cycle of x+1 and its lower half in the first cycle of x+2.
  // A trailer in that cycle takes the check word as it is completed.
  logic        row_active, row_half, row_first, row_last;
  logic [47:0] picked, held;
  logic        held_valid, held_first;
  logic [15:0] crc, crc_next;

  assign picked   = read_word[row_half];
  assign crc_next = crc_step(phase && held_first ? 16'hFFFF : crc, phase ? held[47:24] : held[23:0]);

  always_ff @(posedge clk)
    if (!running && phase) begin
      row_active <= 1'b0;
      held_valid <= 1'b0;
      late       <= 1'b0;
    end else if (phase) begin
      row_active <= in_event;
      row_half   <= offset[0];
      row_first  <= offset == 12'd0;
      row_last   <= retire;
      late       <= in_event && offset == 12'd0 && !built[send_slot];
      if (held_valid)
        crc <= crc_next;
    end else begin
      late <= 1'b0;
      if (row_active && row_last)
        row <= {picked[47:16], crc_next};
      else if (row_active)
        row <= picked;
      else
        row <= IDLE_ROW;
      if (held_valid)
        crc <= crc_next;
      held       <= picked;
      held_valid <= row_active && !row_last;
      held_first <= row_first;
    end

endmodule
