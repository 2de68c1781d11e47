-- ----------------------------------------------------------------------
-- regproto.m  Register transport, session rule, message level
-- ----------------------------------------------------------------------

const
  SLOTS           : 3;
  SEQS            : 2;
  HOST_RESTARTS   : 1;
  BOARD_RESETS    : 1;
  REBOOTS         : 1;
  QUIET_LIFETIMES : 2;
  CHECK_LIVENESS  : true;

type
  Slot       : scalarset(SLOTS);
  HostId     : scalarset(SLOTS + 3);
  BoardId    : scalarset(SLOTS + 3);
  OpId       : scalarset(SLOTS + 3);
  Seq        : 0..SEQS;
  Kind       : enum { OPEN, ACCESS, REBOOT };
  Dir        : enum { TO_BOARD, TO_HOST };
  Status     : enum { OK, SESSION };
  HostPhase  : enum { IDLE, OPENING, READY, WAITING };
  BoardPhase : enum { QUIET_FIRST, QUIET_SECOND, CLOSED, OPENED, REBOOTING };
  Sent       : enum { BEFORE_RESET, FIRST_LIFETIME, LATER };

  -- op and sent are ghost fields that the packet does not carry
  Message : record
    valid  : boolean;
    dir    : Dir;
    kind   : Kind;
    host   : HostId;
    board  : BoardId;
    seq    : Seq;
    status : Status;
    op     : OpId;
    sent   : Sent;
  end;

  HostState : record
    phase : HostPhase;
    host  : HostId;
    board : BoardId;
    seq   : Seq;
    kind  : Kind;
    op    : OpId;
    acked : boolean;
  end;

  BoardState : record
    phase       : BoardPhase;
    host        : HostId;
    board       : BoardId;
    expect      : Seq;
    stored_kind : Kind;
    stored_op   : OpId;
    issued      : array [BoardId] of boolean;
  end;

var
  channel       : array [Slot] of Message;
  host          : HostState;
  board         : BoardState;
  executed      : array [OpId] of boolean;
  stale         : array [OpId] of boolean;
  superseded    : array [OpId] of boolean;
  restarts_left : 0..HOST_RESTARTS;
  resets_left   : 0..BOARD_RESETS;
  reboots_left  : 0..REBOOTS;

-- ----------------------------------------------------------------------
-- References
-- ----------------------------------------------------------------------

function HostRef(h : HostId) : boolean;
begin
  if host.phase != IDLE & host.host = h then return true; end;
  if board.phase = OPENED & board.host = h then return true; end;
  return exists s : Slot do channel[s].valid & channel[s].host = h end;
end;

function BoardRef(b : BoardId) : boolean;
begin
  if (host.phase = READY | host.phase = WAITING) & host.board = b then return true; end;
  if board.phase = OPENED & board.board = b then return true; end;
  return exists s : Slot do
    channel[s].valid & !isundefined(channel[s].board) & channel[s].board = b
  end;
end;

function OpRef(o : OpId) : boolean;
begin
  if host.phase = WAITING & host.op = o then return true; end;
  if board.phase = OPENED & board.expect > 0 & board.stored_op = o then return true; end;
  if board.phase = REBOOTING & board.stored_op = o then return true; end;
  return exists s : Slot do
    channel[s].valid & !isundefined(channel[s].op) & channel[s].op = o
  end;
end;

-- Values that nothing refers to any more are returned to the pool, so
-- that a state does not remember numbers that can never be compared.
procedure Tidy();
var
  board_used : array [BoardId] of boolean;
  op_used    : array [OpId] of boolean;
