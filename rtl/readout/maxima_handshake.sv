// ----------------------------------------------------------------------
// maxima_handshake.sv  Derandomizer maxima into the local registers
// ----------------------------------------------------------------------
module maxima_handshake (
  // core domain
  input  logic        core_clock,
  input  logic        core_reset,
  input  logic [3:0]  core_max_events,
  input  logic [10:0] core_max_rows,
  output logic        readout_clear,

  // local domain
  input  logic        local_clock,
  input  logic        local_reset,
  input  logic        write_events,
  input  logic        write_rows,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,
  output logic [31:0] max_events,
  output logic [31:0] max_rows
);

  // ------------------------------------------------------------------
  // Core half
  // ------------------------------------------------------------------
  // The snapshot is held from the acknowledge until the next request, so
  // the local side reads it without a synchronizer. The acknowledge
  // follows the request one cycle after the snapshot from any start.
  // The snapshot has no reset, because an asynchronous clear could change
  // it while the local side takes it. The first request after a local
  // reset loads it before anything is taken.
  logic [1:0]  request_core;
  logic        request_seen;
  logic        acknowledge;
  logic [14:0] held;
  logic        request, clear;
  logic        restart;

  bit_sync #(.WIDTH(2)) request_sync (
    .clk      (core_clock),
    .data_in  ({clear, request}),
    .data_out (request_core)
  );

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      request_seen <= 1'b0;
      acknowledge  <= 1'b0;
      restart      <= 1'b0;
    end else begin
      request_seen <= request_core[0];
      acknowledge  <= request_seen;
      restart      <= request_core[0] != request_seen && request_core[1];
    end

  always_ff @(posedge core_clock)
    if (request_core[0] != request_seen)
      held <= request_core[1] ? '0 : {core_max_events, core_max_rows};

  assign readout_clear = core_reset || restart;

  // ------------------------------------------------------------------
  // Local half
  // ------------------------------------------------------------------
  // A snapshot whose request was sent before a write of a maximum is
  // discarded, and the write restarts the readout maxima through the
  // next request. The first request after a local reset restarts them
  // too.
  //
  // The request changes at most once in REQUEST_SPACING cycles, counted
  // from a local reset too. That is longer than the round trip through
  // both synchronizers (about 90 ns), so an acknowledge left over from a
  // reset of either half is never taken for a later request. A core
  // reset can end a wait for a low acknowledge early, and the snapshot
  // then taken is an earlier one, which changes no register.
  localparam int REQUEST_SPACING = 16;

  typedef enum logic [1:0] {IDLE, SEND, WAIT} step_t;

  step_t      step;
  logic [3:0] spacing;
  logic       clear_pending, discard;
  logic       acknowledge_local;
  logic       written, taken;

  bit_sync acknowledge_sync (
    .clk      (local_clock),
    .data_in  (acknowledge),
    .data_out (acknowledge_local)
  );

  assign written = write_events || write_rows;
  assign taken   = step == WAIT && request == acknowledge_local && !clear && !discard && !written;

  always_ff @(posedge local_clock or posedge local_reset)
    if (local_reset) begin
      step          <= IDLE;
      spacing       <= 4'(REQUEST_SPACING - 1);
      request       <= 1'b0;
      clear         <= 1'b0;
      clear_pending <= 1'b1;
      discard       <= 1'b0;
    end else begin
      if (spacing != 4'd0)
        spacing <= spacing - 4'd1;

      case (step)
        IDLE:
          if (spacing == 4'd0) begin
            clear         <= clear_pending || written;
            clear_pending <= 1'b0;
            discard       <= 1'b0;
            step          <= SEND;
          end else
            clear_pending <= clear_pending || written;
        SEND: begin
          request       <= !request;
          spacing       <= 4'(REQUEST_SPACING - 1);
          clear_pending <= clear_pending || written;
          discard       <= written;
          step          <= WAIT;
        end
        default: begin
          clear_pending <= clear_pending || written;
          discard       <= discard || written;
          if (request == acknowledge_local)
            step <= IDLE;
        end
      endcase
    end

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------
  logic [31:0] events_base, rows_base;

  always_comb begin
    events_base = write_events ? (max_events & ~write_mask) | (write_data & write_mask) : max_events;
    rows_base   = write_rows   ? (max_rows & ~write_mask) | (write_data & write_mask) : max_rows;
  end

  always_ff @(posedge local_clock or posedge local_reset)
    if (local_reset) begin
      max_events <= '0;
      max_rows   <= '0;
    end else begin
      max_events <= taken && 32'(held[14:11]) > events_base ? 32'(held[14:11]) : events_base;
      max_rows   <= taken && 32'(held[10:0]) > rows_base ? 32'(held[10:0]) : rows_base;
    end

endmodule
