-- ----------------------------------------------------------------------
-- regproto_original.m  Register transport, sequence-only rule
-- ----------------------------------------------------------------------

const
  SLOTS         : 3;
  SEQS          : 3;
  HOST_RESTARTS : 1;
  BOARD_RESETS  : 1;
  REBOOTS       : 1;

type
  Slot       : scalarset(SLOTS);
  OpId       : scalarset(SLOTS + 3);
  Seq        : 0..SEQS-1;
  Kind       : enum { ACCESS, REBOOT };
  Dir        : enum { TO_BOARD, TO_HOST };
  HostPhase  : enum { READY, WAITING };
  BoardPhase : enum { RUNNING, REBOOTING };

  -- op and before_reset are ghost fields that the packet does not carry
  Message : record
    valid        : boolean;
    dir          : Dir;
    kind         : Kind;
    seq          : Seq;
    op           : OpId;
    before_reset : boolean;
  end;

  HostState : record
    phase : HostPhase;
    seq   : Seq;
    kind  : Kind;
    op    : OpId;
    acked : boolean;
  end;

  BoardState : record
    phase       : BoardPhase;
    stored      : boolean;
    last        : Seq;
    stored_kind : Kind;
    stored_op   : OpId;
  end;

var
  channel       : array [Slot] of Message;
  host          : HostState;
  board         : BoardState;
  executed      : array [OpId] of boolean;
  superseded    : array [OpId] of boolean;
  restarts_left : 0..HOST_RESTARTS;
  resets_left   : 0..BOARD_RESETS;
  reboots_left  : 0..REBOOTS;

-- ----------------------------------------------------------------------
-- References
-- ----------------------------------------------------------------------

function OpRef(o : OpId) : boolean;
begin
  if host.phase = WAITING & host.op = o then return true; end;
  if board.stored & board.stored_op = o then return true; end;
  return exists s : Slot do channel[s].valid & channel[s].op = o end;
end;

procedure Tidy();
begin
  for o : OpId do
    if !OpRef(o) then
      undefine executed[o];
      undefine superseded[o];
    end;
  end;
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

-- ----------------------------------------------------------------------
-- Board
-- ----------------------------------------------------------------------

procedure BoardReset();
begin
  for s : Slot do
    if channel[s].valid then channel[s].before_reset := true; end;
  end;
  undefine board;
  board.phase := RUNNING;
  board.stored := false;
end;

procedure Execute(s : Slot);
var o : OpId;
begin
  o := channel[s].op;
  assert !executed[o] "request executed twice";
  assert !channel[s].before_reset "request sent before the board reset executed";
  assert !superseded[o] "request executed out of host order";
  executed[o] := true;

  board.stored := true;
  board.last := channel[s].seq;
  board.stored_kind := channel[s].kind;
  board.stored_op := o;
  channel[s].dir := TO_HOST;
  channel[s].before_reset := false;
  if channel[s].kind = REBOOT then board.phase := REBOOTING; end;
end;

ruleset s : Slot do
  rule "board takes request"
    channel[s].valid & channel[s].dir = TO_BOARD
  ==>
  begin
    if board.phase = REBOOTING then
      ClearSlot(s);
    elsif !board.stored then
      Execute(s);
    elsif channel[s].seq = (board.last + 1) % SEQS then
      Execute(s);
    elsif channel[s].seq = board.last then
      -- the stored reply goes out whatever the request holds
      channel[s].dir := TO_HOST;
      channel[s].kind := board.stored_kind;
      channel[s].op := board.stored_op;
      channel[s].before_reset := false;
    else
      ClearSlot(s);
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

rule "host restarts"
  restarts_left > 0
==>
begin
  restarts_left := restarts_left - 1;
  undefine host;
  host.phase := READY;
  host.seq := 0;
  host.acked := false;
  Tidy();
end;

ruleset k : Kind do
  rule "host issues request"
    host.phase = READY & (k = REBOOT -> reboots_left > 0)
  ==>
  var o : OpId;
  begin
    o := FreeOp();
    for x : OpId do
      if OpRef(x) then superseded[x] := true; end;
    end;
    executed[o] := false;
    superseded[o] := false;
    if k = REBOOT then reboots_left := reboots_left - 1; end;

    host.phase := WAITING;
    host.kind := k;
    host.op := o;
    host.acked := false;
  end;
end;

ruleset s : Slot do
  rule "host sends"
    !channel[s].valid & host.phase = WAITING
  ==>
  begin
    channel[s].valid := true;
    channel[s].dir := TO_BOARD;
    channel[s].kind := host.kind;
    channel[s].seq := host.seq;
    channel[s].op := host.op;
    channel[s].before_reset := false;
  end;

  rule "host takes reply"
    channel[s].valid & channel[s].dir = TO_HOST
  ==>
  begin
    if host.phase = WAITING & channel[s].seq = host.seq then
      assert channel[s].op = host.op "reply belongs to another request";
      host.phase := READY;
      host.seq := (host.seq + 1) % SEQS;
      host.acked := true;
      undefine host.kind;
      undefine host.op;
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
  host.phase := READY;
  host.seq := 0;
  host.acked := false;
  undefine board;
  board.phase := RUNNING;
  board.stored := false;
  undefine executed;
  undefine superseded;
  restarts_left := HOST_RESTARTS;
  resets_left := BOARD_RESETS;
  reboots_left := REBOOTS;
end;

invariant "host retry is answered"
  (host.phase = WAITING & board.phase = RUNNING & board.stored)
  -> (host.seq = (board.last + 1) % SEQS
      | (host.seq = board.last & board.stored_op = host.op));

liveness "request completes"
  host.phase = READY & host.acked;