begin
  for b : BoardId do board_used[b] := false; end;
  for o : OpId do op_used[o] := false; end;

  if host.phase = READY | host.phase = WAITING then board_used[host.board] := true; end;
  if host.phase = WAITING then op_used[host.op] := true; end;
  if board.phase = OPENED then
    board_used[board.board] := true;
    if board.expect > 0 then op_used[board.stored_op] := true; end;
  end;
  if board.phase = REBOOTING then op_used[board.stored_op] := true; end;
  for s : Slot do
    if channel[s].valid then
      if !isundefined(channel[s].board) then board_used[channel[s].board] := true; end;
      if !isundefined(channel[s].op) then op_used[channel[s].op] := true; end;
    end;
  end;

  for b : BoardId do
    if !board_used[b] then board.issued[b] := false; end;
  end;
  for o : OpId do
    if !op_used[o] then
      undefine executed[o];
      undefine stale[o];
      undefine superseded[o];
    end;
  end;
end;

-- Unreferenced values are interchangeable, so the first one found stands
-- for all of them. The sizes leave one free in every reachable state.
function FreeHost() : HostId;
begin
  for h : HostId do
    if !HostRef(h) then return h; end;
  end;
  error "no free host number";
end;

function FreeBoard() : BoardId;
begin
  for b : BoardId do
    if !BoardRef(b) & !board.issued[b] then return b; end;
  end;
  error "no free board number";
end;

function FreeOp() : OpId;
begin
  for o : OpId do
    if !OpRef(o) then return o; end;
  end;
  error "no free operation";
end;

procedure ClearSlot(s : Slot);
begin
  undefine channel[s];
  channel[s].valid := false;
end;

-- A request becomes stale when the board opens a session other than the
-- one the request was sent in.
procedure MarkStale(h : HostId; b : BoardId);
begin
  for s : Slot do
    if channel[s].valid & !isundefined(channel[s].op)
       & (channel[s].host != h | channel[s].board != b) then
      stale[channel[s].op] := true;
    end;
  end;
  if host.phase = WAITING & (host.host != h | host.board != b) then
    stale[host.op] := true;
  end;
end;

-- ----------------------------------------------------------------------
-- Board
-- ----------------------------------------------------------------------

procedure BoardReset();
begin
  for s : Slot do
    if channel[s].valid then channel[s].sent := BEFORE_RESET; end;
  end;
  undefine board;
  board.phase := QUIET_FIRST;
  for b : BoardId do board.issued[b] := false; end;
end;

procedure Reply(s : Slot; status : Status);
begin
  channel[s].dir := TO_HOST;
  channel[s].status := status;
  channel[s].sent := LATER;
end;

procedure Execute(s : Slot);
var o : OpId;
begin
  o := channel[s].op;
  assert channel[s].sent != BEFORE_RESET "request sent before the board reset executed";
  assert !executed[o] "request executed twice";
  assert !stale[o] "request of an older session or board life executed";
  assert !superseded[o] "request executed out of host order";
  executed[o] := true;

  board.stored_kind := channel[s].kind;
  board.stored_op := o;
  board.expect := board.expect + 1;
  Reply(s, OK);
  if channel[s].kind = REBOOT then board.phase := REBOOTING; end;
end;

function OpensSession(s : Slot) : boolean;
begin
  return board.phase = CLOSED
         | (board.phase = OPENED & board.host != channel[s].host);
end;

ruleset s : Slot do
  rule "board takes OPEN"
    channel[s].valid & channel[s].dir = TO_BOARD & channel[s].kind = OPEN
    & !OpensSession(s)
  ==>
  begin
    if board.phase = OPENED then
      channel[s].board := board.board;
      Reply(s, OK);
    else
      ClearSlot(s);
    end;
    Tidy();
  end;
end;

-- The board number is a rule parameter, so that every number not handed
-- out in this life is tried, since the counter restarts at a reset. The
-- unreferenced numbers are all alike and only the first is tried.
ruleset s : Slot; b : BoardId do
  rule "board opens session"
    channel[s].valid & channel[s].dir = TO_BOARD & channel[s].kind = OPEN
    & OpensSession(s) & !board.issued[b] & (BoardRef(b) | b = FreeBoard())
  ==>
  begin
    MarkStale(channel[s].host, b);
    board.phase := OPENED;
    board.host := channel[s].host;
    board.board := b;
    board.issued[b] := true;
    board.expect := 0;
    undefine board.stored_kind;
    undefine board.stored_op;
    channel[s].board := b;
    Reply(s, OK);
    Tidy();
  end;
