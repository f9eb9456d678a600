--- a/model/dcr_model.py
+++ b/model/dcr_model.py
@@ -39,7 +39,7 @@
 ST_FILLED = 4
 ST_CANCELED = 5
 ST_REJECTED = 6
-ST_CANCELED_ON_DISCONNECT = 7
+ST_DISCONNECTED = 7
 RANK = {0: 0, 1: 1, 2: 2, 3: 3, 4: 4, 5: 4, 6: 4, 7: 4}
 
 # alert codes
@@ -102,8 +102,24 @@
     },
 }
 
-# the reserved terminal state is never entered, so it gets the terminal row without a repeat step
-TRANSITIONS[ST_CANCELED_ON_DISCONNECT] = {kind: ILLEGAL for kind in DEFINED_TYPES}
+TRANSITIONS[ST_DISCONNECTED] = {kind: ILLEGAL for kind in DEFINED_TYPES}
+
+# cancel on disconnect, a drop-copy type only
+COD_OUTCOMES = {
+    ST_NONE: (AL_MISSING, ST_DISCONNECTED), ST_PENDING: (0, ST_DISCONNECTED), ST_OPEN: (0, ST_DISCONNECTED),
+    ST_PARTIAL: (0, ST_DISCONNECTED), ST_FILLED: ILLEGAL, ST_CANCELED: ILLEGAL, ST_REJECTED: ILLEGAL,
+    ST_DISCONNECTED: DUPLICATE,
+}
+for state, outcome in COD_OUTCOMES.items():
+    TRANSITIONS[state][EV_CANCEL_ON_DISCONNECT] = outcome
+
+
+def is_defined(side, kind):
+    return kind in DEFINED_TYPES or (side == DC and kind == EV_CANCEL_ON_DISCONNECT)
+
+
+def states_match(gw_state, dc_state):
+    return gw_state == dc_state or (gw_state == ST_CANCELED and dc_state == ST_DISCONNECTED)
 
 
 def is_terminal(state):
@@ -270,7 +286,10 @@
         return int(self.aged)
 
     def agree(self):
-        return self.states[GW] == self.states[DC] and self.fills[GW] == self.fills[DC]
+        return states_match(self.states[GW], self.states[DC]) and self.fills[GW] == self.fills[DC]
+
+    def open_qty(self):
+        return (self.qty - self.fills[GW]) & QTY_MASK
 
     def leader(self):
         gw_rank, dc_rank = RANK[self.states[GW]], RANK[self.states[DC]]
@@ -437,7 +456,7 @@
             return Alert(key=event.key, code=code, side=side, session=event.session, time=now,
                          qty_a=qty_a, qty_b=qty_b, **detail)
 
-        if event.type not in DEFINED_TYPES:
+        if not is_defined(side, event.type):
             return make_alert(AL_EVENT_UNKNOWN, entry.qty if entry is not None else 0, event.qty)
 
         # no entry
@@ -484,8 +503,11 @@
         if (event.type == EV_PARTIAL_FILL and fill_total >= entry.qty) or (event.type == EV_FILL and fill_total != entry.qty):
             return make_alert(AL_FILL_ERROR, entry.qty, fill)
 
+        if event.type == EV_CANCEL_ON_DISCONNECT and entry.gw_state != ST_NONE and event.qty != entry.open_qty():
+            return make_alert(AL_COD_QTY_MISMATCH, entry.open_qty(), event.qty)
+
         if is_terminal(entry.gw_state) and is_terminal(entry.dc_state):
