-- Quantities and fills are two bits wide and sequence numbers three bits wide.
-- This keeps the relations of the built widths (fill as wide as qty, duplicate
-- window half the sequence range).

const
  QTY_MAX: 3;
  FILL_RANGE: 4;
  SEQ_RANGE: 8;
  SEQ_HALF: 4;
  LOSS_MAX: 3;
  SCRIPT_MAX: 5;
  SEQ_START: 6;
  CROWDED_NEW: 19;

  -- a fill that carries out of the fill field counts as beyond the order quantity
  FILL_CARRY: true;

  GATEWAY: 0;
  DROP_COPY: 1;

  EV_NEW: 1;
  EV_ACK: 2;
  EV_PARTIAL_FILL: 3;
  EV_FILL: 4;
  EV_CANCEL: 5;
  EV_REJECT: 6;

type
  Side: 0..1;
  Qty: 0..QTY_MAX;
  Fill: 0..FILL_RANGE-1;
  Sum: 0..QTY_MAX+FILL_RANGE;
  Seq: 0..SEQ_RANGE-1;
  Loss: 0..LOSS_MAX;
  EventType: 0..15;
  Rank: 0..4;
  Choice: 0..CROWDED_NEW;

  State: enum { NONE, PENDING, OPEN, PARTIAL, FILLED, CANCELED, REJECTED, RESERVED_TERMINAL };

  Alert: enum { NO_ALERT, SEQ_GAP, SEQ_DUPLICATE, TABLE_FULL, EVENT_UNKNOWN, MISSING, DUPLICATE, ILLEGAL,
                QTY_MISMATCH, FILL_ERROR, STATE_MISMATCH, FILL_MISMATCH, AGED };

  Mode: enum { FREE, SCRIPT };

  Entry: record
    valid: boolean;
    state: array [Side] of State;
    qty: Qty;
    fill: array [Side] of Fill;
    old: boolean;
    aged: boolean;
  end;

  Session: record
    valid: boolean;
    last: Seq;
    lost: Loss;
  end;

  Step: record
    kind: EventType;
    qty: Qty;
  end;

  Script: record
    composing: boolean;
    length: 0..SCRIPT_MAX;
    steps: array [0..SCRIPT_MAX-1] of Step;
    sum: Qty;
    position: array [Side] of 0..SCRIPT_MAX;
    alerted: boolean;
  end;

var
  mode: Mode;
  entry: Entry;
  session: array [Side] of Session;
  script: Script;

-- state functions

function Terminal(s: State): boolean;
begin
  return s = FILLED | s = CANCELED | s = REJECTED | s = RESERVED_TERMINAL;
end;

function RankOf(s: State): Rank;
begin
  if Terminal(s) then
    return 4;
  endif;
  switch s
  case NONE: return 0;
  case PENDING: return 1;
  case OPEN: return 2;
  else return 3;
  endswitch;
end;

function Known(kind: EventType): boolean;
begin
  return kind >= EV_NEW & kind <= EV_REJECT;
end;

function Agree(e: Entry): boolean;
begin
  return e.state[GATEWAY] = e.state[DROP_COPY] & e.fill[GATEWAY] = e.fill[DROP_COPY];
end;

function Leads(e: Entry; side: Side): boolean;
var own: Rank; other: Rank;
begin
  own := RankOf(e.state[side]);
  other := RankOf(e.state[1 - side]);
  if own != other then
    return own > other;
  endif;
  if e.fill[side] != e.fill[1 - side] then
    return e.fill[side] > e.fill[1 - side];
  endif;
  return side = GATEWAY;
end;

function Moves(kind: EventType): State;
begin
  switch kind
  case EV_NEW: return PENDING;
  case EV_ACK: return OPEN;
  case EV_PARTIAL_FILL: return PARTIAL;
  case EV_FILL: return FILLED;
  case EV_CANCEL: return CANCELED;
  else return REJECTED;
  endswitch;
end;

-- transition table as printed, one row per state, used as the oracle

