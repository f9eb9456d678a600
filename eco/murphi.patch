diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-30 03:40:52.064027891 +0000
+++ b/model/README.rst	2026-12-30 03:40:52.066555585 +0000
@@ -4,25 +4,32 @@
 The order lifecycle and the slice pipeline are described in two Murphi models, which are checked with Rumur
 (Debian package ``rumur``). ``run_models.sh`` is the body of ``make model``. It generates and compiles both
 verifiers under ``build/model`` (or the folder named by ``MODEL_BUILD``) with four threads and stuck-state deadlock
-detection, runs them, and then runs six weakened copies that must each fail with a known message. It exits non-zero
-when any of the eight runs goes wrong, including a run that passes 300 s (120 s for a weakened copy).
+detection, runs them, and then runs seven weakened copies that must each fail with a known message. It exits non-zero
+when any of the nine runs goes wrong, including a run that passes 600 s (120 s for a weakened copy).
 
 Lifecycle model
 ---------------
 
 ``lifecycle.m`` holds one order key and its table entry: both sides' states, the order quantity, both cumulative
-fills and the ``aged`` flag. The time stamp is reduced to an ``old`` bit, which time may set at any moment and which
-an event clears whenever the rules of the section on agreement and the time stamp take the current time. A scanner
-visit can then raise ``AGED`` and retire the entry. Quantities run from 0 to 3 and fills are kept modulo 4. Sequence
-numbers are taken modulo 8, so a distance of 1 to 3 is a gap and 4 to 7 a duplicate.
+fills and the ``aged`` flag. It includes the cancel-on-disconnect change, with ``DISCONNECTED`` on the drop-copy
+side and the ``COD_QTY_MISMATCH`` check. The time stamp is reduced to an ``old`` bit, which time may set at any
+moment and which an event clears whenever the rules of the section on agreement and the time stamp take the current
+time. A scanner visit can then raise ``AGED`` and retire the entry. Quantities run from 0 to 3 and fills are kept
+modulo 4. Sequence numbers are taken modulo 8, so a distance of 1 to 3 is a gap and 4 to 7 a duplicate.
 
 Each stream has one session. A stream delivers its events in order, can lose up to three in a row and can repeat any
 of the four numbers at or behind its last accepted one. The two streams interleave freely. Events carry any defined
-type, or one of the reserved codes 0, 7, 8 and 15, and a ``NEW`` without an entry may find its bucket full. The
-checker follows the prose of the Transitions section and the alert order step by step. A separate copy of the
-transition table serves as the oracle, and a state that the table does not cover stops the model with an error. A
-second start state composes a legal lifecycle (``NEW``, then ``REJECT``, ``CANCEL``, or ``ACK`` with up to two
-``PARTIAL_FILL`` events closed by ``FILL`` or ``CANCEL``) and delivers it on both streams without loss.
+type, or one of the reserved codes 0, 7 and 15, and a ``NEW`` without an entry may find its bucket full. Code 8 is
+``CANCEL_ON_DISCONNECT`` with a quantity of 0 to 3 on the drop copy and a reserved code on the gateway. The checker
+follows the prose of the Transitions and Cancel on disconnect sections and the alert order step by step. A separate
+copy of the transition table, with the ``DISCONNECTED`` row and the ``CANCEL_ON_DISCONNECT`` column, serves as the
+oracle, and a state that the table does not cover stops the model with an error.
+
+A second start state composes a legal lifecycle (``NEW``, then ``REJECT``, ``CANCEL``, or ``ACK`` with up to two
+``PARTIAL_FILL`` events closed by ``FILL`` or ``CANCEL``) and delivers it on both streams without loss. A lifecycle
+may also end in ``CANCEL_ON_DISCONNECT`` on the drop copy from any live state, for the quantity still open. The
+gateway then takes the same steps and closes with ``CANCEL``, stops live at the same fill, or stops earlier (down
+to sending nothing at all).
 
 Checked at every event:
 
@@ -30,14 +37,21 @@
   or both as the table says
 - ``DUPLICATE``, ``ILLEGAL`` and ``EVENT_UNKNOWN`` leave the entry unchanged, and no event moves the other side
 - a side's rank never falls and a terminal state never changes