-            if entry.gw_state != entry.dc_state:
+            if not states_match(entry.gw_state, entry.dc_state):
                 return make_alert(AL_STATE_MISMATCH, entry.gw_fill, entry.dc_fill)
             if entry.gw_fill != entry.dc_fill:
                 return make_alert(AL_FILL_MISMATCH, entry.gw_fill, entry.dc_fill)
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -10,10 +10,11 @@
 
 import dcr_model as dcr  # noqa: E402
 from dcr_model import (  # noqa: E402
-    AL_AGED, AL_DUPLICATE, AL_EVENT_UNKNOWN, AL_FILL_ERROR, AL_FILL_MISMATCH, AL_ILLEGAL, AL_MISSING,
-    AL_QTY_MISMATCH, AL_SEQ_DUPLICATE, AL_SEQ_GAP, AL_STATE_MISMATCH, AL_TABLE_FULL, DC, EV_ACK, EV_CANCEL,
-    EV_FILL, EV_NEW, EV_PARTIAL_FILL, EV_REJECT, GW, ST_CANCELED, ST_FILLED, ST_NONE, ST_OPEN, ST_PARTIAL,
-    ST_PENDING, ST_REJECTED, Alert, DcrModel, decode_alert, decode_event, encode_alert, encode_event,
+    AL_AGED, AL_COD_QTY_MISMATCH, AL_DUPLICATE, AL_EVENT_UNKNOWN, AL_FILL_ERROR, AL_FILL_MISMATCH, AL_ILLEGAL,
+    AL_MISSING, AL_QTY_MISMATCH, AL_SEQ_DUPLICATE, AL_SEQ_GAP, AL_STATE_MISMATCH, AL_TABLE_FULL, DC, EV_ACK,
+    EV_CANCEL, EV_CANCEL_ON_DISCONNECT, EV_FILL, EV_NEW, EV_PARTIAL_FILL, EV_REJECT, GW, ST_CANCELED,
+    ST_DISCONNECTED, ST_FILLED, ST_NONE, ST_OPEN, ST_PARTIAL, ST_PENDING, ST_REJECTED, Alert, DcrModel,
+    decode_alert, decode_event, encode_alert, encode_event,
 )
 
 SEED = 0x5A5A01234567
@@ -21,9 +22,11 @@
 ORDER_QTY = 10
 
 EVENT_CODES = {"NEW": EV_NEW, "ACK": EV_ACK, "PARTIAL_FILL": EV_PARTIAL_FILL, "FILL": EV_FILL,
-               "CANCEL": EV_CANCEL, "REJECT": EV_REJECT}
+               "CANCEL": EV_CANCEL, "REJECT": EV_REJECT, "CANCEL_ON_DISCONNECT": EV_CANCEL_ON_DISCONNECT}
 STATE_CODES = {"NONE": ST_NONE, "PENDING": ST_PENDING, "OPEN": ST_OPEN, "PARTIAL": ST_PARTIAL,
-               "FILLED": ST_FILLED, "CANCELED": ST_CANCELED, "REJECTED": ST_REJECTED}
+               "FILLED": ST_FILLED, "CANCELED": ST_CANCELED, "REJECTED": ST_REJECTED,
+               "DISCONNECTED": ST_DISCONNECTED}
+DROP_COPY_ONLY = ("CANCEL_ON_DISCONNECT", "DISCONNECTED")
 OUTCOME_CODES = {"MISSING": AL_MISSING, "DUPLICATE": AL_DUPLICATE, "ILLEGAL": AL_ILLEGAL}
 
 
@@ -152,12 +155,18 @@
 
 # transitions
 
+# the gateway side never takes code 8, so its column and row are drop-copy cells only
 def transition_cells():
     with open(ROOT / "tests" / "cases" / "transitions.csv", newline="") as handle:
         rows = list(csv.DictReader(handle))
     return [pytest.param(side, row["state"], event_name, row[event_name],
                          id=f"{'gw' if side == GW else 'dc'}-{row['state']}-{event_name}")
-            for row in rows for event_name in EVENT_CODES for side in (GW, DC)]
+            for row in rows for event_name in EVENT_CODES for side in (GW, DC)
+            if side == DC or (event_name not in DROP_COPY_ONLY and row["state"] not in DROP_COPY_ONLY)]
+
+
+def test_transition_table_is_complete():
+    assert len(transition_cells()) == 7 * 6 + 8 * 7
 
 
 SETUP = {
@@ -167,6 +176,7 @@
     "FILLED": [(EV_NEW, ORDER_QTY), (EV_ACK, 0), (EV_FILL, ORDER_QTY)],
     "CANCELED": [(EV_NEW, ORDER_QTY), (EV_CANCEL, 0)],
     "REJECTED": [(EV_NEW, ORDER_QTY), (EV_REJECT, 0)],
+    "DISCONNECTED": [(EV_NEW, ORDER_QTY), (EV_CANCEL_ON_DISCONNECT, ORDER_QTY)],
 }
 
 