function TableAlert(s: State; kind: EventType): Alert;
begin
  switch s
  case NONE:
    if kind = EV_NEW then return NO_ALERT; endif;
    return MISSING;
  case PENDING:
    switch kind
    case EV_NEW: return DUPLICATE;
    case EV_PARTIAL_FILL, EV_FILL: return MISSING;
    else return NO_ALERT;
    endswitch;
  case OPEN, PARTIAL:
    switch kind
    case EV_NEW, EV_ACK: return DUPLICATE;
    case EV_REJECT: return ILLEGAL;
    else return NO_ALERT;
    endswitch;
  case FILLED:
    if kind = EV_FILL then return DUPLICATE; endif;
    return ILLEGAL;
  case CANCELED:
    if kind = EV_CANCEL then return DUPLICATE; endif;
    return ILLEGAL;
  case REJECTED:
    if kind = EV_REJECT then return DUPLICATE; endif;
    return ILLEGAL;
  else
    error "table has no row for this state";
  endswitch;
end;

-- alerts

procedure Raise(var alert: Alert; code: Alert);
begin
  assert alert = NO_ALERT "a second slice alert for one event";
  alert := code;
end;

procedure Retire();
begin
  entry.valid := false;
  undefine entry.state;
  undefine entry.qty;
  undefine entry.fill;
  undefine entry.old;
  undefine entry.aged;
end;

-- slice checker

procedure Check(side: Side; kind: EventType; qty: Qty; crowded: boolean; var alert: Alert);
var own: State; next: State; moved: boolean; sum: Sum; agreed: boolean; led: boolean; other: State;
begin
  alert := NO_ALERT;

  if !Known(kind) then
    Raise(alert, EVENT_UNKNOWN);
    return;
  endif;

  -- no entry
  if !entry.valid then
    if kind != EV_NEW then
      Raise(alert, MISSING);
    elsif crowded then
      Raise(alert, TABLE_FULL);
    else
      entry.valid := true;
      entry.state[side] := PENDING;
      entry.state[1 - side] := NONE;
      entry.qty := qty;
      entry.fill[GATEWAY] := 0;
      entry.fill[DROP_COPY] := 0;
      entry.old := false;
      entry.aged := false;
    endif;
    return;
  endif;

  -- step of the event's side
  own := entry.state[side];
  next := own;
  moved := false;
  switch kind
  case EV_NEW:
    switch own
    case NONE: next := PENDING; moved := true;
    case PENDING, OPEN, PARTIAL: Raise(alert, DUPLICATE);
    case FILLED, CANCELED, REJECTED: Raise(alert, ILLEGAL);
    else error "NEW in a state that is never entered";
    endswitch;
  case EV_ACK:
    switch own
    case NONE: Raise(alert, MISSING); next := OPEN; moved := true;
    case PENDING: next := OPEN; moved := true;
    case OPEN, PARTIAL: Raise(alert, DUPLICATE);
    case FILLED, CANCELED, REJECTED: Raise(alert, ILLEGAL);
    else error "ACK in a state that is never entered";
    endswitch;
  case EV_PARTIAL_FILL:
    switch own
    case NONE, PENDING: Raise(alert, MISSING); next := PARTIAL; moved := true;
    case OPEN, PARTIAL: next := PARTIAL; moved := true;
    case FILLED, CANCELED, REJECTED: Raise(alert, ILLEGAL);
    else error "PARTIAL_FILL in a state that is never entered";
    endswitch;
  case EV_FILL:
    switch own
    case NONE, PENDING: Raise(alert, MISSING); next := FILLED; moved := true;
    case OPEN, PARTIAL: next := FILLED; moved := true;
    case FILLED: Raise(alert, DUPLICATE);
    case CANCELED, REJECTED: Raise(alert, ILLEGAL);
    else error "FILL in a state that is never entered";
    endswitch;
  case EV_CANCEL:
    switch own
    case NONE: Raise(alert, MISSING); next := CANCELED; moved := true;
    case PENDING, OPEN, PARTIAL: next := CANCELED; moved := true;
    case CANCELED: Raise(alert, DUPLICATE);
    case FILLED, REJECTED: Raise(alert, ILLEGAL);
    else error "CANCEL in a state that is never entered";
    endswitch;
  case EV_REJECT:
    switch own
    case NONE: Raise(alert, MISSING); next := REJECTED; moved := true;
    case PENDING: next := REJECTED; moved := true;
    case REJECTED: Raise(alert, DUPLICATE);
    case OPEN, PARTIAL, FILLED, CANCELED: Raise(alert, ILLEGAL);
    else error "REJECT in a state that is never entered";
    endswitch;
  else
    error "defined event type without a column";
  endswitch;

  if !moved then
    return;
  endif;

  -- move and add the fill
  agreed := Agree(entry);
  led := Leads(entry, side);
  other := entry.state[1 - side];
  sum := entry.fill[side];
  if kind = EV_PARTIAL_FILL | kind = EV_FILL then
    sum := entry.fill[side] + qty;
    entry.fill[side] := sum % FILL_RANGE;
    if !FILL_CARRY then
      sum := sum % FILL_RANGE;
    endif;
  endif;
  entry.state[side] := next;

  -- stamp and aged flag
  if Agree(entry) then
    entry.old := false;
    entry.aged := false;
  elsif agreed | !led then
    entry.old := false;
  endif;

  -- later checks, first one only
  if alert != NO_ALERT then
    return;
  endif;
  if kind = EV_NEW & other != NONE & qty != entry.qty then
    Raise(alert, QTY_MISMATCH);
  elsif kind = EV_PARTIAL_FILL & sum >= entry.qty then
    Raise(alert, FILL_ERROR);
  elsif kind = EV_FILL & sum != entry.qty then
    Raise(alert, FILL_ERROR);
  elsif Terminal(entry.state[GATEWAY]) & Terminal(entry.state[DROP_COPY]) then
    if entry.state[GATEWAY] != entry.state[DROP_COPY] then
      Raise(alert, STATE_MISMATCH);
    elsif entry.fill[GATEWAY] != entry.fill[DROP_COPY] then
      Raise(alert, FILL_MISMATCH);
    endif;
  endif;