-- a fill that takes a side beyond the order quantity raises an alert
+- a fill that takes a side beyond the order quantity raises an alert, and a step without a fill keeps the side's
+  fill
+- ``COD_QTY_MISMATCH`` is raised exactly for a ``CANCEL_ON_DISCONNECT`` from a live state, with the gateway side not
+  ``NONE``, whose quantity differs from the gateway's open quantity (order quantity less fill, modulo 4)
 - an event that leaves both sides terminal in disagreement raises an alert
 - the ingress agrees with the channel: a fresh event is forwarded, with ``SEQ_GAP`` exactly when events were lost,
   and a repeated one is discarded without touching the entry
 
-Invariants hold that ``aged`` is set only while the sides disagree, that no reserved state is entered and that a
-side's fill is 0 before its first fill step. The clean lifecycle must end with no alert and both sides equal and
-terminal, which is also the only accepted end state.
+Invariants hold that ``aged`` is set only while the sides disagree, that the gateway side never enters
+``DISCONNECTED`` and that a side's fill is 0 before its first fill step. The clean lifecycle must end with no alert
+and both sides equal and terminal, which is also the only accepted end state. A lifecycle that ends in
+``CANCEL_ON_DISCONNECT`` must end with the drop copy ``DISCONNECTED`` at the composed fill, in agreement exactly
+when the gateway closed with ``CANCEL``. Its only alert is ``COD_QTY_MISMATCH``, raised exactly when the gateway has
+sent its ``NEW`` but not yet every nonzero ``PARTIAL_FILL`` ahead of the disconnect (directed test 7). The scanner
+does not run in this start state, so aging after a disconnect is covered by the free traffic alone.
 
 Not modelled: the alert detail fields, time values, a second session on a stream, other keys in the bucket (reduced to
 the full-bucket choice), reserved codes 9 to 14 (same path as 15) and a ``qty`` other than 0 on ``ACK``,
@@ -98,21 +112,25 @@
      - Time
      - Result
    * - lifecycle
-     - 3,946,013
-     - 170 s
+     - 4,948,915
+     - 257 s
      - no error
    * - pipeline
      - 2,673,311
      - 157 s
      - no error. Exploration takes 37 s, and the liveness proof runs on one thread
    * - wrapped fill comparison
-     - 814
+     - 1,634
      - < 1 s
      - caught, fill beyond the order quantity without an alert
    * - four events lost in a row
-     - 11,069
+     - 12,144
      - < 1 s
      - caught, fresh event discarded as a duplicate
+   * - cancel on disconnect checked against the order quantity
+     - 1,529
+     - < 1 s
+     - caught, ``COD_QTY_MISMATCH`` does not follow the open quantity
    * - no bypass
      - 138
      - < 1 s
@@ -155,6 +173,13 @@
 #. Alert stall. With ``alert_ready`` low, send one slice a burst of events that each raise ``MISSING`` (``ACK`` of
    unknown keys), more than its alert queue holds. The block must stop taking events, and after ``alert_ready``
    rises every alert must leave, with ``ALERTS`` equal to the number of events.
+#. Cancel on disconnect ahead of a gateway fill. Gateway ``NEW`` 1000. Drop copy ``NEW`` 1000, ``ACK``,
+   ``PARTIAL_FILL`` 400, ``CANCEL_ON_DISCONNECT`` 600. Gateway ``ACK``, ``PARTIAL_FILL`` 400, ``CANCEL``. The
+   disconnect must raise ``COD_QTY_MISMATCH`` with ``qty_a`` 1000 and ``qty_b`` 600, because the gateway has not yet
+   reported the fill. No other event raises an alert, and the entry ends agreeing (``CANCELED`` against
+   ``DISCONNECTED``, both fills 400) and is retired without ``AGED`` once old. The gateway events must arrive before
+   the entry ages, since an ``AGED`` visit would retire it while the drop-copy side is terminal. The order is clean,
+   but the check still raises an alert whenever the gateway stream lags the drop copy by a fill.
 
 Decisions
 ---------