@@ -212,11 +222,12 @@
 
 # alert codes and detail
 
-@pytest.mark.parametrize("kind", [0, 7, 8, 9, 12, 15])
-def test_event_unknown_without_entry(kind):
+@pytest.mark.parametrize("side, kind", [(side, kind) for side in (GW, DC) for kind in (0, 7, 8, 9, 12, 15)
+                                         if (side, kind) != (DC, 8)])
+def test_event_unknown_without_entry(side, kind):
     bench = Bench()
-    alert = one(bench.send(DC, KEY, kind, 0x777, tod=0x4321, session=9))
-    assert alert == Alert(key=KEY, code=AL_EVENT_UNKNOWN, side=DC, session=9, time=0x4321, qty_a=0, qty_b=0x777)
+    alert = one(bench.send(side, KEY, kind, 0x777, tod=0x4321, session=9))
+    assert alert == Alert(key=KEY, code=AL_EVENT_UNKNOWN, side=side, session=9, time=0x4321, qty_a=0, qty_b=0x777)
     assert bench.entry(KEY) is None
 
 
@@ -694,6 +705,272 @@
     assert len(bench.model.visit(slice_index, bucket, 50).alerts) == 1
 
 
+# cancel on disconnect
+
+def open_gateway(bench, fill=0, tod=0):
+    bench.quiet(GW, KEY, EV_NEW, ORDER_QTY, tod=tod)
+    bench.quiet(GW, KEY, EV_ACK, tod=tod)
+    if fill:
+        bench.quiet(GW, KEY, EV_PARTIAL_FILL, fill, tod=tod)
+
+
+def drop_copy_to(bench, state_name, tod=0):
+    for kind, qty in SETUP[state_name]:
+        bench.quiet(DC, KEY, kind, qty, tod=tod)
+    return bench.entry(KEY)
+
+
+@pytest.mark.parametrize("state_name", ["PENDING", "OPEN", "PARTIAL"])
+@pytest.mark.parametrize("gw_fill", [0, 4])
+def test_cod_from_live_state(state_name, gw_fill):
+    bench = Bench()
+    open_gateway(bench, gw_fill, tod=1)
+    entry = drop_copy_to(bench, state_name, tod=1)
+    dc_fill = entry.dc_fill
+    bench.quiet(DC, KEY, EV_CANCEL_ON_DISCONNECT, ORDER_QTY - gw_fill, tod=2)
+    assert entry.states == [ST_OPEN if gw_fill == 0 else ST_PARTIAL, ST_DISCONNECTED]
+    assert entry.fills == [gw_fill, dc_fill]
+    assert entry.qty == ORDER_QTY
+
+
+@pytest.mark.parametrize("state_name", ["PENDING", "OPEN", "PARTIAL"])
+@pytest.mark.parametrize("gw_fill, cod_qty", [(0, ORDER_QTY - 1), (0, ORDER_QTY + 1), (4, ORDER_QTY), (4, 0)])
+def test_cod_quantity_mismatch(state_name, gw_fill, cod_qty):
+    bench = Bench()
+    open_gateway(bench, gw_fill, tod=1)
+    entry = drop_copy_to(bench, state_name, tod=1)
+    dc_fill = entry.dc_fill
+    gw_state = entry.gw_state
+    alert = one(bench.send(DC, KEY, EV_CANCEL_ON_DISCONNECT, cod_qty, tod=0x2345, session=5))
+    assert alert == Alert(key=KEY, code=AL_COD_QTY_MISMATCH, side=DC, session=5, time=0x2345,
+                          gw_state=gw_state, dc_state=ST_DISCONNECTED, qty_a=ORDER_QTY - gw_fill, qty_b=cod_qty)
+    assert entry.states == [gw_state, ST_DISCONNECTED]
+    assert entry.fills == [gw_fill, dc_fill]
+    assert bench.model.counters()["ALERTS"] == 1
+
+
+def test_cod_open_quantity_wraps():
+    bench = Bench()
+    open_gateway(bench)
+    assert bench.codes(GW, KEY, EV_PARTIAL_FILL, ORDER_QTY + 2) == [AL_FILL_ERROR]
+    drop_copy_to(bench, "OPEN")
+    alert = one(bench.send(DC, KEY, EV_CANCEL_ON_DISCONNECT, 0))
+    assert (alert.code, alert.qty_a, alert.qty_b) == (AL_COD_QTY_MISMATCH, 0xFFFFE, 0)
+
+    bench = Bench()
+    open_gateway(bench)
+    bench.codes(GW, KEY, EV_PARTIAL_FILL, ORDER_QTY + 2)
+    drop_copy_to(bench, "OPEN")
+    bench.quiet(DC, KEY, EV_CANCEL_ON_DISCONNECT, 0xFFFFE)
+
+
+def test_cod_from_none_is_missing_without_quantity_check():
+    bench = Bench()
+    open_gateway(bench, 3, tod=1)
+    alert = one(bench.send(DC, KEY, EV_CANCEL_ON_DISCONNECT, 99, tod=4, session=2))
+    assert alert == Alert(key=KEY, code=AL_MISSING, side=DC, session=2, time=4,
+                          gw_state=ST_PARTIAL, dc_state=ST_DISCONNECTED, qty_a=ORDER_QTY, qty_b=99)
+    entry = bench.entry(KEY)
+    assert entry.states == [ST_PARTIAL, ST_DISCONNECTED]
+    assert entry.fills == [3, 0]
+
+
+@pytest.mark.parametrize("state_name, code", [("FILLED", AL_ILLEGAL), ("CANCELED", AL_ILLEGAL),
+                                              ("REJECTED", AL_ILLEGAL), ("DISCONNECTED", AL_DUPLICATE)])
+def test_cod_on_closed_drop_copy_changes_nothing(state_name, code):
+    bench = Bench()
+    bench.quiet(GW, KEY, EV_NEW, ORDER_QTY, tod=1)
+    before = drop_copy_to(bench, state_name, tod=1).word
+    alert = one(bench.send(DC, KEY, EV_CANCEL_ON_DISCONNECT, 7, tod=50, session=3))
+    assert alert == Alert(key=KEY, code=code, side=DC, session=3, time=50, gw_state=ST_PENDING,
+                          dc_state=STATE_CODES[state_name], qty_a=ORDER_QTY, qty_b=7)
+    assert bench.entry(KEY).word == before
+
+
+def test_cod_twice():
+    bench = Bench()
+    open_gateway(bench)
+    drop_copy_to(bench, "OPEN")
+    bench.quiet(DC, KEY, EV_CANCEL_ON_DISCONNECT, ORDER_QTY, tod=2)
+    before = bench.entry(KEY).word
+    assert bench.codes(DC, KEY, EV_CANCEL_ON_DISCONNECT, ORDER_QTY, tod=3) == [AL_DUPLICATE]
+    assert bench.codes(DC, KEY, EV_CANCEL_ON_DISCONNECT, 1, tod=4) == [AL_DUPLICATE]
+    assert bench.entry(KEY).word == before
+
+
+@pytest.mark.parametrize("kind, qty", [(EV_CANCEL, 0), (EV_FILL, ORDER_QTY), (EV_ACK, 0)])
+def test_drop_copy_events_after_cod_are_illegal(kind, qty):
+    bench = Bench()
+    open_gateway(bench)
+    drop_copy_to(bench, "OPEN")
+    bench.quiet(DC, KEY, EV_CANCEL_ON_DISCONNECT, ORDER_QTY)
+    before = bench.entry(KEY).word
+    assert bench.codes(DC, KEY, kind, qty) == [AL_ILLEGAL]
+    assert bench.entry(KEY).word == before
+
+
+def test_cod_on_gateway_stream_is_unknown():
+    bench = Bench()
+    open_gateway(bench, tod=1)
+    drop_copy_to(bench, "OPEN", tod=1)
+    before = bench.entry(KEY).word
+    alert = one(bench.send(GW, KEY, EV_CANCEL_ON_DISCONNECT, ORDER_QTY, tod=9, session=6))
+    assert alert == Alert(key=KEY, code=AL_EVENT_UNKNOWN, side=GW, session=6, time=9,
+                          gw_state=ST_OPEN, dc_state=ST_OPEN, qty_a=ORDER_QTY, qty_b=ORDER_QTY)
+    assert bench.entry(KEY).word == before
+    bench.quiet(GW, KEY, EV_CANCEL, tod=10)
+
+
+def test_cod_without_entry_stores_nothing():
+    bench = Bench()
+    alert = one(bench.send(DC, KEY, EV_CANCEL_ON_DISCONNECT, 12, tod=7, session=1))
+    assert alert == Alert(key=KEY, code=AL_MISSING, side=DC, session=1, time=7, qty_a=0, qty_b=12)
+    assert bench.entry(KEY) is None
+    assert bench.codes(DC, KEY, EV_CANCEL_ON_DISCONNECT, 12) == [AL_MISSING]
+    assert bench.codes(GW, KEY, EV_CANCEL) == [AL_MISSING]
+    assert bench.entry(KEY) is None
+
+
+def test_cod_with_gateway_filled():
+    bench = Bench()
+    open_both(bench)
+    bench.quiet(GW, KEY, EV_FILL, ORDER_QTY)
+    alert = one(bench.send(DC, KEY, EV_CANCEL_ON_DISCONNECT, ORDER_QTY, tod=20))
+    assert (alert.code, alert.qty_a, alert.qty_b) == (AL_COD_QTY_MISMATCH, 0, ORDER_QTY)
+    assert (alert.gw_state, alert.dc_state) == (ST_FILLED, ST_DISCONNECTED)
+
+    bench = Bench()
+    open_both(bench)
+    bench.quiet(GW, KEY, EV_FILL, ORDER_QTY)
+    alert = one(bench.send(DC, KEY, EV_CANCEL_ON_DISCONNECT, 0, tod=20))
+    assert (alert.code, alert.qty_a, alert.qty_b) == (AL_STATE_MISMATCH, ORDER_QTY, 0)
+
+
+def test_cod_with_gateway_canceled():
+    bench = Bench()
+    open_both(bench)
+    bench.quiet(GW, KEY, EV_PARTIAL_FILL, 3)
+    bench.quiet(DC, KEY, EV_PARTIAL_FILL, 3)
+    bench.quiet(GW, KEY, EV_CANCEL)
+    bench.quiet(DC, KEY, EV_CANCEL_ON_DISCONNECT, ORDER_QTY - 3, tod=30)
+    entry = bench.entry(KEY)
+    assert entry.agree() and entry.stamp == 30
+
+    bench = Bench()
+    open_both(bench)
+    bench.quiet(GW, KEY, EV_PARTIAL_FILL, 3)
+    bench.quiet(GW, KEY, EV_CANCEL)
+    alert = one(bench.send(DC, KEY, EV_CANCEL_ON_DISCONNECT, ORDER_QTY - 3, tod=30))
+    assert alert == Alert(key=KEY, code=AL_FILL_MISMATCH, side=DC, session=0, time=30,
+                          gw_state=ST_CANCELED, dc_state=ST_DISCONNECTED, qty_a=3, qty_b=0)
+
+    bench = Bench()
+    open_both(bench)
+    bench.quiet(GW, KEY, EV_PARTIAL_FILL, 3)
+    bench.quiet(GW, KEY, EV_CANCEL)
+    alert = one(bench.send(DC, KEY, EV_CANCEL_ON_DISCONNECT, ORDER_QTY, tod=30))
+    assert (alert.code, alert.qty_a, alert.qty_b) == (AL_COD_QTY_MISMATCH, ORDER_QTY - 3, ORDER_QTY)
+
+
+def test_cod_with_gateway_none_makes_no_quantity_check():
+    bench = Bench()
+    drop_copy_to(bench, "OPEN")
+    bench.quiet(DC, KEY, EV_CANCEL_ON_DISCONNECT, 3, tod=2)
+    entry = bench.entry(KEY)
+    assert entry.states == [ST_NONE, ST_DISCONNECTED]
+    assert entry.stamp == 0
+    bench.quiet(GW, KEY, EV_NEW, ORDER_QTY)
+    bench.quiet(GW, KEY, EV_ACK)
+    assert entry.states == [ST_OPEN, ST_DISCONNECTED]
+
+
+def test_cod_check_is_made_once():
+    bench = Bench()
+    open_both(bench)
+    assert bench.codes(DC, KEY, EV_CANCEL_ON_DISCONNECT, 4) == [AL_COD_QTY_MISMATCH]
+    bench.quiet(GW, KEY, EV_PARTIAL_FILL, ORDER_QTY - 4)
+    assert bench.entry(KEY).open_qty() == 4
+
+
+def test_gateway_cancel_after_cod_agrees_and_retires_quietly():
+    bench = Bench()
+    open_both(bench, tod=0)
+    bench.quiet(GW, KEY, EV_PARTIAL_FILL, 2, tod=0)
+    bench.quiet(DC, KEY, EV_PARTIAL_FILL, 2, tod=0)
+    bench.quiet(DC, KEY, EV_CANCEL_ON_DISCONNECT, ORDER_QTY - 2, tod=10)
+    entry = bench.entry(KEY)
+    assert not entry.agree() and entry.leader() == DC and entry.stamp == 10
+    bench.quiet(GW, KEY, EV_CANCEL, tod=20)
+    assert entry.agree() and entry.stamp == 20 and not entry.aged
+
+    slice_index, bucket, _ = dcr.locate(KEY, SEED)
+    assert bench.model.visit(slice_index, bucket, 120) == dcr.Visit([], 0, False)
+    assert bench.codes(GW, KEY, EV_CANCEL, tod=120) == [AL_DUPLICATE]
+    assert bench.codes(DC, KEY, EV_CANCEL_ON_DISCONNECT, tod=120) == [AL_DUPLICATE]
+    assert bench.model.visit(slice_index, bucket, 121) == dcr.Visit([], 1, False)
+    assert bench.codes(GW, KEY, EV_CANCEL, tod=122) == [AL_MISSING]
+    assert bench.model.counters()["AGED"] == 0
+
+
+@pytest.mark.parametrize("gw_fill, dc_fill, leader", [(3, 0, GW), (0, 3, DC)])
+def test_gateway_cancel_after_cod_with_other_fill(gw_fill, dc_fill, leader):
+    bench = Bench()
+    open_both(bench, tod=0)
+    if gw_fill:
+        bench.quiet(GW, KEY, EV_PARTIAL_FILL, gw_fill, tod=0)
+    if dc_fill:
+        bench.quiet(DC, KEY, EV_PARTIAL_FILL, dc_fill, tod=0)
+    bench.quiet(DC, KEY, EV_CANCEL_ON_DISCONNECT, ORDER_QTY - gw_fill, tod=0)
+    alert = one(bench.send(GW, KEY, EV_CANCEL, tod=5))
+    assert alert == Alert(key=KEY, code=AL_FILL_MISMATCH, side=GW, session=0, time=5,
+                          gw_state=ST_CANCELED, dc_state=ST_DISCONNECTED, qty_a=gw_fill, qty_b=dc_fill)
+    slice_index, bucket, _ = dcr.locate(KEY, SEED)
+    visit = bench.model.visit(slice_index, bucket, 200)
+    aged = one(visit.alerts)
+    assert (aged.code, aged.side, aged.qty_a, aged.qty_b) == (AL_AGED, leader, gw_fill, dc_fill)
+    assert visit.retired == 1
+
+
+def test_gateway_fill_after_cod_is_state_mismatch():
+    bench = Bench()
+    open_both(bench)
+    bench.quiet(DC, KEY, EV_CANCEL_ON_DISCONNECT, ORDER_QTY)
+    alert = one(bench.send(GW, KEY, EV_FILL, ORDER_QTY))
+    assert (alert.code, alert.gw_state, alert.dc_state) == (AL_STATE_MISMATCH, ST_FILLED, ST_DISCONNECTED)
+    assert (alert.qty_a, alert.qty_b) == (ORDER_QTY, 0)
+
+
+def test_cod_with_gateway_live_ages_and_retires():
+    bench = Bench()
+    open_both(bench, tod=0)
+    bench.quiet(DC, KEY, EV_PARTIAL_FILL, 2, tod=0)
+    assert bench.entry(KEY).stamp == 0
+    bench.quiet(DC, KEY, EV_CANCEL_ON_DISCONNECT, ORDER_QTY, tod=40)
+    entry = bench.entry(KEY)
+    assert entry.stamp == 0 and entry.leader() == DC
+
+    slice_index, bucket, _ = dcr.locate(KEY, SEED)
+    assert bench.model.visit(slice_index, bucket, 100) == dcr.Visit([], 0, False)
+    visit = bench.model.visit(slice_index, bucket, 101)
+    assert visit.alerts == [Alert(key=KEY, code=AL_AGED, side=DC, session=0, time=101,
+                                  gw_state=ST_OPEN, dc_state=ST_DISCONNECTED, qty_a=0, qty_b=2, flags=1)]
+    assert (visit.retired, visit.again) == (1, False)
+    assert bench.entry(KEY) is None
+    assert bench.codes(GW, KEY, EV_CANCEL, tod=102) == [AL_MISSING]
+
+
+def test_lagging_gateway_restarts_stamp_after_cod():
+    bench = Bench()
+    open_both(bench, tod=0)
+    bench.quiet(DC, KEY, EV_CANCEL_ON_DISCONNECT, ORDER_QTY, tod=10)
+    bench.quiet(GW, KEY, EV_PARTIAL_FILL, 1, tod=60)
+    entry = bench.entry(KEY)
+    assert entry.stamp == 60 and entry.leader() == DC
+    slice_index, bucket, _ = dcr.locate(KEY, SEED)
+    assert bench.model.visit(slice_index, bucket, 160).alerts == []
+    assert len(bench.model.visit(slice_index, bucket, 161).alerts) == 1
+
+
 # counters and configuration
 
 def test_counters():
