-- Connection messages on one link, our engine (side 0) against its link partner (side 1)

const
  DEPTH: 2;
  FAULTS: 2;

  -- variants for the make targets that must fail
  IDLE_ANSWERS_BREAK: false;
  BREAK_TIMEOUT: true;
  STRAY_BREAK: false;

type
  Side: 0..1;
  Value: 0..1;
  Slot: 0..DEPTH - 1;

  Kind: enum { OPEN, OPEN_ACCEPT, OPEN_REJECT, RRDY, FRAME, DONE, CLOSE, BREAK };

  Message: record
    kind: Kind;
    awt: Value;
    address: Value;
  end;

  Channel: record
    count: 0..DEPTH;
    slot: array [Slot] of Message;
  end;

  Phase: enum { IDLE, GRANTED, OPENING, ANSWERING, CONNECTED, CLOSING, BREAKING };

  Engine: record
    phase: Phase;
    awt: Value;
    credit: 0..1;
    given: 0..1;
    done_sent: boolean;
    done_seen: boolean;
    winner: Side;
    closed: boolean;
  end;

var
  side: array [Side] of Engine;
  address: array [Side] of Value;
  listed: boolean;
  wire: array [Side] of Channel;
  faults: 0..FAULTS;
  answered: boolean;

-- channels, wire[s] carries what side s sends

function room(s: Side): boolean;
begin
  return wire[s].count < DEPTH;
end;

function head(s: Side): Kind;
begin
  return wire[s].slot[0].kind;
end;

procedure send(s: Side; kind: Kind);
begin
  wire[s].slot[wire[s].count].kind := kind;
  wire[s].count := wire[s].count + 1;
end;

procedure pop(s: Side);
begin
  for i: Slot do
    if i + 1 < wire[s].count then
      wire[s].slot[i] := wire[s].slot[i + 1];
    end;
  end;
  wire[s].count := wire[s].count - 1;
  undefine wire[s].slot[wire[s].count];
end;

function quiet(): boolean;
begin
  return wire[0].count = 0 & wire[1].count = 0;
end;

-- Only one BREAK may be answered between two open requests.
procedure answer_break(s: Side);
begin
  assert !answered "endless BREAK trade";
  answered := true;
  send(s, BREAK);
end;

-- engine states

procedure go_idle(s: Side);
begin
  side[s].phase := IDLE;
  undefine side[s].awt;
  undefine side[s].credit;
  undefine side[s].given;
  undefine side[s].done_sent;
  undefine side[s].done_seen;
  side[s].closed := false;
end;

procedure leave_idle(s: Side; phase: Phase);
begin
  side[s].phase := phase;
  side[s].closed := false;
end;

procedure connect(s: Side);
begin
  side[s].phase := CONNECTED;
  undefine side[s].awt;
  side[s].credit := 0;
  side[s].given := 0;
  side[s].done_sent := false;
  side[s].done_seen := false;
end;

procedure close_done(s: Side);
begin
  go_idle(s);
  side[s].closed := true;
end;

procedure broken(s: Side);
begin
  assert !side[s].closed "a connection ended by CLOSE became BROKEN";
end;

procedure start_break(s: Side);
begin
  send(s, BREAK);
  go_idle(s);
  side[s].phase := BREAKING;
end;

-- The BREAK that answers our own is not answered, nor one that meets an idle phy.
function answers_break(s: Side): boolean;
begin
  if side[s].phase = IDLE then
    return IDLE_ANSWERS_BREAK;
  end;
  return side[s].phase != BREAKING;
end;

function needs_room(s: Side): boolean;
begin
  if head(1 - s) = BREAK then
    return answers_break(s);
  end;
  return head(1 - s) = CLOSE & side[s].phase = CONNECTED;
end;

-- crossing OPENs by the SAS rule, on real addresses
procedure cross(s: Side);
var
  o: Side;
  theirs: boolean;
  winner: Side;