diff -ruN a/model/lifecycle.m b/model/lifecycle.m
--- a/model/lifecycle.m	2026-12-30 03:40:52.074992324 +0000
+++ b/model/lifecycle.m	2026-12-30 03:40:52.078347407 +0000
@@ -10,7 +10,7 @@
   LOSS_MAX: 3;
   SCRIPT_MAX: 5;
   SEQ_START: 6;
-  CROWDED_NEW: 19;
+  CROWDED_NEW: 22;
 
   -- a fill that carries out of the fill field counts as beyond the order quantity
   FILL_CARRY: true;
@@ -24,6 +24,7 @@
   EV_FILL: 4;
   EV_CANCEL: 5;
   EV_REJECT: 6;
+  EV_CANCEL_ON_DISCONNECT: 8;
 
 type
   Side: 0..1;
@@ -36,10 +37,10 @@
   Rank: 0..4;
   Choice: 0..CROWDED_NEW;
 
-  State: enum { NONE, PENDING, OPEN, PARTIAL, FILLED, CANCELED, REJECTED, RESERVED_TERMINAL };
+  State: enum { NONE, PENDING, OPEN, PARTIAL, FILLED, CANCELED, REJECTED, DISCONNECTED };
 
   Alert: enum { NO_ALERT, SEQ_GAP, SEQ_DUPLICATE, TABLE_FULL, EVENT_UNKNOWN, MISSING, DUPLICATE, ILLEGAL,
-                QTY_MISMATCH, FILL_ERROR, STATE_MISMATCH, FILL_MISMATCH, AGED };
+                QTY_MISMATCH, FILL_ERROR, STATE_MISMATCH, FILL_MISMATCH, AGED, COD_QTY_MISMATCH };
 
   Mode: enum { FREE, SCRIPT };
 
@@ -68,6 +69,7 @@
     length: 0..SCRIPT_MAX;
     steps: array [0..SCRIPT_MAX-1] of Step;
     sum: Qty;
+    cut: 0..SCRIPT_MAX;
     position: array [Side] of 0..SCRIPT_MAX;
     alerted: boolean;
   end;
@@ -82,7 +84,7 @@
 
 function Terminal(s: State): boolean;
 begin
-  return s = FILLED | s = CANCELED | s = REJECTED | s = RESERVED_TERMINAL;
+  return s = FILLED | s = CANCELED | s = REJECTED | s = DISCONNECTED;
 end;
 
 function RankOf(s: State): Rank;
@@ -98,14 +100,21 @@
   endswitch;
 end;
 
-function Known(kind: EventType): boolean;
+-- code 8 is reserved on the gateway stream
+function Known(side: Side; kind: EventType): boolean;
 begin
-  return kind >= EV_NEW & kind <= EV_REJECT;
+  return (kind >= EV_NEW & kind <= EV_REJECT) | (kind = EV_CANCEL_ON_DISCONNECT & side = DROP_COPY);
+end;
+
+function Match(e: Entry): boolean;
+begin
+  return e.state[GATEWAY] = e.state[DROP_COPY]
+       | (e.state[GATEWAY] = CANCELED & e.state[DROP_COPY] = DISCONNECTED);
 end;
 
 function Agree(e: Entry): boolean;
 begin
-  return e.state[GATEWAY] = e.state[DROP_COPY] & e.fill[GATEWAY] = e.fill[DROP_COPY];
+  return Match(e) & e.fill[GATEWAY] = e.fill[DROP_COPY];
 end;
 
 function Leads(e: Entry; side: Side): boolean;
@@ -130,7 +139,8 @@
   case EV_PARTIAL_FILL: return PARTIAL;
   case EV_FILL: return FILLED;
   case EV_CANCEL: return CANCELED;
-  else return REJECTED;
+  case EV_REJECT: return REJECTED;
+  else return DISCONNECTED;
   endswitch;
 end;
 
@@ -163,6 +173,9 @@
   case REJECTED:
     if kind = EV_REJECT then return DUPLICATE; endif;
     return ILLEGAL;
+  case DISCONNECTED:
+    if kind = EV_CANCEL_ON_DISCONNECT then return DUPLICATE; endif;
+    return ILLEGAL;
   else
     error "table has no row for this state";
   endswitch;