end;

ruleset s : Slot do
  rule "board takes request"
    channel[s].valid & channel[s].dir = TO_BOARD & channel[s].kind != OPEN
  ==>
  begin
    switch board.phase
    case QUIET_FIRST, QUIET_SECOND, REBOOTING:
      ClearSlot(s);

    case CLOSED:
      Reply(s, SESSION);

    case OPENED:
      if channel[s].host != board.host | channel[s].board != board.board then
        Reply(s, SESSION);
      elsif channel[s].seq = board.expect then
        Execute(s);
      elsif channel[s].seq + 1 = board.expect then
        if channel[s].kind != board.stored_kind then
          error "repeat differs from the stored request";
        end;
        assert channel[s].op = board.stored_op "repeat answered for another request";
        Reply(s, OK);
      elsif channel[s].seq + 1 < board.expect then
        ClearSlot(s);
      else
        error "request ahead of the board sequence";
      end;
    end;
    Tidy();
  end;
end;

rule "board reboot takes effect"
  board.phase = REBOOTING
==>
begin
  BoardReset();
  Tidy();
end;

-- The quiet time lasts two packet lifetimes. A host that takes a reply
-- sent before the reset stops repeating its OPEN within the first
-- lifetime, so every copy of that OPEN is gone when the quiet time ends.
rule "board quiet, first lifetime ends"
  board.phase = QUIET_FIRST
==>
begin
  for s : Slot do
    if channel[s].valid & channel[s].sent = BEFORE_RESET then ClearSlot(s); end;
  end;
  if QUIET_LIFETIMES = 2 then
    board.phase := QUIET_SECOND;
  else
    board.phase := CLOSED;
  end;
  Tidy();
end;

rule "board quiet time ends"
  board.phase = QUIET_SECOND
==>
begin
  for s : Slot do
    if channel[s].valid & channel[s].sent = FIRST_LIFETIME then ClearSlot(s); end;
  end;
  board.phase := CLOSED;
  Tidy();
end;

rule "board reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  BoardReset();
  Tidy();
end;

-- ----------------------------------------------------------------------
-- Host
-- ----------------------------------------------------------------------

rule "host opens"
  host.phase = IDLE & exists h : HostId do !HostRef(h) end
==>
var h : HostId;
begin
  h := FreeHost();
  host.phase := OPENING;
  host.host := h;
  host.acked := false;
end;

rule "host restarts"
  restarts_left > 0 & exists h : HostId do !HostRef(h) end
==>
var h : HostId;
begin
  h := FreeHost();
  restarts_left := restarts_left - 1;
  undefine host;
  host.phase := OPENING;
  host.host := h;
  host.acked := false;
  Tidy();
end;

ruleset k : Kind do
  rule "host issues request"
    host.phase = READY & host.seq < SEQS & k != OPEN
    & (k = REBOOT -> reboots_left > 0)
  ==>
  var o : OpId;
  begin
    o := FreeOp();
    for x : OpId do
      if OpRef(x) then superseded[x] := true; end;
    end;
    executed[o] := false;
    stale[o] := false;
    superseded[o] := false;
    if k = REBOOT then reboots_left := reboots_left - 1; end;

    host.phase := WAITING;
    host.kind := k;
    host.op := o;
    host.acked := false;
  end;
end;

rule "host session used up"
  host.phase = READY & host.seq = SEQS
==>
begin
  undefine host;
  host.phase := IDLE;
  host.acked := false;
end;