begin
  o := 1 - s;
  theirs := wire[o].slot[0].awt > side[s].awt
            | (wire[o].slot[0].awt = side[s].awt & wire[o].slot[0].address > address[s]);
  if theirs then
    winner := o;
  else
    winner := s;
  end;

  if !isundefined(side[o].winner) then
    assert side[o].winner = winner "sides disagree on the crossing winner";
  end;
  side[s].winner := winner;

  if theirs then
    undefine side[s].awt;
    side[s].phase := ANSWERING;
  end;
end;

procedure take_break(s: Side);
begin
  switch side[s].phase
  case BREAKING:
    go_idle(s);

  case IDLE:
    if IDLE_ANSWERS_BREAK then
      answer_break(s);
    end;

  -- In ANSWERING the BREAK replaces the answer.
  else
    broken(s);
    answer_break(s);
    go_idle(s);
  end;
end;

procedure receive(s: Side);
var kind: Kind;
begin
  kind := head(1 - s);

  if kind = BREAK then
    take_break(s);
  else
    switch side[s].phase
    case IDLE, GRANTED:
      if kind = OPEN then
        leave_idle(s, ANSWERING);
      else
        error "unexpected message while idle";
      end;

    case OPENING:
      switch kind
      case OPEN:
        cross(s);
      case OPEN_ACCEPT:
        connect(s);
      case OPEN_REJECT:
        go_idle(s);
      else
        error "unexpected message while opening";
      end;

    case ANSWERING:
      error "unexpected message while answering";

    case CONNECTED:
      switch kind
      case RRDY:
        assert side[s].credit = 0 "RRDY beyond one frame";
        side[s].credit := 1;
      case FRAME:
        assert side[s].given = 1 "frame without credit";
        side[s].given := 0;
      case DONE:
        assert !side[s].done_seen "second DONE";
        side[s].done_seen := true;
      case CLOSE:
        assert side[s].done_sent & side[s].done_seen "CLOSE before DONE both ways";
        send(s, CLOSE);
        close_done(s);
      else
        error "unexpected message while connected";
      end;

    case CLOSING:
      switch kind
      case RRDY:
      case CLOSE:
        close_done(s);
      else
        error "unexpected message while closing";
      end;

    -- While waiting for the answer to our BREAK everything else is dropped.
    case BREAKING:
    end;
  end;

  pop(1 - s);
end;

-- link up

procedure clear_link();
begin
  for s: Side do
    go_idle(s);
    undefine side[s].winner;
    wire[s].count := 0;
    undefine wire[s].slot;
  end;
  answered := false;
end;

ruleset ours: Value; on_list: boolean do
  startstate "link up"
  begin
    address[0] := ours;
    address[1] := 1 - ours;
    listed := on_list;
    faults := FAULTS;
    clear_link();
  end;
end;

-- each side