@@ -193,7 +206,7 @@
 begin
   alert := NO_ALERT;
 
-  if !Known(kind) then
+  if !Known(side, kind) then
     Raise(alert, EVENT_UNKNOWN);
     return;
   endif;
@@ -226,7 +239,7 @@
     switch own
     case NONE: next := PENDING; moved := true;
     case PENDING, OPEN, PARTIAL: Raise(alert, DUPLICATE);
-    case FILLED, CANCELED, REJECTED: Raise(alert, ILLEGAL);
+    case FILLED, CANCELED, REJECTED, DISCONNECTED: Raise(alert, ILLEGAL);
     else error "NEW in a state that is never entered";
     endswitch;
   case EV_ACK:
@@ -234,14 +247,14 @@
     case NONE: Raise(alert, MISSING); next := OPEN; moved := true;
     case PENDING: next := OPEN; moved := true;
     case OPEN, PARTIAL: Raise(alert, DUPLICATE);
-    case FILLED, CANCELED, REJECTED: Raise(alert, ILLEGAL);
+    case FILLED, CANCELED, REJECTED, DISCONNECTED: Raise(alert, ILLEGAL);
     else error "ACK in a state that is never entered";
     endswitch;
   case EV_PARTIAL_FILL:
     switch own
     case NONE, PENDING: Raise(alert, MISSING); next := PARTIAL; moved := true;
     case OPEN, PARTIAL: next := PARTIAL; moved := true;
-    case FILLED, CANCELED, REJECTED: Raise(alert, ILLEGAL);
+    case FILLED, CANCELED, REJECTED, DISCONNECTED: Raise(alert, ILLEGAL);
     else error "PARTIAL_FILL in a state that is never entered";
     endswitch;
   case EV_FILL:
@@ -249,7 +262,7 @@
     case NONE, PENDING: Raise(alert, MISSING); next := FILLED; moved := true;
     case OPEN, PARTIAL: next := FILLED; moved := true;
     case FILLED: Raise(alert, DUPLICATE);
-    case CANCELED, REJECTED: Raise(alert, ILLEGAL);
+    case CANCELED, REJECTED, DISCONNECTED: Raise(alert, ILLEGAL);
     else error "FILL in a state that is never entered";
     endswitch;
   case EV_CANCEL:
@@ -257,7 +270,7 @@
     case NONE: Raise(alert, MISSING); next := CANCELED; moved := true;
     case PENDING, OPEN, PARTIAL: next := CANCELED; moved := true;
     case CANCELED: Raise(alert, DUPLICATE);
-    case FILLED, REJECTED: Raise(alert, ILLEGAL);
+    case FILLED, REJECTED, DISCONNECTED: Raise(alert, ILLEGAL);
     else error "CANCEL in a state that is never entered";
     endswitch;
   case EV_REJECT:
@@ -265,9 +278,17 @@
     case NONE: Raise(alert, MISSING); next := REJECTED; moved := true;
     case PENDING: next := REJECTED; moved := true;
     case REJECTED: Raise(alert, DUPLICATE);
-    case OPEN, PARTIAL, FILLED, CANCELED: Raise(alert, ILLEGAL);
+    case OPEN, PARTIAL, FILLED, CANCELED, DISCONNECTED: Raise(alert, ILLEGAL);
     else error "REJECT in a state that is never entered";
     endswitch;
+  case EV_CANCEL_ON_DISCONNECT:
+    switch own
+    case NONE: Raise(alert, MISSING); next := DISCONNECTED; moved := true;
+    case PENDING, OPEN, PARTIAL: next := DISCONNECTED; moved := true;
+    case DISCONNECTED: Raise(alert, DUPLICATE);
+    case FILLED, CANCELED, REJECTED: Raise(alert, ILLEGAL);
+    else error "CANCEL_ON_DISCONNECT in a state that is never entered";
+    endswitch;
   else
     error "defined event type without a column";
   endswitch;
@@ -308,8 +329,11 @@
     Raise(alert, FILL_ERROR);
   elsif kind = EV_FILL & sum != entry.qty then
     Raise(alert, FILL_ERROR);