end;

-- event properties checked at every event

procedure Judge(side: Side; kind: EventType; qty: Qty; crowded: boolean; before: Entry; alert: Alert);
var own: State; after: State; expected: Alert; sum: Sum;
begin
  if !Known(kind) then
    assert alert = EVENT_UNKNOWN "reserved type without EVENT_UNKNOWN";
    assert entry = before "reserved type changed the entry";
    return;
  endif;

  if !before.valid then
    if kind = EV_NEW & !crowded then
      assert alert = NO_ALERT & entry.valid "NEW without entry did not allocate";
    elsif kind = EV_NEW then
      assert alert = TABLE_FULL & !entry.valid "full bucket stored an order";
    else
      assert alert = MISSING & !entry.valid "event without entry stored something";
    endif;
    return;
  endif;

  assert entry.valid "an event removed the entry";
  own := before.state[side];
  after := entry.state[side];
  expected := TableAlert(own, kind);

  -- every event moves its side, raises one alert, or both as the table says
  if expected = DUPLICATE | expected = ILLEGAL then
    assert alert = expected "alert differs from the transition table";
    assert entry = before "DUPLICATE or ILLEGAL changed the entry";
    return;
  endif;
  assert after = Moves(kind) "state differs from the transition table";
  if expected = MISSING then
    assert alert = MISSING "MISSING not raised where the table names it";
  else
    assert alert = NO_ALERT | alert = QTY_MISMATCH | alert = FILL_ERROR
         | alert = STATE_MISMATCH | alert = FILL_MISMATCH "unexpected alert on a legal step";
  endif;

  -- rank, terminal and the other side
  assert RankOf(after) >= RankOf(own) "state moved back in rank";
  assert !Terminal(own) "a terminal state changed";
  assert entry.state[1 - side] = before.state[1 - side] & entry.fill[1 - side] = before.fill[1 - side]
         "an event moved the other side";
  assert entry.qty = before.qty "order quantity changed";
  assert entry.state[side] != RESERVED_TERMINAL "reserved state entered";

  -- no overfill goes unreported
  if kind = EV_PARTIAL_FILL | kind = EV_FILL then
    sum := before.fill[side] + qty;
    if sum > before.qty then
      assert alert != NO_ALERT "fill beyond the order quantity without an alert";
    endif;
  endif;

  -- a terminal disagreement is reported when it arises
  if Terminal(entry.state[GATEWAY]) & Terminal(entry.state[DROP_COPY]) & !Agree(entry) then
    assert alert != NO_ALERT "both sides closed in disagreement without an alert";
  endif;