ruleset s: Side do

  rule "open requested"
    side[s].phase = IDLE
  ==>
  begin
    leave_idle(s, GRANTED);
    answered := false;
  end;

  ruleset w: Value do
    rule "send OPEN"
      side[s].phase = GRANTED & room(s)
    ==>
    begin
      send(s, OPEN);
      wire[s].slot[wire[s].count - 1].awt := w;
      wire[s].slot[wire[s].count - 1].address := address[s];
      side[s].phase := OPENING;
      side[s].awt := w;
      undefine side[s].winner;
    end;
  end;

  -- Our engine rejects a source that is not in its ID table.
  rule "send OPEN_ACCEPT"
    side[s].phase = ANSWERING & room(s) & (s = 1 | listed)
  ==>
  begin
    send(s, OPEN_ACCEPT);
    connect(s);
  end;

  rule "send OPEN_REJECT"
    side[s].phase = ANSWERING & room(s)
  ==>
  begin
    send(s, OPEN_REJECT);
    go_idle(s);
  end;

  rule "send RRDY"
    side[s].phase = CONNECTED & side[s].given = 0 & !side[s].done_seen & room(s)
  ==>
  begin
    send(s, RRDY);
    side[s].given := 1;
  end;

  rule "send frame"
    side[s].phase = CONNECTED & side[s].credit = 1 & !side[s].done_sent & room(s)
  ==>
  begin
    send(s, FRAME);
    side[s].credit := 0;
  end;

  rule "send DONE"
    side[s].phase = CONNECTED & !side[s].done_sent & room(s)
  ==>
  begin
    send(s, DONE);
    side[s].done_sent := true;
  end;

  rule "send CLOSE"
    side[s].phase = CONNECTED & side[s].done_sent & side[s].done_seen & room(s)
  ==>
  begin
    send(s, CLOSE);
    side[s].phase := CLOSING;
  end;

  -- open or close timeout, protocol error, core reset
  -- A second BREAK while the first is unanswered is left out, as it would arrive as a
  -- stray BREAK (STRAY_BREAK).
  rule "send BREAK"
    faults > 0 & room(s) & (side[s].phase != BREAKING | STRAY_BREAK)
  ==>
  begin
    faults := faults - 1;
    if side[s].phase != IDLE then
      broken(s);
    end;
    start_break(s);
  end;

  -- An OPEN dropped by a side that waits for its break timeout is never answered,
  -- so this timeout does not count as a fault.
  rule "open timeout"
    side[s].phase = OPENING & quiet() & side[1 - s].phase != ANSWERING & room(s)
  ==>
  begin
    start_break(s);
  end;

  -- The 1 ms timeout outlasts every message on the link, so it fires on a quiet link.
  -- STRAY_BREAK lets it fire while the partner's answer is still on its way.
  rule "break timeout"
    BREAK_TIMEOUT & side[s].phase = BREAKING
    & (quiet() | (STRAY_BREAK & wire[s].count = 0 & head(1 - s) = BREAK))
  ==>
  begin
    go_idle(s);
  end;

  rule "receive"
    wire[1 - s].count > 0 & (room(s) | !needs_room(s))
  ==>
  begin
    receive(s);
  end;

end;

-- A connection that ended CLOSED stays so after link loss.
rule "link loss"
  faults > 0
==>
var closed: array [Side] of boolean;
begin
  faults := faults - 1;
  for s: Side do
    if side[s].phase != IDLE then
      broken(s);
    end;
    closed[s] := side[s].closed;
  end;
  clear_link();
  for s: Side do
    side[s].closed := closed[s];
  end;
end;

-- properties

function idle_like(s: Side): boolean;
begin
  return side[s].phase = IDLE | side[s].phase = GRANTED;
end;

-- A BREAK that met an idle phy leaves its sender waiting for the break timeout, and
-- an OPEN dropped during that wait leaves its sender waiting for the open timeout.
function waiting(s: Side): boolean;
begin
  return side[s].phase = BREAKING
       | (side[s].phase = OPENING & side[1 - s].phase != ANSWERING);
end;

function holding(s: Side): boolean;
begin
  return side[s].phase = ANSWERING | side[s].phase = CONNECTED | side[s].phase = CLOSING;
end;

function agree(): boolean;
var a, b: Phase;
begin
  a := side[0].phase;
  b := side[1].phase;
  if idle_like(0) & idle_like(1) then
    return true;
  end;
  if (waiting(0) & !holding(1)) | (waiting(1) & !holding(0)) then
    return true;
  end;
  if (a = OPENING & b = ANSWERING) | (a = ANSWERING & b = OPENING) then
    return true;
  end;
  if a = CONNECTED & b = CONNECTED then
    return side[0].done_sent = side[1].done_seen
         & side[1].done_sent = side[0].done_seen
         & side[0].given = side[1].credit
         & side[1].given = side[0].credit;
  end;
  return false;
end;

invariant "both sides agree on the connection when the link is quiet"
  quiet() -> agree();

-- Faults are limited, so the states after the last one check recovery without them.
liveness "the link settles idle or connected"
  quiet() & ((side[0].phase = IDLE & side[1].phase = IDLE)
           | (side[0].phase = CONNECTED & side[1].phase = CONNECTED));