+  elsif kind = EV_CANCEL_ON_DISCONNECT & other != NONE
+        & qty != (entry.qty + FILL_RANGE - entry.fill[GATEWAY]) % FILL_RANGE then
+    Raise(alert, COD_QTY_MISMATCH);
   elsif Terminal(entry.state[GATEWAY]) & Terminal(entry.state[DROP_COPY]) then
-    if entry.state[GATEWAY] != entry.state[DROP_COPY] then
+    if !Match(entry) then
       Raise(alert, STATE_MISMATCH);
     elsif entry.fill[GATEWAY] != entry.fill[DROP_COPY] then
       Raise(alert, FILL_MISMATCH);
@@ -320,9 +344,9 @@
 -- event properties checked at every event
 
 procedure Judge(side: Side; kind: EventType; qty: Qty; crowded: boolean; before: Entry; alert: Alert);
-var own: State; after: State; expected: Alert; sum: Sum;
+var own: State; after: State; expected: Alert; sum: Sum; open: Fill;
 begin
-  if !Known(kind) then
+  if !Known(side, kind) then
     assert alert = EVENT_UNKNOWN "reserved type without EVENT_UNKNOWN";
     assert entry = before "reserved type changed the entry";
     return;
@@ -354,7 +378,7 @@
   if expected = MISSING then
     assert alert = MISSING "MISSING not raised where the table names it";
   else
-    assert alert = NO_ALERT | alert = QTY_MISMATCH | alert = FILL_ERROR
+    assert alert = NO_ALERT | alert = QTY_MISMATCH | alert = FILL_ERROR | alert = COD_QTY_MISMATCH
          | alert = STATE_MISMATCH | alert = FILL_MISMATCH "unexpected alert on a legal step";
   endif;
 
@@ -364,7 +388,10 @@
   assert entry.state[1 - side] = before.state[1 - side] & entry.fill[1 - side] = before.fill[1 - side]
          "an event moved the other side";
   assert entry.qty = before.qty "order quantity changed";
-  assert entry.state[side] != RESERVED_TERMINAL "reserved state entered";
+  assert side = DROP_COPY | after != DISCONNECTED "gateway side entered DISCONNECTED";
+  if kind != EV_PARTIAL_FILL & kind != EV_FILL then
+    assert entry.fill[side] = before.fill[side] "a step without a fill changed the fill";
+  endif;
 
   -- no overfill goes unreported
   if kind = EV_PARTIAL_FILL | kind = EV_FILL then
@@ -374,6 +401,14 @@
     endif;
   endif;
 
+  -- cancel on disconnect against the gateway's open quantity
+  if kind = EV_CANCEL_ON_DISCONNECT & expected = NO_ALERT & before.state[GATEWAY] != NONE then
+    open := (before.qty + FILL_RANGE - before.fill[GATEWAY]) % FILL_RANGE;
+    assert (alert = COD_QTY_MISMATCH) = (qty != open) "COD_QTY_MISMATCH does not follow the open quantity";
+  else
+    assert alert != COD_QTY_MISMATCH "COD_QTY_MISMATCH without a quantity check";
+  endif;
+
   -- a terminal disagreement is reported when it arises
   if Terminal(entry.state[GATEWAY]) & Terminal(entry.state[DROP_COPY]) & !Agree(entry) then
     assert alert != NO_ALERT "both sides closed in disagreement without an alert";
@@ -382,7 +417,8 @@
 
 -- ingress and event delivery
 
-procedure Deliver(side: Side; seq: Seq; kind: EventType; qty: Qty; crowded: boolean; fresh: boolean);
+procedure Deliver(side: Side; seq: Seq; kind: EventType; qty: Qty; crowded: boolean; fresh: boolean;
+                  expected: Alert);
 var before: Entry; ingress: Alert; alert: Alert; distance: Seq; forward: boolean;
 begin
   before := entry;
@@ -418,7 +454,7 @@
   if forward then
     Check(side, kind, qty, crowded, alert);
     Judge(side, kind, qty, crowded, before, alert);
-    if mode = SCRIPT & (alert != NO_ALERT | ingress != NO_ALERT) then
+    if mode = SCRIPT & (alert != expected | ingress != NO_ALERT) then
       script.alerted := true;
     endif;
   else
