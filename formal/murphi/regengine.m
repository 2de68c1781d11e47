-- ----------------------------------------------------------------------
-- regengine.m  Register request engine, cycle by cycle
-- ----------------------------------------------------------------------

const
  QUEUE       : 1;
  SESSIONS    : 2;
  SEQS        : 2;
  TIMEOUT     : 1;
  STALL_CHECK : true;
  STALL_TX    : true;

type
  Session  : 0..SESSIONS-1;
  Seq      : 0..SEQS;
  Depth    : 0..QUEUE;
  Kind     : enum { OPEN, ACCESS, REBOOT };
  Decision : enum { DROP, SESSION_REPLY, OPEN_SAME, OPEN_NEW, EXECUTE, REPLAY };
  Status   : enum { OK, BAD_SESSION, RESET, NOCLOCK };
  Response : enum { NONE, ACK, NACK };
  Buffer   : enum { STORED, TRANSIENT };

  Packet : record
    kind : Kind;
    sess : Session;
    seq  : Seq;
  end;

  Reply : record
    packet : Packet;
    status : Status;
  end;

  -- expect is a ghost field, the reply that the atomic rule gives for
  -- this packet (the status of an execution is known only at its end)
  Stage : record
    valid    : boolean;
    packet   : Packet;
    decision : Decision;
    timer    : 0..TIMEOUT;
    status   : Status;
    written  : boolean;
    expect   : Reply;
  end;

  Protocol : record
    open   : boolean;
    sess   : Session;
    expect : Seq;
    stored : Reply;
  end;

var
  queue      : array [1..QUEUE] of Packet;
  depth      : Depth;
  check      : Stage;
  execute    : Stage;
  commit     : Stage;
  state      : Protocol;
  reference  : Protocol;
  transient  : Reply;
  tx_busy    : boolean;
  tx_buffer  : Buffer;
  tx_expect  : Reply;
  halted     : boolean;

-- ----------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------

function Classify(p : Packet; s : Protocol) : Decision;
begin
  if p.kind = OPEN then
    if s.open & s.sess = p.sess then return OPEN_SAME; end;
    return OPEN_NEW;
  end;
  if !s.open | s.sess != p.sess then return SESSION_REPLY; end;
  if p.seq = s.expect then return EXECUTE; end;
  if p.seq + 1 = s.expect & p.kind = s.stored.packet.kind then return REPLAY; end;
  return DROP;
end;

-- The atomic rule, applied to the reference when a packet is checked
procedure Apply(p : Packet; d : Decision; var s : Protocol);
begin
  switch d
  case OPEN_NEW:
    s.open := true;
    s.sess := p.sess;
    s.expect := 0;
    undefine s.stored;
  case EXECUTE:
    s.expect := s.expect + 1;
    s.stored.packet := p;
    undefine s.stored.status;
  else
  end;
end;

procedure ClearStage(var st : Stage);
begin
  undefine st;
  st.valid := false;
end;

procedure Reboot();
begin
  undefine queue;
  depth := 0;
  ClearStage(check);
  ClearStage(execute);
  ClearStage(commit);
  undefine state;
  state.open := false;
  undefine reference;
  reference.open := false;
  undefine transient;
  tx_busy := false;
  undefine tx_buffer;
  undefine tx_expect;
  halted := false;
end;

-- ----------------------------------------------------------------------
-- One local clock cycle
-- ----------------------------------------------------------------------