end;

-- ingress and event delivery

procedure Deliver(side: Side; seq: Seq; kind: EventType; qty: Qty; crowded: boolean; fresh: boolean);
var before: Entry; ingress: Alert; alert: Alert; distance: Seq; forward: boolean;
begin
  before := entry;
  ingress := NO_ALERT;
  forward := true;

  if !session[side].valid then
    session[side].valid := true;
    session[side].last := seq;
    session[side].lost := 0;
  else
    distance := (seq + SEQ_RANGE - session[side].last - 1) % SEQ_RANGE;
    if distance = 0 then
      session[side].last := seq;
    elsif distance < SEQ_HALF then
      ingress := SEQ_GAP;
      session[side].last := seq;
    else
      ingress := SEQ_DUPLICATE;
      forward := false;
    endif;

    -- the ingress must agree with the channel's own account
    if fresh then
      assert forward "fresh event discarded as a duplicate";
      assert (ingress = SEQ_GAP) = (session[side].lost > 0) "gap reported wrongly";
      session[side].lost := 0;
    else
      assert !forward "repeated event forwarded";
    endif;
  endif;

  if forward then
    Check(side, kind, qty, crowded, alert);
    Judge(side, kind, qty, crowded, before, alert);
    if mode = SCRIPT & (alert != NO_ALERT | ingress != NO_ALERT) then
      script.alerted := true;
    endif;
  else
    assert entry = before "a discarded duplicate changed the entry";
  endif;
end;

-- free traffic on both streams

function ChoiceKind(choice: Choice): EventType;
begin
  if choice < 4 then return EV_NEW; endif;
  if choice < 8 then return EV_PARTIAL_FILL; endif;
  if choice < 12 then return EV_FILL; endif;
  switch choice
  case 12: return EV_ACK;
  case 13: return EV_CANCEL;
  case 14: return EV_REJECT;
  case 15: return 0;
  case 16: return 7;
  case 17: return 8;
  case 18: return 15;
  else return EV_NEW;
  endswitch;
end;

function ChoiceQty(choice: Choice): Qty;
begin
  if choice < 12 then return choice % 4; endif;
  return 0;
end;

ruleset side: Side; choice: Choice do
  rule "fresh event"
    mode = FREE & (choice = CROWDED_NEW -> !entry.valid)
  ==>
  var seq: Seq;
  begin
    if session[side].valid then
      seq := (session[side].last + 1 + session[side].lost) % SEQ_RANGE;
    else
      seq := SEQ_START;
    endif;
    Deliver(side, seq, ChoiceKind(choice), ChoiceQty(choice), choice = CROWDED_NEW, true);
  end;
endruleset;

ruleset side: Side; back: 0..SEQ_HALF-1 do
  rule "repeated event"
    mode = FREE & session[side].valid
  ==>
  begin
    Deliver(side, (session[side].last + SEQ_RANGE - back) % SEQ_RANGE, EV_FILL, QTY_MAX, false, false);
  end;
endruleset;

ruleset side: Side do
  rule "event lost"
    mode = FREE & session[side].valid & session[side].lost < LOSS_MAX
  ==>
  begin
    session[side].lost := session[side].lost + 1;
  end;
endruleset;

-- aging, with time reduced to the old bit

rule "entry becomes old"
  mode = FREE & entry.valid & !entry.old
==>
begin
  entry.old := true;
end;

rule "scanner visit"
  mode = FREE & entry.valid & entry.old
==>
var chosen: boolean; alert: Alert;
begin
  alert := NO_ALERT;
  chosen := !Agree(entry) & !entry.aged;
  if chosen then
    Raise(alert, AGED);
    assert !Agree(entry) "AGED for an agreeing entry";
  endif;
  if (Terminal(entry.state[GATEWAY]) | Terminal(entry.state[DROP_COPY]))
     & (Agree(entry) | entry.aged | chosen) then
    Retire();
  elsif chosen then
    entry.aged := true;
  endif;