@@ -433,27 +469,29 @@
   if choice < 4 then return EV_NEW; endif;
   if choice < 8 then return EV_PARTIAL_FILL; endif;
   if choice < 12 then return EV_FILL; endif;
+  if choice < 16 then return EV_CANCEL_ON_DISCONNECT; endif;
   switch choice
-  case 12: return EV_ACK;
-  case 13: return EV_CANCEL;
-  case 14: return EV_REJECT;
-  case 15: return 0;
-  case 16: return 7;
-  case 17: return 8;
-  case 18: return 15;
+  case 16: return EV_ACK;
+  case 17: return EV_CANCEL;
+  case 18: return EV_REJECT;
+  case 19: return 0;
+  case 20: return 7;
+  case 21: return 15;
   else return EV_NEW;
   endswitch;
 end;
 
 function ChoiceQty(choice: Choice): Qty;
 begin
-  if choice < 12 then return choice % 4; endif;
+  if choice < 16 then return choice % 4; endif;
   return 0;
 end;
 
+-- code 8 on the gateway stream is reserved, so one quantity stands for all
 ruleset side: Side; choice: Choice do
   rule "fresh event"
     mode = FREE & (choice = CROWDED_NEW -> !entry.valid)
+    & (side = GATEWAY & ChoiceKind(choice) = EV_CANCEL_ON_DISCONNECT -> ChoiceQty(choice) = 0)
   ==>
   var seq: Seq;
   begin
@@ -462,7 +500,7 @@
     else
       seq := SEQ_START;
     endif;
-    Deliver(side, seq, ChoiceKind(choice), ChoiceQty(choice), choice = CROWDED_NEW, true);
+    Deliver(side, seq, ChoiceKind(choice), ChoiceQty(choice), choice = CROWDED_NEW, true, NO_ALERT);
   end;
 endruleset;
 
@@ -471,7 +509,7 @@
     mode = FREE & session[side].valid
   ==>
   begin
-    Deliver(side, (session[side].last + SEQ_RANGE - back) % SEQ_RANGE, EV_FILL, QTY_MAX, false, false);
+    Deliver(side, (session[side].last + SEQ_RANGE - back) % SEQ_RANGE, EV_FILL, QTY_MAX, false, false, NO_ALERT);
   end;
 endruleset;
 
@@ -526,6 +564,14 @@
   return script.steps[script.length - 1].kind;
 end;
 
+function Stop(side: Side): 0..SCRIPT_MAX;
+begin
+  if side = GATEWAY then
+    return script.length - script.cut;
+  endif;
+  return script.length;
+end;
+
 rule "compose ACK"
   mode = SCRIPT & script.composing & LastKind() = EV_NEW
 ==>
@@ -569,30 +615,68 @@
   script.composing := false;
 end;
 
+-- The gateway leaves out the last cut steps and takes CANCEL in place of the
+-- drop copy's CANCEL_ON_DISCONNECT. So it closes in agreement (cut 0), stays
+-- live at the same fill (cut 1) or stops further back.
+ruleset cut: 0..SCRIPT_MAX do
+  rule "compose CANCEL_ON_DISCONNECT"
+    mode = SCRIPT & script.composing & cut <= script.length + 1
+  ==>
+  begin
+    Append(EV_CANCEL_ON_DISCONNECT, script.steps[0].qty - script.sum);
+    script.cut := cut;
+    script.composing := false;
+  end;
+endruleset;
+
 ruleset side: Side do
   rule "replay lifecycle"
-    mode = SCRIPT & !script.composing & script.position[side] < script.length
+    mode = SCRIPT & !script.composing & script.position[side] < Stop(side)
   ==>
-  var step: Step; seq: Seq;
+  var step: Step; seq: Seq; expected: Alert; unseen: Qty;
   begin
     step := script.steps[script.position[side]];