ruleset s : Slot do
  rule "host sends"
    !channel[s].valid & (host.phase = OPENING | host.phase = WAITING)
  ==>
  begin
    channel[s].valid := true;
    channel[s].dir := TO_BOARD;
    channel[s].host := host.host;
    if board.phase = QUIET_FIRST then
      channel[s].sent := FIRST_LIFETIME;
    else
      channel[s].sent := LATER;
    end;
    if host.phase = OPENING then
      channel[s].kind := OPEN;
    else
      channel[s].kind := host.kind;
      channel[s].board := host.board;
      channel[s].seq := host.seq;
      channel[s].op := host.op;
    end;
  end;

  rule "host takes reply"
    channel[s].valid & channel[s].dir = TO_HOST
  ==>
  var matched : boolean;
  begin
    if channel[s].kind = OPEN then
      if channel[s].status != OK then error "OPEN refused"; end;
      if host.phase = OPENING & channel[s].host = host.host then
        host.phase := READY;
        host.board := channel[s].board;
        host.seq := 0;
      end;
    else
      matched := host.phase = WAITING
                 & channel[s].host = host.host & channel[s].board = host.board
                 & channel[s].seq = host.seq & channel[s].kind = host.kind;
      if matched then
        assert channel[s].op = host.op "reply belongs to another request";
        if channel[s].status = OK then
          assert executed[host.op] "OK reply for a request not executed";
          host.phase := READY;
          host.seq := host.seq + 1;
          host.acked := true;
          undefine host.kind;
          undefine host.op;
        else
          undefine host;
          host.phase := IDLE;
          host.acked := false;
        end;
      end;
    end;
    ClearSlot(s);
    Tidy();
  end;
end;

-- ----------------------------------------------------------------------
-- Channel
-- ----------------------------------------------------------------------

ruleset s : Slot do
  rule "channel loses"
    channel[s].valid
  ==>
  begin
    ClearSlot(s);
    Tidy();
  end;
end;

ruleset s : Slot; t : Slot do
  rule "channel duplicates"
    channel[s].valid & !channel[t].valid
  ==>
  begin
    channel[t] := channel[s];
  end;
end;

-- ----------------------------------------------------------------------
-- Start and properties
-- ----------------------------------------------------------------------

startstate
begin
  for s : Slot do ClearSlot(s); end;
  undefine host;
  host.phase := IDLE;
  host.acked := false;
  undefine board;
  board.phase := CLOSED;
  for b : BoardId do board.issued[b] := false; end;
  undefine executed;
  undefine stale;
  undefine superseded;
  restarts_left := HOST_RESTARTS;
  resets_left := BOARD_RESETS;
  reboots_left := REBOOTS;
end;

invariant "stored reply matches the sequence"
  board.phase = OPENED -> (board.expect = 0) = isundefined(board.stored_op);

-- Every repeat of the outstanding request draws a reply, unless the
-- board is in its quiet time or rebooting, which both end by themselves.
invariant "host retry is answered"
  (host.phase = WAITING & (board.phase = CLOSED | board.phase = OPENED))
  -> (board.phase = CLOSED
      | host.host != board.host | host.board != board.board
      | host.seq = board.expect
      | (host.seq + 1 = board.expect & board.stored_op = host.op));

-- The proof of this property takes minutes at three slots, so it can be
-- switched off for the larger runs.
liveness "request completes"
  !CHECK_LIVENESS | (host.phase = READY & host.acked);

cover "repeat answered from the stored reply"
  board.phase = OPENED & board.expect > 0 & host.phase = WAITING
  & exists s : Slot do
      channel[s].valid & channel[s].dir = TO_BOARD & channel[s].kind != OPEN
      & channel[s].host = board.host & channel[s].board = board.board
      & channel[s].seq + 1 = board.expect
    end;

cover "old-session request reaches the board"
  board.phase = OPENED
  & exists s : Slot do
      channel[s].valid & channel[s].dir = TO_BOARD & channel[s].kind != OPEN
      & channel[s].host != board.host & !executed[channel[s].op]
    end;

cover "REBOOT retried after the reboot"
  board.phase = CLOSED & host.phase = WAITING & host.kind = REBOOT
  & executed[host.op];

cover "OPEN duplicate meets its own session"
  board.phase = OPENED & board.expect > 0
  & exists s : Slot do
      channel[s].valid & channel[s].dir = TO_BOARD & channel[s].kind = OPEN
      & channel[s].host = board.host
    end;