--- a/tests/cases/transitions.csv
+++ b/tests/cases/transitions.csv
@@ -1,8 +1,9 @@
-state,NEW,ACK,PARTIAL_FILL,FILL,CANCEL,REJECT
-NONE,PENDING,MISSING OPEN,MISSING PARTIAL,MISSING FILLED,MISSING CANCELED,MISSING REJECTED
-PENDING,DUPLICATE,OPEN,MISSING PARTIAL,MISSING FILLED,CANCELED,REJECTED
-OPEN,DUPLICATE,DUPLICATE,PARTIAL,FILLED,CANCELED,ILLEGAL
-PARTIAL,DUPLICATE,DUPLICATE,PARTIAL,FILLED,CANCELED,ILLEGAL
-FILLED,ILLEGAL,ILLEGAL,ILLEGAL,DUPLICATE,ILLEGAL,ILLEGAL
-CANCELED,ILLEGAL,ILLEGAL,ILLEGAL,ILLEGAL,DUPLICATE,ILLEGAL
-REJECTED,ILLEGAL,ILLEGAL,ILLEGAL,ILLEGAL,ILLEGAL,DUPLICATE
+state,NEW,ACK,PARTIAL_FILL,FILL,CANCEL,REJECT,CANCEL_ON_DISCONNECT
+NONE,PENDING,MISSING OPEN,MISSING PARTIAL,MISSING FILLED,MISSING CANCELED,MISSING REJECTED,MISSING DISCONNECTED
+PENDING,DUPLICATE,OPEN,MISSING PARTIAL,MISSING FILLED,CANCELED,REJECTED,DISCONNECTED
+OPEN,DUPLICATE,DUPLICATE,PARTIAL,FILLED,CANCELED,ILLEGAL,DISCONNECTED
+PARTIAL,DUPLICATE,DUPLICATE,PARTIAL,FILLED,CANCELED,ILLEGAL,DISCONNECTED
+FILLED,ILLEGAL,ILLEGAL,ILLEGAL,DUPLICATE,ILLEGAL,ILLEGAL,ILLEGAL
+CANCELED,ILLEGAL,ILLEGAL,ILLEGAL,ILLEGAL,DUPLICATE,ILLEGAL,ILLEGAL
+REJECTED,ILLEGAL,ILLEGAL,ILLEGAL,ILLEGAL,ILLEGAL,DUPLICATE,ILLEGAL
+DISCONNECTED,ILLEGAL,ILLEGAL,ILLEGAL,ILLEGAL,ILLEGAL,ILLEGAL,DUPLICATE