+    expected := NO_ALERT;
+    if step.kind = EV_CANCEL_ON_DISCONNECT & side = GATEWAY then
+      step.kind := EV_CANCEL;
+      step.qty := 0;
+    elsif step.kind = EV_CANCEL_ON_DISCONNECT & script.position[GATEWAY] > 0 then
+      -- a gateway that has not yet reported every fill holds a larger open
+      -- quantity, so the disconnect raises COD_QTY_MISMATCH
+      unseen := 0;
+      for i: 0..SCRIPT_MAX-1 do
+        if i >= script.position[GATEWAY] & i < script.position[DROP_COPY]
+           & script.steps[i].kind = EV_PARTIAL_FILL then
+          unseen := unseen + script.steps[i].qty;
+        endif;
+      endfor;
+      if unseen != 0 then
+        expected := COD_QTY_MISMATCH;
+      endif;
+    endif;
+
     if session[side].valid then
       seq := (session[side].last + 1) % SEQ_RANGE;
     else
       seq := SEQ_START;
     endif;
-    Deliver(side, seq, step.kind, step.qty, false, true);
+    Deliver(side, seq, step.kind, step.qty, false, true, expected);
     script.position[side] := script.position[side] + 1;
   end;
 endruleset;
 
 rule "lifecycle complete"
   mode = SCRIPT & !script.composing
-  & script.position[GATEWAY] = script.length & script.position[DROP_COPY] = script.length
+  & script.position[GATEWAY] = Stop(GATEWAY) & script.position[DROP_COPY] = Stop(DROP_COPY)
 ==>
 begin
   assert !script.alerted "a clean lifecycle raised an alert";
-  assert entry.valid & Terminal(entry.state[GATEWAY]) & Agree(entry) "clean lifecycle did not close in agreement";
+  if LastKind() = EV_CANCEL_ON_DISCONNECT then
+    assert entry.valid & entry.state[DROP_COPY] = DISCONNECTED & entry.fill[DROP_COPY] = script.sum
+           & Agree(entry) = (script.cut = 0) "disconnected lifecycle closed in the wrong state";
+  else
+    assert entry.valid & Terminal(entry.state[GATEWAY]) & Agree(entry) "clean lifecycle did not close in agreement";
+  endif;
 end;
 
 -- start states
@@ -623,6 +707,7 @@
     script.composing := true;
     script.length := 0;
     script.sum := 0;
+    script.cut := 0;
     script.alerted := false;
     for side: Side do
       script.position[side] := 0;
@@ -639,8 +724,8 @@
 invariant "a stored entry has a side that has reported"
   entry.valid -> (entry.state[GATEWAY] != NONE | entry.state[DROP_COPY] != NONE);
 
-invariant "no reserved state is entered"
-  entry.valid -> (entry.state[GATEWAY] != RESERVED_TERMINAL & entry.state[DROP_COPY] != RESERVED_TERMINAL);
+invariant "only the drop-copy side is DISCONNECTED"
+  entry.valid -> entry.state[GATEWAY] != DISCONNECTED;
 
 invariant "fills stay zero before the first fill step"
   entry.valid -> forall side: Side do
diff -ruN a/model/run_models.sh b/model/run_models.sh
--- a/model/run_models.sh	2026-12-30 03:40:52.069083499 +0000
+++ b/model/run_models.sh	2026-12-30 03:40:52.072057829 +0000
@@ -4,7 +4,7 @@
 root=$(cd "$(dirname "$0")/.." && pwd)
 out="${MODEL_BUILD:-$root/build/model}"
 threads=4
-limit=300
+limit=600
 mutant_limit=120
 
 for tool in rumur cc timeout sed; do
@@ -72,6 +72,9 @@
   'fill beyond the order quantity without an alert'
 mutant lifecycle_long_loss lifecycle 's/LOSS_MAX: 3;/LOSS_MAX: 4;/' \
   'fresh event discarded as a duplicate'
+mutant lifecycle_cod_order_qty lifecycle \
+  's/qty != (entry.qty + FILL_RANGE - entry.fill\[GATEWAY\]) % FILL_RANGE then/qty != entry.qty then/' \
+  'COD_QTY_MISMATCH does not follow the open quantity'
 mutant pipeline_no_bypass pipeline 's/BYPASS: true/BYPASS: false/' \
   'checker result differs from the reference'
 mutant pipeline_any_bucket pipeline 's/write_stage.op.bucket = read_stage.bucket then/true then/' \