end;

-- clean run, both streams replaying one legal lifecycle

procedure Append(kind: EventType; qty: Qty);
begin
  script.steps[script.length].kind := kind;
  script.steps[script.length].qty := qty;
  script.length := script.length + 1;
end;

function LastKind(): EventType;
begin
  return script.steps[script.length - 1].kind;
end;

rule "compose ACK"
  mode = SCRIPT & script.composing & LastKind() = EV_NEW
==>
begin
  Append(EV_ACK, 0);
end;

ruleset qty: Qty do
  rule "compose PARTIAL_FILL"
    mode = SCRIPT & script.composing
    & (LastKind() = EV_ACK | LastKind() = EV_PARTIAL_FILL)
    & script.length < SCRIPT_MAX - 1 & script.sum + qty < script.steps[0].qty
  ==>
  begin
    Append(EV_PARTIAL_FILL, qty);
    script.sum := script.sum + qty;
  end;
endruleset;

rule "compose FILL"
  mode = SCRIPT & script.composing & (LastKind() = EV_ACK | LastKind() = EV_PARTIAL_FILL)
==>
begin
  Append(EV_FILL, script.steps[0].qty - script.sum);
  script.composing := false;
end;

rule "compose CANCEL"
  mode = SCRIPT & script.composing
==>
begin
  Append(EV_CANCEL, 0);
  script.composing := false;
end;

rule "compose REJECT"
  mode = SCRIPT & script.composing & LastKind() = EV_NEW
==>
begin
  Append(EV_REJECT, 0);
  script.composing := false;
end;

ruleset side: Side do
  rule "replay lifecycle"
    mode = SCRIPT & !script.composing & script.position[side] < script.length
  ==>
  var step: Step; seq: Seq;
  begin
    step := script.steps[script.position[side]];
    if session[side].valid then
      seq := (session[side].last + 1) % SEQ_RANGE;
    else
      seq := SEQ_START;
    endif;
    Deliver(side, seq, step.kind, step.qty, false, true);
    script.position[side] := script.position[side] + 1;
  end;
endruleset;

rule "lifecycle complete"
  mode = SCRIPT & !script.composing
  & script.position[GATEWAY] = script.length & script.position[DROP_COPY] = script.length
==>
begin
  assert !script.alerted "a clean lifecycle raised an alert";
  assert entry.valid & Terminal(entry.state[GATEWAY]) & Agree(entry) "clean lifecycle did not close in agreement";
end;

-- start states

startstate "free traffic"
begin
  mode := FREE;
  undefine script;
  undefine entry;
  entry.valid := false;
  for side: Side do
    undefine session[side];
    session[side].valid := false;
  endfor;
end;

ruleset qty: Qty do
  startstate "clean lifecycle"
  begin
    mode := SCRIPT;
    undefine entry;
    entry.valid := false;
    for side: Side do
      undefine session[side];
      session[side].valid := false;
    endfor;
    undefine script;
    script.composing := true;
    script.length := 0;
    script.sum := 0;
    script.alerted := false;
    for side: Side do
      script.position[side] := 0;
    endfor;
    Append(EV_NEW, qty);
  end;
endruleset;

-- invariants

invariant "aged only while the sides disagree"
  entry.valid -> (entry.aged -> !Agree(entry));

invariant "a stored entry has a side that has reported"
  entry.valid -> (entry.state[GATEWAY] != NONE | entry.state[DROP_COPY] != NONE);

invariant "no reserved state is entered"
  entry.valid -> (entry.state[GATEWAY] != RESERVED_TERMINAL & entry.state[DROP_COPY] != RESERVED_TERMINAL);

invariant "fills stay zero before the first fill step"
  entry.valid -> forall side: Side do
    (entry.state[side] = PENDING | entry.state[side] = OPEN | entry.state[side] = REJECTED)
    -> entry.fill[side] = 0
  endforall;
