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
    if (reset) begin
      quiet_left <= QUIET_BITS'(QUIET_CYCLES);
      quiet      <= 1'b1;
    end else if (quiet_left != '0) begin
      quiet_left <= quiet_left - 1'b1;
      quiet      <= quiet_left != QUIET_BITS'(1);
    end

  // ------------------------------------------------------------------
  // Check
  // ------------------------------------------------------------------
  // The comparisons with the session state take two register stages, so
  // check decides two cycles after its request arrived and two cycles
  // after the last commit, when the registered comparisons show the state
  // that it must read. This lengthens the check stall by two cycles and
  // changes no decision.
  decision_t   decision;
  logic        check_fires;
  logic [1:0]  check_fresh;
  logic [1:0]  committed_last;
  logic [16:0] sequence_wide;
  logic        host_equal, board_equal, expect_equal, previous_equal;
  logic [5:0]  stored_parts;
  logic        opening, session_was_open, stored_was_valid;
  logic        is_open, open_same, same_session, stored_equal, at_expect, at_previous;

  assign sequence_wide = {1'b0, check_request.sequence_number};

  always_ff @(posedge clock) begin
    opening          <= check_request.opcode == OP_OPEN;
    session_was_open <= session_open;
    stored_was_valid <= stored_valid;
    host_equal       <= check_request.host == session_host;
    board_equal      <= check_request.board == session_board;
    expect_equal     <= sequence_wide == session_expect && !session_expect[16];
    previous_equal   <= sequence_wide + 1'b1 == session_expect;
    stored_parts     <= {{check_request.opcode, check_request.sequence_number}
                         == {stored_request.opcode, stored_request.sequence_number},
                         check_request.host == stored_request.host,
                         check_request.board == stored_request.board,
                         check_request.address == stored_request.address,
                         check_request.data == stored_request.data,
                         check_request.mask == stored_request.mask};

    is_open      <= opening;
    open_same    <= session_was_open && host_equal;
    same_session <= session_was_open && host_equal && board_equal;
    stored_equal <= stored_was_valid && &stored_parts;
    at_expect    <= expect_equal;
    at_previous  <= previous_equal;
  end

  // Each enum value is assigned in its own branch, because Icarus rejects
  // a conditional operator between enum values without a cast.
  always_comb begin
    if (is_open && open_same)
      decision = OPEN_SAME;
    else if (is_open)
      decision = OPEN_NEW;
    else if (!same_session)
      decision = SESSION_REPLY;
    else if (at_expect)
      decision = EXECUTE;
    else if (at_previous && stored_equal)
      decision = REPLAY;
    else
      decision = DROP;
  end

  assign check_fires = check_valid && !active_valid && !halted && check_fresh == 2'b00
                       && committed_last == 2'b00;

  // ------------------------------------------------------------------
  // Execute
  // ------------------------------------------------------------------
  logic executing;
  logic is_access;

  assign executing = active_valid && !active_commit && active_decision == EXECUTE;
  assign is_access = active_request.opcode == OP_READ || active_request.opcode == OP_WRITE
                     || active_request.opcode == OP_RMW;

  // The start is a registered pulse, raised in the cycle after execute
  // took the request. The access begins in that cycle.
  always_ff @(posedge clock or posedge reset)
    if (reset)
      access_start <= 1'b0;
    else
      access_start <= executing && is_access && !active_started && !access_start;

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
  assign reply.opcode          = reply_opcode;
  assign reply.sequence_number = reply_sequence;
  assign reply.host            = reply_host;
  assign reply.board           = reply_board;
  assign reply.address         = reply_address;
  assign reply.data            = source_stored ? stored_data : transient_data;
  assign reply.status          = source_stored ? stored_status : transient_status;

  // ------------------------------------------------------------------
  // Arrival into the queue
  // ------------------------------------------------------------------
  // The parser holds a request for many cycles after packet_valid, so
  // the arrival is decided from registered flags a cycle later.
  logic check_free;
  logic queue_moves;
  logic arrived, arrived_quiet, arrived_bad;
  logic arrival;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      arrived       <= 1'b0;
      arrived_quiet <= 1'b0;
      arrived_bad   <= 1'b0;
    end else begin
      arrived       <= packet_valid;
      arrived_quiet <= quiet || halted;
      arrived_bad   <= packet_bad;
    end

  // A move from the queue into check is decided a cycle ahead, which
  // keeps the wide load enables on registers. Check stays taken while a
  // move is under way.
  assign check_free = (!check_valid || check_fires) && !queue_moves;

  always_ff @(posedge clock or posedge reset)
    if (reset)
      queue_moves <= 1'b0;
    else
      queue_moves <= queue_valid && check_free && !halted;

  assign arrival = arrived && !arrived_quiet && !halted && !arrived_bad;

  assign drop_quiet     = arrived && (arrived_quiet || halted);
  assign drop_malformed = arrived && !arrived_quiet && !halted && arrived_bad;
  assign drop_busy      = arrival && queue_valid && !queue_moves;

  // ------------------------------------------------------------------
  // Decision counters
  // ------------------------------------------------------------------
  assign refused_session = check_fires && decision == SESSION_REPLY;
  assign replayed        = check_fires && decision == REPLAY;
  assign session_opened  = check_fires && decision == OPEN_NEW;
  assign drop_conflict   = check_fires && decision == DROP && at_previous;
  assign drop_sequence   = check_fires && decision == DROP && !at_previous;

  // ------------------------------------------------------------------
  // Pipeline registers
  // ------------------------------------------------------------------
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      check_fresh    <= '0;
      committed_last <= '0;
    end else begin
      check_fresh    <= {check_fresh[0], queue_moves};
      committed_last <= {committed_last[0], committing};
    end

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
          if (access_done && active_started && !access_start) begin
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