-- Inputs of the cycle: a packet from the MAC (or none), the response of
-- the register port, and whether the transmitter finishes its frame.
ruleset arrive : boolean; kind : Kind; sess : Session; seq : 0..SEQS-1;
        response : Response; tx_done : boolean do
  rule "clock"
    (arrive | (kind = OPEN & sess = 0))
    & (kind = OPEN -> seq = 0)
    & (response != NONE ->
       (execute.valid & execute.decision = EXECUTE & isundefined(execute.status)))
    & (tx_done -> tx_busy)
  ==>
  var
    next_check   : Stage;
    next_execute : Stage;
    next_commit  : Stage;
    next_state   : Protocol;
    next_queue   : array [1..QUEUE] of Packet;
    next_depth   : Depth;
    next_tx_busy : boolean;
    sent         : Reply;
    packet       : Packet;
    reboot_now   : boolean;
  begin
    next_check := check;
    next_execute := execute;
    next_commit := commit;
    next_state := state;
    next_queue := queue;
    next_depth := depth;
    next_tx_busy := tx_busy;
    reboot_now := false;

    -- transmitter, reads its buffer until the frame ends
    if tx_done then
      if tx_buffer = STORED then
        sent := state.stored;
      else
        sent := transient;
      end;
      assert sent = tx_expect "reply differs from the atomic rule";
      next_tx_busy := false;
      if halted then reboot_now := true; end;
    end;

    -- commit writes the stored reply, held while a frame is on the wire
    if commit.valid & commit.decision = EXECUTE & !commit.written
       & (!tx_busy | !STALL_TX) then
      next_state.expect := state.expect + 1;
      next_state.stored.packet := commit.packet;
      next_state.stored.status := commit.status;
      if !isundefined(reference.stored.packet.kind) & reference.stored.packet = commit.packet then
        reference.stored.status := commit.status;
      end;
      next_commit.written := true;
    end;

    -- commit hands the reply to the transmitter
    if commit.valid & !tx_busy then
      switch commit.decision
      case EXECUTE, REPLAY:
        tx_buffer := STORED;
      case OPEN_NEW:
        next_state.open := true;
        next_state.sess := commit.packet.sess;
        next_state.expect := 0;
        undefine next_state.stored;
        transient := commit.expect;
        tx_buffer := TRANSIENT;
      case OPEN_SAME, SESSION_REPLY:
        transient := commit.expect;
        tx_buffer := TRANSIENT;
      else
        error "commit of a dropped packet";
      end;
      tx_expect := commit.expect;
      if commit.decision = EXECUTE then tx_expect.status := commit.status; end;
      if commit.decision = REPLAY then tx_expect := reference.stored; end;
      next_tx_busy := true;
      if commit.decision = EXECUTE & commit.packet.kind = REBOOT then
        halted := true;
      end;
      ClearStage(next_commit);
    end;

    -- register access, ended by the port or by the timeout
    if execute.valid & execute.decision = EXECUTE & isundefined(execute.status) then
      switch response
      case ACK:
        next_execute.status := OK;
      case NACK:
        next_execute.status := RESET;
      else
        if execute.timer = TIMEOUT then
          next_execute.status := NOCLOCK;
        else
          next_execute.timer := execute.timer + 1;
        end;
      end;
    end;
    if next_execute.valid
       & (next_execute.decision != EXECUTE | !isundefined(next_execute.status))
       & !next_commit.valid then
      next_commit := next_execute;
      next_commit.written := false;
      ClearStage(next_execute);
    end;

    -- check reads the protocol state, held while an older packet is
    -- ahead of commit
    if check.valid & !next_execute.valid & !halted
       & (!STALL_CHECK | (!execute.valid & !commit.valid)) then
      next_check.decision := Classify(check.packet, state);
      assert next_check.decision = Classify(check.packet, reference)
        "check differs from the atomic rule";
      next_check.expect.packet := check.packet;
      switch next_check.decision
      case SESSION_REPLY:
        next_check.expect.status := BAD_SESSION;
      case OPEN_NEW, OPEN_SAME:
        next_check.expect.status := OK;
      else
      end;
      Apply(check.packet, next_check.decision, reference);
      if next_check.decision != DROP then
        next_check.timer := 0;
        next_execute := next_check;
      end;
      ClearStage(next_check);
    end;

    -- receive queue, a packet that finds it full is dropped
    if !next_check.valid & next_depth > 0 & !halted then
      next_check.valid := true;
      next_check.packet := queue[1];
      for i : 1..QUEUE do
        if i < QUEUE then next_queue[i] := queue[i + 1]; end;
      end;
      undefine next_queue[QUEUE];
      next_depth := next_depth - 1;
    end;
    if arrive & next_depth < QUEUE then
      packet.kind := kind;
      packet.sess := sess;
      if kind = OPEN then undefine packet.seq; else packet.seq := seq; end;
      next_depth := next_depth + 1;
      next_queue[next_depth] := packet;
    end;

    check := next_check;
    execute := next_execute;
    commit := next_commit;
    state := next_state;
    queue := next_queue;
    depth := next_depth;
    tx_busy := next_tx_busy;
    if !tx_busy then
      undefine tx_buffer;
      undefine tx_expect;
      undefine transient;
    elsif tx_buffer = STORED then
      undefine transient;
    end;

    if reboot_now then Reboot(); end;
  end;
end;

-- ----------------------------------------------------------------------
-- Start and properties
-- ----------------------------------------------------------------------

startstate
begin
  Reboot();
end;

invariant "access ends within the timeout"
  execute.valid -> (execute.timer <= TIMEOUT);

invariant "engine state equals the atomic rule when idle"
  (!check.valid & !execute.valid & !commit.valid & !halted)
  -> (state.open = reference.open
      & (state.open -> (state.sess = reference.sess & state.expect = reference.expect)));

liveness "engine drains"
  depth = 0 & !check.valid & !execute.valid & !commit.valid & !tx_busy;

cover "replay checked while a frame is on the wire"
  tx_busy & execute.valid & execute.decision = REPLAY;

cover "packet queued behind an access"
  depth = QUEUE & execute.valid & execute.decision = EXECUTE;
