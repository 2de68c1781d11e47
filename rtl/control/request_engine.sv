// ----------------------------------------------------------------------
// request_engine.sv  Session rule, check, execute and commit
// ----------------------------------------------------------------------
module request_engine
  import control_pkg::*;
#(
  parameter int QUIET_CYCLES = 1 << 27,
  parameter int REBOOT_WAIT  = 1 << 17
) (
  input  logic        clock,
  input  logic        reset,

  // requests from the parser
  input  logic        packet_valid,
  input  logic        packet_bad,
  input  request_t    packet_request,
  input  peer_t       packet_peer,

  // register bank
  output logic        access_start,
  output logic [1:0]  access_kind,
  output logic [31:0] access_address,
  output logic [31:0] access_data,
  output logic [31:0] access_mask,
  input  logic        access_done,
  input  logic [3:0]  access_status,
  input  logic [31:0] access_read_data,
  input  logic        flash_busy,

  // transmitter
  input  logic        tx_busy,
  input  logic        tx_done,
  output logic        reply_start,
  output peer_t       reply_peer,
  output reply_t      reply,

  // reconfiguration, low to pull PROGRAMN
  output logic        programn,

  // session state
  output logic        quiet,
  output logic        session_open,
  output logic [31:0] session_host,
  output logic [31:0] session_board,
  output logic [16:0] session_expect,

  // counted events
  output logic        drop_quiet,
  output logic        drop_malformed,
  output logic        drop_busy,
  output logic        refused_session,
  output logic        drop_sequence,
  output logic        drop_conflict,
  output logic        replayed,
  output logic        session_opened
);

  typedef enum logic [2:0] {
    EXECUTE, REPLAY, OPEN_SAME, OPEN_NEW, SESSION_REPLY, DROP
  } decision_t;

  // ------------------------------------------------------------------
  // Session state and stored reply
  // ------------------------------------------------------------------
  logic        halted;
  logic [31:0] next_board;
  logic        stored_valid;
  request_t    stored_request;
  logic [31:0] stored_data;
  logic [3:0]  stored_status;

  // ------------------------------------------------------------------
  // Stages
  // ------------------------------------------------------------------
  logic      queue_valid;
  request_t  queue_request;
  peer_t     queue_peer;

  logic      check_valid;
  request_t  check_request;
  peer_t     check_peer;

  // One request is in execute or in commit at a time, because check
  // waits for both to be empty.
  logic      active_valid;
  logic      active_commit;
  logic      active_started;
  decision_t active_decision;
  request_t  active_request;
  peer_t     active_peer;
  logic [3:0]  active_status;
  logic [31:0] active_data;

  // ------------------------------------------------------------------
  // Quiet time
  // ------------------------------------------------------------------
  localparam int QUIET_BITS = $clog2(QUIET_CYCLES + 1);

  logic [QUIET_BITS-1:0] quiet_left;

  always_ff @(posedge clock or posedge reset)
    if (reset)
      quiet_left <= QUIET_BITS'(QUIET_CYCLES);
    else if (quiet_left != '0)
      quiet_left <= quiet_left - 1'b1;

  assign quiet = quiet_left != '0;

  // ------------------------------------------------------------------
  // Check
  // ------------------------------------------------------------------
  decision_t decision;
  logic      check_fires;
  logic      same_session;
  logic      stored_equal;
  logic [16:0] sequence_wide;

  assign sequence_wide = {1'b0, check_request.sequence_number};
  assign same_session  = session_open && check_request.host == session_host
                         && check_request.board == session_board;
  assign stored_equal  = stored_valid && check_request == stored_request;

  always_comb begin
    if (check_request.opcode == OP_OPEN)
      decision = (session_open && check_request.host == session_host) ? OPEN_SAME : OPEN_NEW;
    else if (!same_session)
      decision = SESSION_REPLY;
    else if (sequence_wide == session_expect && !session_expect[16])
      decision = EXECUTE;
    else if (sequence_wide + 1'b1 == session_expect)
      decision = stored_equal ? REPLAY : DROP;
    else
      decision = DROP;
  end

  assign check_fires = check_valid && !active_valid && !halted;

  // ------------------------------------------------------------------
  // Execute
  // ------------------------------------------------------------------
  logic executing;
  logic is_access;

  assign executing = active_valid && !active_commit && active_decision == EXECUTE;
  assign is_access = active_request.opcode == OP_READ || active_request.opcode == OP_WRITE
                     || active_request.opcode == OP_RMW;

  assign access_start   = executing && is_access && !active_started;
  assign access_kind    = active_request.opcode == OP_READ  ? ACCESS_READ :
                          active_request.opcode == OP_WRITE ? ACCESS_WRITE : ACCESS_RMW;
  assign access_address = active_request.address;
  assign access_data    = active_request.data;
  assign access_mask    = active_request.mask;

  // ------------------------------------------------------------------
  // Commit
  // ------------------------------------------------------------------
  logic        committing;
  logic        source_stored;
  logic [7:0]  reply_opcode;
  logic [15:0] reply_sequence;
  logic [31:0] reply_host, reply_board, reply_address;
  logic [31:0] transient_data;
  logic [3:0]  transient_status;

  assign committing  = active_valid && active_commit && !tx_busy;
  assign reply_start = committing;
  assign reply_peer  = active_peer;

  // The header of a stored reply equals that of the request that commit
  // hands over (the executed request itself, or a replay equal to it),
  // so the header is copied at the handover and only data and status are
  // read from the stored reply while the frame is sent.
  assign reply = '{opcode: reply_opcode, sequence_number: reply_sequence, host: reply_host,
                   board: reply_board, address: reply_address,
                   data: source_stored ? stored_data : transient_data,
                   status: source_stored ? stored_status : transient_status};

  // ------------------------------------------------------------------
  // Arrival into the queue
  // ------------------------------------------------------------------
  logic check_free;
  logic queue_moves;
  logic arrival;

  assign check_free  = !check_valid || check_fires;
  assign queue_moves = queue_valid && check_free && !halted;
  assign arrival     = packet_valid && !quiet && !halted && !packet_bad;

  assign drop_quiet     = packet_valid && (quiet || halted);
  assign drop_malformed = packet_valid && !quiet && !halted && packet_bad;
  assign drop_busy      = arrival && queue_valid && !queue_moves;

  // ------------------------------------------------------------------
  // Decision counters
  // ------------------------------------------------------------------
  assign refused_session = check_fires && decision == SESSION_REPLY;
  assign replayed        = check_fires && decision == REPLAY;
  assign session_opened  = check_fires && decision == OPEN_NEW;
  assign drop_conflict   = check_fires && decision == DROP && sequence_wide + 1'b1 == session_expect
                           && same_session && check_request.opcode != OP_OPEN;
  assign drop_sequence   = check_fires && decision == DROP && !drop_conflict;

  // ------------------------------------------------------------------
  // Pipeline registers
  // ------------------------------------------------------------------
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      queue_valid     <= 1'b0;
      queue_request   <= '0;
      queue_peer      <= '0;
      check_valid     <= 1'b0;
      check_request   <= '0;
      check_peer      <= '0;
      active_valid    <= 1'b0;
      active_commit   <= 1'b0;
      active_started  <= 1'b0;
      active_decision <= EXECUTE;
      active_request  <= '0;
      active_peer     <= '0;
      active_status   <= ST_OK;
      active_data     <= '0;
    end else begin
      // queue
      if (arrival && (!queue_valid || queue_moves)) begin
        queue_valid   <= 1'b1;
        queue_request <= packet_request;
        queue_peer    <= packet_peer;
      end else if (queue_moves)
        queue_valid <= 1'b0;

      // check
      if (queue_moves) begin
        check_valid   <= 1'b1;
        check_request <= queue_request;
        check_peer    <= queue_peer;
      end else if (check_fires)
        check_valid <= 1'b0;

      if (check_fires && decision != DROP) begin
        active_valid    <= 1'b1;
        active_commit   <= decision != EXECUTE;
        active_started  <= 1'b0;
        active_decision <= decision;
        active_request  <= check_request;
        active_peer     <= check_peer;
        active_status   <= ST_OK;
        active_data     <= '0;
      end

      // execute
      if (executing) begin
        if (is_access) begin
          if (access_start)
            active_started <= 1'b1;
          if (access_done && active_started) begin
            active_commit <= 1'b1;
            active_status <= access_status;
            active_data   <= access_read_data;
          end
        end else begin
          active_commit <= 1'b1;
          if (active_request.opcode != OP_REBOOT)
            active_status <= ST_OPCODE;
          else if (active_request.data != REBOOT_KEY)
            active_status <= ST_ARGUMENT;
          else if (flash_busy)
            active_status <= ST_BUSY;
          else
            active_status <= ST_OK;
        end
      end

      // commit
      if (committing)
        active_valid <= 1'b0;
    end

  // ------------------------------------------------------------------
  // Session state, written by commit only
  // ------------------------------------------------------------------
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      session_open   <= 1'b0;
      session_host   <= '0;
      session_board  <= '0;
      session_expect <= '0;
      next_board     <= 32'd1;
      stored_valid   <= 1'b0;
      stored_request <= '0;
      stored_data    <= '0;
      stored_status  <= ST_OK;
      source_stored    <= 1'b0;
      reply_opcode     <= '0;
      reply_sequence   <= '0;
      reply_host       <= '0;
      reply_board      <= '0;
      reply_address    <= '0;
      transient_data   <= '0;
      transient_status <= ST_OK;
      halted         <= 1'b0;
    end else if (committing) begin
      reply_opcode     <= active_request.opcode;
      reply_sequence   <= active_request.sequence_number;
      reply_host       <= active_request.host;
      reply_board      <= active_request.board;
      reply_address    <= active_request.address;
      transient_data   <= '0;
      transient_status <= ST_SESSION;
      source_stored    <= active_decision == EXECUTE || active_decision == REPLAY;

      case (active_decision)
        EXECUTE: begin
          stored_valid   <= 1'b1;
          stored_request <= active_request;
          stored_data    <= active_data;
          stored_status  <= active_status;
          session_expect <= {1'b0, active_request.sequence_number} + 1'b1;
          if (active_request.opcode == OP_REBOOT && active_status == ST_OK)
            halted <= 1'b1;
        end

        OPEN_NEW: begin
          session_open   <= 1'b1;
          session_host   <= active_request.host;
          session_board  <= next_board;
          session_expect <= '0;
          next_board     <= (next_board == 32'hFFFFFFFF) ? 32'd1 : next_board + 1'b1;
          stored_valid   <= 1'b0;
          reply_board      <= next_board;
          transient_data   <= IDENTITY_VALUE;
          transient_status <= ST_OK;
        end

        OPEN_SAME: begin
          reply_board      <= session_board;
          transient_data   <= IDENTITY_VALUE;
          transient_status <= ST_OK;
        end

        default: ;
      endcase
    end

  // ------------------------------------------------------------------
  // Reconfiguration after the REBOOT reply has left
  // ------------------------------------------------------------------
  localparam int WAIT_BITS = $clog2(REBOOT_WAIT + 1);

  logic                 reply_sent;
  logic [WAIT_BITS-1:0] wait_left;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      reply_sent <= 1'b0;
      wait_left  <= WAIT_BITS'(REBOOT_WAIT);
      programn   <= 1'b1;
    end else begin
      if (halted && tx_done)
        reply_sent <= 1'b1;
      if (reply_sent) begin
        if (wait_left != '0)
          wait_left <= wait_left - 1'b1;
        else
          programn <= 1'b0;
      end
    end

endmodule
