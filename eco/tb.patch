--- a/tb/dcr_top_tb.sv
+++ b/tb/dcr_top_tb.sv
@@ -9,6 +9,7 @@
   localparam logic [3:0] EV_FILL = 4'd4;
   localparam logic [3:0] EV_CANCEL = 4'd5;
   localparam logic [3:0] EV_REJECT = 4'd6;
+  localparam logic [3:0] EV_CANCEL_ON_DISCONNECT = 4'd8;
 
   // side states
   localparam logic [3:0] ST_NONE = 4'd0;
@@ -18,6 +19,7 @@
   localparam logic [3:0] ST_FILLED = 4'd4;
   localparam logic [3:0] ST_CANCELED = 4'd5;
   localparam logic [3:0] ST_REJECTED = 4'd6;
+  localparam logic [3:0] ST_DISCONNECTED = 4'd7;
 
   // alert codes
   localparam logic [3:0] AL_SEQ_GAP = 4'd1;
@@ -32,6 +34,7 @@
   localparam logic [3:0] AL_STATE_MISMATCH = 4'd10;
   localparam logic [3:0] AL_FILL_MISMATCH = 4'd11;
   localparam logic [3:0] AL_AGED = 4'd12;
+  localparam logic [3:0] AL_COD_QTY_MISMATCH = 4'd13;
 
   // register offsets
   localparam logic [11:0] REG_ID = 12'h000;
@@ -370,8 +373,8 @@
   int max_latency = -1;
   int latency_samples = 0;
   int latency_of_code [16];
-  bit cov_trans [2][8][8];
-  bit cov_no_entry [2][8];
+  bit cov_trans [2][8][16];
+  bit cov_no_entry [2][16];
   bit cov_unknown [2];
   bit cov_code [16];
 
@@ -383,8 +386,13 @@
     return state >= 4'd4;
   endfunction
 
+  // a gateway CANCELED matches a drop copy DISCONNECTED
+  function automatic bit states_match(logic [3:0] gw_state, logic [3:0] dc_state);
+    return gw_state == dc_state || (gw_state == ST_CANCELED && dc_state == ST_DISCONNECTED);
+  endfunction
+
   function automatic bit agree(entry_t e);
-    return e.gw_state == e.dc_state && e.gw_fill == e.dc_fill;
+    return states_match(e.gw_state, e.dc_state) && e.gw_fill == e.dc_fill;
   endfunction
 
   function automatic bit one_terminal(entry_t e);
@@ -448,9 +456,30 @@
     return coarse_at(c) > coarse_at(e.stamp_lo) + thr_low(c);
   endfunction
 
+  // every cycle in which a stream was held moves a bound out by one, because a slice whose alerts cannot leave takes
+  // few events, runs out of credits and holds the streams while its queue waits. A bound past the cycles sampled so
+  // far is not known yet and reads as the far future
+  longint held_at [$];
+  longint held_total = 0;
+
+  function automatic longint widened(longint hi);
+    longint last = held_at.size() - 1;
+    longint from = (hi > STAMP_SLACK) ? hi - STAMP_SLACK : 0;
+    longint t = hi;
+    longint held;
+    if (last < 0) return hi;
+    if (from > last) from = last;
+    forever begin
+      held = held_at[(t < last) ? t : last] - held_at[from];
+      if (hi + held <= t) return (t > last) ? 64'sh3fff_ffff_ffff_ffff : t;
+      t = hi + held;
+    end
+  endfunction
+
   function automatic bit surely_old(entry_t e, longint c);
-    if (c < longint'(e.stamp_hi)) return 1'b0;
-    return coarse_at(c - 8) > coarse_at(e.stamp_hi) + thr_high(c);
+    longint hi = widened(e.stamp_hi);
+    if (c < hi) return 1'b0;
+    return coarse_at(c - 8) > coarse_at(hi) + thr_high(c);
   endfunction
 
   // revisits of a bucket delay the round, so every recent AGED of the slice widens the window
@@ -472,7 +501,7 @@
     if (!one_terminal(e) || !maybe_old(e, c)) return 0;
     if (!agree(e) && !e.aged) return 1;
     back = c - SCAN_ROUND - SCAN_MARGIN - revisits(entry_slot[key] / 256, c);
-    if (back >= longint'(e.ready_hi) && surely_old(e, back)) return 2;
+    if (back >= widened(e.ready_hi) && surely_old(e, back)) return 2;
     return 1;
   endfunction
 
@@ -599,6 +628,12 @@
     return 1'b0;
   endfunction
 
+  // code 8 is defined on the drop copy only
+  function automatic bit known_type(bit side, logic [3:0] kind);
+    if (kind == EV_CANCEL_ON_DISCONNECT) return side;
+    return kind >= EV_NEW && kind <= EV_REJECT;
+  endfunction
+
   // outcome 0 moves, 1 MISSING and moves, 2 DUPLICATE, 3 ILLEGAL
   function automatic int transition(logic [3:0] state, logic [3:0] kind, output logic [3:0] next);
     next = state;
@@ -635,6 +670,12 @@
         if (state == ST_PENDING) begin next = ST_REJECTED; return 0; end
         return 3;
       end
+      EV_CANCEL_ON_DISCONNECT: begin
+        if (state == ST_DISCONNECTED) return 2;
+        if (state >= ST_FILLED) return 3;
+        next = ST_DISCONNECTED;
+        return (state == ST_NONE) ? 1 : 0;
+      end
       default: return 3;
     endcase
   endfunction
@@ -652,6 +693,7 @@
     logic [19:0] qty_a = 20'd0;
     logic [19:0] qty_b = 20'd0;
     logic [19:0] fill;
+    logic [19:0] open_qty;
     logic [20:0] total = 21'd0;
     int outcome;
     int status;
@@ -668,7 +710,7 @@
     end
 
     // reserved types
-    if (ev.kind == 4'd0 || ev.kind > EV_REJECT) begin
+    if (!known_type(side, ev.kind)) begin
       cov_unknown[found] = 1'b1;
       expect_alert(order_alert(key, AL_EVENT_UNKNOWN, side, ev.session, found, e, found ? e.qty : 20'd0, ev.qty),
                    flags_free, 1'b1, c);
@@ -677,7 +719,7 @@
 
     // no entry
     if (!found) begin
-      cov_no_entry[side][ev.kind[2:0]] = 1'b1;
+      cov_no_entry[side][ev.kind] = 1'b1;
       if (ev.kind != EV_NEW) begin
         expect_alert(order_alert(key, AL_MISSING, side, ev.session, 1'b0, e, 20'd0, ev.qty), 1'b0, 1'b1, c);
         return;
@@ -704,7 +746,7 @@
     end
 
     own = side ? e.dc_state : e.gw_state;
-    cov_trans[side][own[2:0]][ev.kind[2:0]] = 1'b1;
+    cov_trans[side][own[2:0]][ev.kind] = 1'b1;
     outcome = transition(own, ev.kind, next);
     if (outcome >= 2) begin
       expect_alert(order_alert(key, (outcome == 2) ? AL_DUPLICATE : AL_ILLEGAL, side, ev.session, 1'b1, e, e.qty, ev.qty),
@@ -722,6 +764,7 @@
       else e.gw_fill = total[19:0];
     end
     fill = side ? e.dc_fill : e.gw_fill;
+    open_qty = e.qty - e.gw_fill;
 
     if (outcome == 1) begin
       code = AL_MISSING;
@@ -735,7 +778,11 @@
       code = AL_FILL_ERROR;
       qty_a = e.qty;
       qty_b = fill;
-    end else if (is_terminal(e.gw_state) && is_terminal(e.dc_state) && e.gw_state != e.dc_state) begin
+    end else if (ev.kind == EV_CANCEL_ON_DISCONNECT && e.gw_state != ST_NONE && ev.qty != open_qty) begin
+      code = AL_COD_QTY_MISMATCH;
+      qty_a = open_qty;
+      qty_b = ev.qty;
+    end else if (is_terminal(e.gw_state) && is_terminal(e.dc_state) && !states_match(e.gw_state, e.dc_state)) begin
       code = AL_STATE_MISMATCH;
       qty_a = e.gw_fill;
       qty_b = e.dc_fill;
@@ -886,7 +933,7 @@
     aged_cycles[slice].push_back(c);
     cand[0] = entries[key];
     n = 1;
-    if (prior_until[key] >= c - 64) begin
+    if (widened(prior_until[key] + STAMP_SLACK) >= c) begin
       cand[1] = prior[key];
       n = 2;
     end
@@ -1377,6 +1424,7 @@
   int gen_abandon_left = 0;
   int gen_urgent_ticks = 3000;
   bit gen_seq_faults = 1'b1;
+  int gen_cod = 0;
   logic [47:0] hot_keys [$];
   int ord_count = 0;
   logic [47:0] ord_key [MAX_ORDERS];
@@ -1418,6 +1466,8 @@
     int shape = rand_below(100);
     int n = 0;
     int side;
+    int cut;
+    logic [19:0] filled;
 
     kinds[n] = EV_NEW;
     qtys[n++] = q;
@@ -1476,6 +1526,22 @@
     end
     if (chance(gen_mutation / 2)) ord_qty[id][1][0] = q + 20'd1;
     if (chance(gen_mutation / 2) && kinds[n - 1] == EV_FILL) ord_qty[id][1][n - 1] = qtys[n - 1] + 20'd1;
+
+    // a dropped session ends the drop copy in a cancel-on-disconnect of what it holds open, and the gateway often
+    // reports a cancel at the same step
+    if (gen_cod > 0 && chance(gen_cod) && ord_len[id][1] >= 2) begin
+      cut = 1 + rand_below(ord_len[id][1] - 1);
+      filled = 20'd0;
+      for (int i = 0; i < cut; i++) if (ord_kind[id][1][i] == EV_PARTIAL_FILL) filled = filled + ord_qty[id][1][i];
+      ord_kind[id][1][cut] = EV_CANCEL_ON_DISCONNECT;
+      ord_qty[id][1][cut] = chance(800) ? q - filled : 20'(rand_below(int'(q) + 1));
+      ord_len[id][1] = cut + 1;
+      if (chance(600) && cut < ord_len[id][0]) begin
+        ord_kind[id][0][cut] = EV_CANCEL;
+        ord_qty[id][0][cut] = 20'd0;
+        ord_len[id][0] = cut + 1;
+      end
+    end
   endfunction
 
   function automatic bit gen_safe(logic [47:0] key, longint c);
@@ -1695,12 +1761,17 @@
 
   function automatic void sample_events(longint c);
     bit take [2];
+    bit held = 1'b0;
     take[0] = offering[0] && gw_ready;
     take[1] = offering[1] && dc_ready;
     for (int s = 0; s < 2; s++) begin
       if (!offering[s]) stream_idle[s]++;
-      else if (!take[s] && last_accept[s] != c - 1) stream_wait[s]++;
+      else if (!take[s] && last_accept[s] != c - 1) begin
+        stream_wait[s]++;
+        held = 1'b1;
+      end
     end
+    held_total += held;
     for (int s = 0; s < 2; s++)
       if (take[s] && (!started || c <= start_cycle))
         fail($sformatf("stream %0d accepted an event before the start was written", s));
@@ -1755,6 +1826,7 @@
       sample_events(c);
       check_core_outputs(c);
     end
+    held_at.push_back(held_total);
     if (rst_edges == 1) begin
       model_core_reset();
       alert_head = 1'b0;
@@ -2041,8 +2113,10 @@
     return seen_of.exists(key) ? seen_of[key].size() : 0;
   endfunction
 
+  // a negative session or flags value leaves that field unchecked
   function automatic void check_seen(logic [47:0] key, int index, logic [3:0] code, bit side, logic [3:0] gw_state,
-                                     logic [3:0] dc_state, logic [19:0] qty_a, logic [19:0] qty_b);
+                                     logic [3:0] dc_state, logic [19:0] qty_a, logic [19:0] qty_b, int session = -1,
+                                     int flags = -1);
     logic [127:0] d;
     if (seen_count(key) <= index) begin
       fail($sformatf("key %h: alert %0d (code %0d) not seen", key, index, code));
@@ -2050,9 +2124,9 @@
     end
     d = seen_of[key][index];
     if (d[51:48] != code || d[52] != side || d[78:75] != gw_state || d[82:79] != dc_state || d[102:83] != qty_a ||
-        d[122:103] != qty_b)
-      fail($sformatf("key %h alert %0d: seen %s, expected code=%0d side=%0d gw_state=%0d dc_state=%0d qty_a=%0d qty_b=%0d",
-                     key, index, describe(d), code, side, gw_state, dc_state, qty_a, qty_b));
+        d[122:103] != qty_b || (session >= 0 && d[58:53] != 6'(session)) || (flags >= 0 && d[127:123] != 5'(flags)))
+      fail($sformatf("key %h alert %0d: seen %s, expected code=%0d side=%0d gw_state=%0d dc_state=%0d qty_a=%0d qty_b=%0d session=%0d flags=%0d",
+                     key, index, describe(d), code, side, gw_state, dc_state, qty_a, qty_b, session, flags));
   endfunction
 
   function automatic void check_seen_count(logic [47:0] key, int count);
@@ -2249,7 +2323,7 @@
           void'(send(side == 1, key, 4'(kind), probe));
         end
 
-    // reserved types, with and without an entry
+    // reserved types with and without an entry, and code 8 on the drop copy after its NEW
     for (int code = 0; code < 16; code++) begin
       if (code >= 1 && code <= 6) continue;
       for (int side = 0; side < 2; side++) begin
@@ -2445,6 +2519,409 @@
     read_all_counters();
   endtask
 
+  task automatic run_cod();
+    logic [47:0] pending_even;
+    logic [47:0] pending_short;
+    logic [47:0] open_live;
+    logic [47:0] open_over;
+    logic [47:0] partial_agree;
+    logic [47:0] partial_short;
+    logic [47:0] partial_fill_lag;
+    logic [47:0] partial_fill_lead;
+    logic [47:0] gw_fill_late;
+    logic [47:0] from_none;
+    logic [47:0] no_entry;
+    logic [47:0] dc_filled;
+    logic [47:0] dc_canceled;
+    logic [47:0] dc_rejected;
+    logic [47:0] twice;
+    logic [47:0] gw_code_alone;
+    logic [47:0] gw_code_entry;
+    logic [47:0] gw_code_none;
+    logic [47:0] gw_filled_even;
+    logic [47:0] gw_filled_short;
+    logic [47:0] gw_canceled_agree;
+    logic [47:0] gw_canceled_short;
+    logic [47:0] gw_canceled_fill;
+    logic [47:0] gw_rejected;
+    logic [47:0] gw_none;
+    logic [47:0] gw_filled_after;
+    logic [47:0] overfill_short;
+    logic [47:0] overfill_even;
+    logic [47:0] aged_short;
+    logic [47:0] aged_agree;
+    logic [47:0] way_keys [4];
+    int way_slot;
+    int gw_session = 17;
+    int dc_session = 42;
+
+    boot(48'(rand64()), 6'd10, 16'h4000);
+    dir_session = '{gw_session, dc_session};
+
+    // drop-copy side live, gateway side live
+    pending_even = fresh_key();
+    void'(send(0, pending_even, EV_NEW, 100));
+    void'(send(1, pending_even, EV_NEW, 100));
+    void'(send(1, pending_even, EV_CANCEL_ON_DISCONNECT, 100));
+    pending_short = fresh_key();
+    void'(send(0, pending_short, EV_NEW, 100));
+    void'(send(1, pending_short, EV_NEW, 100));
+    void'(send(1, pending_short, EV_CANCEL_ON_DISCONNECT, 90));
+    open_live = fresh_key();
+    void'(send(0, open_live, EV_NEW, 100));
+    void'(send(0, open_live, EV_ACK));
+    void'(send(1, open_live, EV_NEW, 100));
+    void'(send(1, open_live, EV_ACK));
+    void'(send(1, open_live, EV_CANCEL_ON_DISCONNECT, 100));
+    open_over = fresh_key();
+    void'(send(0, open_over, EV_NEW, 100));
+    void'(send(0, open_over, EV_ACK));
+    void'(send(1, open_over, EV_NEW, 100));
+    void'(send(1, open_over, EV_ACK));
+    void'(send(1, open_over, EV_CANCEL_ON_DISCONNECT, 101));
+
+    // partly filled sides, open quantity from the gateway's fill
+    partial_agree = fresh_key();
+    void'(send(0, partial_agree, EV_NEW, 100));
+    void'(send(0, partial_agree, EV_ACK));
+    void'(send(0, partial_agree, EV_PARTIAL_FILL, 30));
+    void'(send(1, partial_agree, EV_NEW, 100));
+    void'(send(1, partial_agree, EV_ACK));
+    void'(send(1, partial_agree, EV_PARTIAL_FILL, 30));
+    void'(send(1, partial_agree, EV_CANCEL_ON_DISCONNECT, 70));
+    void'(send(0, partial_agree, EV_CANCEL));
+    partial_short = fresh_key();
+    void'(send(0, partial_short, EV_NEW, 100));
+    void'(send(0, partial_short, EV_ACK));
+    void'(send(0, partial_short, EV_PARTIAL_FILL, 30));
+    void'(send(1, partial_short, EV_NEW, 100));
+    void'(send(1, partial_short, EV_ACK));
+    void'(send(1, partial_short, EV_PARTIAL_FILL, 20));
+    void'(send(1, partial_short, EV_CANCEL_ON_DISCONNECT, 80));
+    partial_fill_lag = fresh_key();
+    void'(send(0, partial_fill_lag, EV_NEW, 100));
+    void'(send(0, partial_fill_lag, EV_ACK));
+    void'(send(0, partial_fill_lag, EV_PARTIAL_FILL, 30));
+    void'(send(1, partial_fill_lag, EV_NEW, 100));
+    void'(send(1, partial_fill_lag, EV_ACK));
+    void'(send(1, partial_fill_lag, EV_CANCEL_ON_DISCONNECT, 70));
+    void'(send(0, partial_fill_lag, EV_CANCEL));
+    partial_fill_lead = fresh_key();
+    void'(send(1, partial_fill_lead, EV_NEW, 100));
+    void'(send(1, partial_fill_lead, EV_ACK));
+    void'(send(1, partial_fill_lead, EV_PARTIAL_FILL, 25));
+    void'(send(0, partial_fill_lead, EV_NEW, 100));
+    void'(send(0, partial_fill_lead, EV_ACK));
+    void'(send(0, partial_fill_lead, EV_PARTIAL_FILL, 20));
+    void'(send(1, partial_fill_lead, EV_CANCEL_ON_DISCONNECT, 80));
+    void'(send(0, partial_fill_lead, EV_CANCEL));
+
+    // the gateway reports its fill and cancel only after the disconnect, so the quantity check sees no gateway fill
+    // and the entry agrees afterwards
+    gw_fill_late = fresh_key();
+    void'(send(0, gw_fill_late, EV_NEW, 1000));
+    void'(send(1, gw_fill_late, EV_NEW, 1000));
+    void'(send(1, gw_fill_late, EV_ACK));
+    void'(send(1, gw_fill_late, EV_PARTIAL_FILL, 400));
+    void'(send(1, gw_fill_late, EV_CANCEL_ON_DISCONNECT, 600));
+    void'(send(0, gw_fill_late, EV_ACK));
+    void'(send(0, gw_fill_late, EV_PARTIAL_FILL, 400));
+    void'(send(0, gw_fill_late, EV_CANCEL));
+
+    // drop-copy side NONE, and no entry at all
+    from_none = fresh_key();
+    void'(send(0, from_none, EV_NEW, 100));
+    void'(send(0, from_none, EV_ACK));
+    void'(send(1, from_none, EV_CANCEL_ON_DISCONNECT, 55));
+    void'(send(1, from_none, EV_CANCEL_ON_DISCONNECT, 100));
+    no_entry = fresh_key();
+    void'(send(1, no_entry, EV_CANCEL_ON_DISCONNECT, 40));
+    void'(send(1, no_entry, EV_CANCEL_ON_DISCONNECT, 41));
+    void'(send(0, no_entry, EV_ACK));
+
+    // drop-copy side already closed, or disconnected
+    dc_filled = fresh_key();
+    void'(send(0, dc_filled, EV_NEW, 100));
+    void'(send(0, dc_filled, EV_ACK));
+    void'(send(1, dc_filled, EV_NEW, 100));
+    void'(send(1, dc_filled, EV_ACK));
+    void'(send(1, dc_filled, EV_FILL, 100));
+    void'(send(1, dc_filled, EV_CANCEL_ON_DISCONNECT, 0));
+    void'(send(1, dc_filled, EV_FILL, 100));
+    void'(send(0, dc_filled, EV_CANCEL));
+    dc_canceled = fresh_key();
+    void'(send(0, dc_canceled, EV_NEW, 100));
+    void'(send(1, dc_canceled, EV_NEW, 100));
+    void'(send(1, dc_canceled, EV_ACK));
+    void'(send(1, dc_canceled, EV_CANCEL));
+    void'(send(1, dc_canceled, EV_CANCEL_ON_DISCONNECT, 100));
+    void'(send(1, dc_canceled, EV_CANCEL));
+    dc_rejected = fresh_key();
+    void'(send(0, dc_rejected, EV_NEW, 100));
+    void'(send(1, dc_rejected, EV_NEW, 100));
+    void'(send(1, dc_rejected, EV_REJECT));
+    void'(send(1, dc_rejected, EV_CANCEL_ON_DISCONNECT, 100));
+    void'(send(1, dc_rejected, EV_REJECT));
+    twice = fresh_key();
+    void'(send(0, twice, EV_NEW, 100));
+    void'(send(0, twice, EV_ACK));
+    void'(send(1, twice, EV_NEW, 100));
+    void'(send(1, twice, EV_ACK));
+    void'(send(1, twice, EV_CANCEL_ON_DISCONNECT, 100));
+    void'(send(1, twice, EV_CANCEL_ON_DISCONNECT, 5));
+    void'(send(1, twice, EV_NEW, 100));
+    void'(send(1, twice, EV_ACK));
+    void'(send(1, twice, EV_PARTIAL_FILL, 5));
+    void'(send(1, twice, EV_FILL, 100));
+    void'(send(1, twice, EV_CANCEL));
+    void'(send(1, twice, EV_REJECT));
+
+    // one bucket with an order in each of its four ways, each disconnected on the drop copy and then canceled by the
+    // gateway: every way's DISCONNECTED must agree with CANCELED, so no alert
+    way_slot = empty_slot();
+    foreach (way_keys[w]) begin
+      way_keys[w] = key_in_slot(way_slot, active_seed);
+      claim(way_keys[w], way_slot);
+    end
+    foreach (way_keys[w]) begin
+      void'(send(0, way_keys[w], EV_NEW, 100));
+      void'(send(1, way_keys[w], EV_NEW, 100));
+      void'(send(1, way_keys[w], EV_CANCEL_ON_DISCONNECT, 100));
+      void'(send(0, way_keys[w], EV_CANCEL));
+    end
+
+    // code 8 is reserved on the gateway stream
+    gw_code_alone = fresh_key();
+    void'(send(0, gw_code_alone, EV_CANCEL_ON_DISCONNECT, 33));
+    gw_code_entry = fresh_key();
+    void'(send(0, gw_code_entry, EV_NEW, 100));
+    void'(send(0, gw_code_entry, EV_ACK));
+    void'(send(1, gw_code_entry, EV_NEW, 100));
+    void'(send(0, gw_code_entry, EV_CANCEL_ON_DISCONNECT, 100));
+    void'(send(0, gw_code_entry, EV_PARTIAL_FILL, 30));
+    void'(send(1, gw_code_entry, EV_CANCEL_ON_DISCONNECT, 70));
+    gw_code_none = fresh_key();
+    void'(send(1, gw_code_none, EV_NEW, 100));
+    void'(send(0, gw_code_none, EV_CANCEL_ON_DISCONNECT, 7));
+    void'(send(0, gw_code_none, EV_NEW, 100));
+
+    // gateway side closed before the disconnect
+    gw_filled_even = fresh_key();
+    void'(send(0, gw_filled_even, EV_NEW, 100));
+    void'(send(0, gw_filled_even, EV_ACK));
+    void'(send(0, gw_filled_even, EV_FILL, 100));
+    void'(send(1, gw_filled_even, EV_NEW, 100));
+    void'(send(1, gw_filled_even, EV_ACK));
+    void'(send(1, gw_filled_even, EV_CANCEL_ON_DISCONNECT, 0));
+    gw_filled_short = fresh_key();
+    void'(send(0, gw_filled_short, EV_NEW, 100));
+    void'(send(0, gw_filled_short, EV_ACK));
+    void'(send(0, gw_filled_short, EV_FILL, 100));
+    void'(send(1, gw_filled_short, EV_NEW, 100));
+    void'(send(1, gw_filled_short, EV_ACK));
+    void'(send(1, gw_filled_short, EV_CANCEL_ON_DISCONNECT, 100));
+    gw_canceled_agree = fresh_key();
+    void'(send(0, gw_canceled_agree, EV_NEW, 100));
+    void'(send(0, gw_canceled_agree, EV_ACK));
+    void'(send(0, gw_canceled_agree, EV_PARTIAL_FILL, 30));
+    void'(send(0, gw_canceled_agree, EV_CANCEL));
+    void'(send(1, gw_canceled_agree, EV_NEW, 100));
+    void'(send(1, gw_canceled_agree, EV_ACK));
+    void'(send(1, gw_canceled_agree, EV_PARTIAL_FILL, 30));
+    void'(send(1, gw_canceled_agree, EV_CANCEL_ON_DISCONNECT, 70));
+    gw_canceled_short = fresh_key();
+    void'(send(0, gw_canceled_short, EV_NEW, 100));
+    void'(send(0, gw_canceled_short, EV_ACK));
+    void'(send(0, gw_canceled_short, EV_PARTIAL_FILL, 30));
+    void'(send(0, gw_canceled_short, EV_CANCEL));
+    void'(send(1, gw_canceled_short, EV_NEW, 100));
+    void'(send(1, gw_canceled_short, EV_ACK));
+    void'(send(1, gw_canceled_short, EV_PARTIAL_FILL, 20));
+    void'(send(1, gw_canceled_short, EV_CANCEL_ON_DISCONNECT, 80));
+    gw_canceled_fill = fresh_key();
+    void'(send(0, gw_canceled_fill, EV_NEW, 100));
+    void'(send(0, gw_canceled_fill, EV_ACK));
+    void'(send(0, gw_canceled_fill, EV_PARTIAL_FILL, 30));
+    void'(send(0, gw_canceled_fill, EV_CANCEL));
+    void'(send(1, gw_canceled_fill, EV_NEW, 100));
+    void'(send(1, gw_canceled_fill, EV_ACK));
+    void'(send(1, gw_canceled_fill, EV_PARTIAL_FILL, 20));
+    void'(send(1, gw_canceled_fill, EV_CANCEL_ON_DISCONNECT, 70));
+    gw_rejected = fresh_key();
+    void'(send(0, gw_rejected, EV_NEW, 100));
+    void'(send(0, gw_rejected, EV_REJECT));
+    void'(send(1, gw_rejected, EV_NEW, 100));
+    void'(send(1, gw_rejected, EV_CANCEL_ON_DISCONNECT, 100));
+
+    // gateway side NONE, so no quantity to compare
+    gw_none = fresh_key();
+    void'(send(1, gw_none, EV_NEW, 100));
+    void'(send(1, gw_none, EV_ACK));
+    void'(send(1, gw_none, EV_CANCEL_ON_DISCONNECT, 37));
+
+    // gateway side closed after the disconnect
+    gw_filled_after = fresh_key();
+    void'(send(0, gw_filled_after, EV_NEW, 100));
+    void'(send(0, gw_filled_after, EV_ACK));
+    void'(send(1, gw_filled_after, EV_NEW, 100));
+    void'(send(1, gw_filled_after, EV_ACK));
+    void'(send(1, gw_filled_after, EV_CANCEL_ON_DISCONNECT, 100));
+    void'(send(0, gw_filled_after, EV_FILL, 100));
+
+    // an overfilled gateway side leaves an open quantity that wraps
+    overfill_short = fresh_key();
+    void'(send(0, overfill_short, EV_NEW, 100));
+    void'(send(0, overfill_short, EV_ACK));
+    void'(send(0, overfill_short, EV_PARTIAL_FILL, 150));
+    void'(send(1, overfill_short, EV_NEW, 100));
+    void'(send(1, overfill_short, EV_ACK));
+    void'(send(1, overfill_short, EV_CANCEL_ON_DISCONNECT, 0));
+    overfill_even = fresh_key();
+    void'(send(0, overfill_even, EV_NEW, 100));
+    void'(send(0, overfill_even, EV_ACK));
+    void'(send(0, overfill_even, EV_PARTIAL_FILL, 150));
+    void'(send(1, overfill_even, EV_NEW, 100));
+    void'(send(1, overfill_even, EV_ACK));
+    void'(send(1, overfill_even, EV_CANCEL_ON_DISCONNECT, 20'd100 - 20'd150));
+
+    // live orders that will be flagged before their disconnect
+    aged_short = fresh_key();
+    void'(send(0, aged_short, EV_NEW, 100));
+    void'(send(0, aged_short, EV_ACK));
+    void'(send(0, aged_short, EV_PARTIAL_FILL, 10));
+    void'(send(1, aged_short, EV_NEW, 100));
+    aged_agree = fresh_key();
+    void'(send(0, aged_agree, EV_NEW, 100));
+    void'(send(1, aged_agree, EV_NEW, 100));
+    void'(send(1, aged_agree, EV_ACK));
+    settle(40);
+
+    check_seen_count(pending_even, 0);
+    check_seen_count(pending_short, 1);
+    check_seen(pending_short, 0, AL_COD_QTY_MISMATCH, 1, ST_PENDING, ST_DISCONNECTED, 20'd100, 20'd90, dc_session, 0);
+    check_seen_count(open_live, 0);
+    check_seen_count(open_over, 1);
+    check_seen(open_over, 0, AL_COD_QTY_MISMATCH, 1, ST_OPEN, ST_DISCONNECTED, 20'd100, 20'd101, dc_session, 0);
+    check_seen_count(partial_agree, 0);
+    check_seen_count(partial_short, 1);
+    check_seen(partial_short, 0, AL_COD_QTY_MISMATCH, 1, ST_PARTIAL, ST_DISCONNECTED, 20'd70, 20'd80, dc_session, 0);
+    check_seen_count(partial_fill_lag, 1);
+    check_seen(partial_fill_lag, 0, AL_FILL_MISMATCH, 0, ST_CANCELED, ST_DISCONNECTED, 20'd30, 20'd0, gw_session, 0);
+    check_seen_count(partial_fill_lead, 1);
+    check_seen(partial_fill_lead, 0, AL_FILL_MISMATCH, 0, ST_CANCELED, ST_DISCONNECTED, 20'd20, 20'd25, gw_session, 0);
+    check_seen_count(gw_fill_late, 1);
+    check_seen(gw_fill_late, 0, AL_COD_QTY_MISMATCH, 1, ST_PENDING, ST_DISCONNECTED, 20'd1000, 20'd600, dc_session, 0);
+    check_seen_count(from_none, 2);
+    check_seen(from_none, 0, AL_MISSING, 1, ST_OPEN, ST_DISCONNECTED, 20'd100, 20'd55, dc_session, 0);
+    check_seen(from_none, 1, AL_DUPLICATE, 1, ST_OPEN, ST_DISCONNECTED, 20'd100, 20'd100, dc_session, 0);
+    check_seen_count(no_entry, 3);
+    check_seen(no_entry, 0, AL_MISSING, 1, ST_NONE, ST_NONE, 20'd0, 20'd40, dc_session, 0);
+    check_seen(no_entry, 1, AL_MISSING, 1, ST_NONE, ST_NONE, 20'd0, 20'd41, dc_session, 0);
+    check_seen(no_entry, 2, AL_MISSING, 0, ST_NONE, ST_NONE, 20'd0, 20'd0, gw_session, 0);
+    check_seen_count(dc_filled, 3);
+    check_seen(dc_filled, 0, AL_ILLEGAL, 1, ST_OPEN, ST_FILLED, 20'd100, 20'd0, dc_session, 0);
+    check_seen(dc_filled, 1, AL_DUPLICATE, 1, ST_OPEN, ST_FILLED, 20'd100, 20'd100, dc_session, 0);
+    check_seen(dc_filled, 2, AL_STATE_MISMATCH, 0, ST_CANCELED, ST_FILLED, 20'd0, 20'd100, gw_session, 0);
+    check_seen_count(dc_canceled, 2);
+    check_seen(dc_canceled, 0, AL_ILLEGAL, 1, ST_PENDING, ST_CANCELED, 20'd100, 20'd100, dc_session, 0);
+    check_seen(dc_canceled, 1, AL_DUPLICATE, 1, ST_PENDING, ST_CANCELED, 20'd100, 20'd0, dc_session, 0);
+    check_seen_count(dc_rejected, 2);
+    check_seen(dc_rejected, 0, AL_ILLEGAL, 1, ST_PENDING, ST_REJECTED, 20'd100, 20'd100, dc_session, 0);
+    check_seen(dc_rejected, 1, AL_DUPLICATE, 1, ST_PENDING, ST_REJECTED, 20'd100, 20'd0, dc_session, 0);
+    check_seen_count(twice, 7);
+    check_seen(twice, 0, AL_DUPLICATE, 1, ST_OPEN, ST_DISCONNECTED, 20'd100, 20'd5, dc_session, 0);
+    check_seen(twice, 1, AL_ILLEGAL, 1, ST_OPEN, ST_DISCONNECTED, 20'd100, 20'd100, dc_session, 0);
+    check_seen(twice, 2, AL_ILLEGAL, 1, ST_OPEN, ST_DISCONNECTED, 20'd100, 20'd0, dc_session, 0);
+    check_seen(twice, 3, AL_ILLEGAL, 1, ST_OPEN, ST_DISCONNECTED, 20'd100, 20'd5, dc_session, 0);
+    check_seen(twice, 4, AL_ILLEGAL, 1, ST_OPEN, ST_DISCONNECTED, 20'd100, 20'd100, dc_session, 0);
+    check_seen(twice, 5, AL_ILLEGAL, 1, ST_OPEN, ST_DISCONNECTED, 20'd100, 20'd0, dc_session, 0);
+    check_seen(twice, 6, AL_ILLEGAL, 1, ST_OPEN, ST_DISCONNECTED, 20'd100, 20'd0, dc_session, 0);
+    check_seen_count(gw_code_alone, 1);
+    check_seen(gw_code_alone, 0, AL_EVENT_UNKNOWN, 0, ST_NONE, ST_NONE, 20'd0, 20'd33, gw_session, 0);
+    check_seen_count(gw_code_entry, 1);
+    check_seen(gw_code_entry, 0, AL_EVENT_UNKNOWN, 0, ST_OPEN, ST_PENDING, 20'd100, 20'd100, gw_session, 0);
+    check_seen_count(gw_code_none, 1);
+    check_seen(gw_code_none, 0, AL_EVENT_UNKNOWN, 0, ST_NONE, ST_PENDING, 20'd100, 20'd7, gw_session, 0);
+    check_seen_count(gw_filled_even, 1);
+    check_seen(gw_filled_even, 0, AL_STATE_MISMATCH, 1, ST_FILLED, ST_DISCONNECTED, 20'd100, 20'd0, dc_session, 0);
+    check_seen_count(gw_filled_short, 1);
+    check_seen(gw_filled_short, 0, AL_COD_QTY_MISMATCH, 1, ST_FILLED, ST_DISCONNECTED, 20'd0, 20'd100, dc_session, 0);
+    check_seen_count(gw_canceled_agree, 0);
+    check_seen_count(gw_canceled_short, 1);
+    check_seen(gw_canceled_short, 0, AL_COD_QTY_MISMATCH, 1, ST_CANCELED, ST_DISCONNECTED, 20'd70, 20'd80, dc_session, 0);
+    check_seen_count(gw_canceled_fill, 1);
+    check_seen(gw_canceled_fill, 0, AL_FILL_MISMATCH, 1, ST_CANCELED, ST_DISCONNECTED, 20'd30, 20'd20, dc_session, 0);
+    check_seen_count(gw_rejected, 1);
+    check_seen(gw_rejected, 0, AL_STATE_MISMATCH, 1, ST_REJECTED, ST_DISCONNECTED, 20'd0, 20'd0, dc_session, 0);
+    check_seen_count(gw_none, 0);
+    check_seen_count(gw_filled_after, 1);
+    check_seen(gw_filled_after, 0, AL_STATE_MISMATCH, 0, ST_FILLED, ST_DISCONNECTED, 20'd100, 20'd0, gw_session, 0);
+    check_seen_count(overfill_short, 2);
+    check_seen(overfill_short, 0, AL_FILL_ERROR, 0, ST_PARTIAL, ST_NONE, 20'd100, 20'd150, gw_session, 0);
+    check_seen(overfill_short, 1, AL_COD_QTY_MISMATCH, 1, ST_PARTIAL, ST_DISCONNECTED, 20'd100 - 20'd150, 20'd0, dc_session, 0);
+    check_seen_count(overfill_even, 1);
+    check_seen_count(aged_short, 0);
+    check_seen_count(aged_agree, 0);
+    foreach (way_keys[w]) check_seen_count(way_keys[w], 0);
+
+    // random orders, some of whose drop copies end in a disconnect
+    gen_seq_faults = 1'b0;
+    gen_cod = 300;
+    traffic(150, 40, 1500);
+    traffic_stop();
+    gen_cod = 0;
+
+    // a low threshold and a clock jump age the disagreeing entries and retire the closed ones
+    reg_write(REG_AGE_THRESHOLD, 32'd16);
+    settle(80);
+    tod_jump = 64'd20 << 10;
+    wait_aged(open_live, 1, 4000);
+    wait_aged(aged_short, 1, 4000);
+    wait_aged(aged_agree, 1, 4000);
+    scan_quiet(12000);
+
+    // late events find the retired entries gone, and the flagged live ones disconnect
+    void'(send(0, open_live, EV_CANCEL));
+    void'(send(1, partial_agree, EV_ACK));
+    void'(send(0, gw_canceled_agree, EV_CANCEL));
+    void'(send(1, gw_fill_late, EV_CANCEL_ON_DISCONNECT, 600));
+    void'(send(0, gw_none, EV_ACK));
+    void'(send(1, aged_short, EV_CANCEL_ON_DISCONNECT, 50));
+    void'(send(0, aged_agree, EV_CANCEL));
+    void'(send(1, aged_agree, EV_CANCEL_ON_DISCONNECT, 50));
+    settle(40);
+
+    check_seen_count(open_live, 2);
+    check_seen(open_live, 0, AL_AGED, 1, ST_OPEN, ST_DISCONNECTED, 20'd0, 20'd0, 0, 1);
+    check_seen(open_live, 1, AL_MISSING, 0, ST_NONE, ST_NONE, 20'd0, 20'd0, gw_session, 0);
+    check_seen_count(partial_agree, 1);
+    check_seen(partial_agree, 0, AL_MISSING, 1, ST_NONE, ST_NONE, 20'd0, 20'd0, dc_session, 0);
+    check_seen_count(gw_canceled_agree, 1);
+    check_seen(gw_canceled_agree, 0, AL_MISSING, 0, ST_NONE, ST_NONE, 20'd0, 20'd0, gw_session, 0);
+    check_seen_count(gw_fill_late, 2);
+    check_seen(gw_fill_late, 1, AL_MISSING, 1, ST_NONE, ST_NONE, 20'd0, 20'd600, dc_session, 0);
+    check_seen_count(gw_none, 2);
+    check_seen(gw_none, 0, AL_AGED, 1, ST_NONE, ST_DISCONNECTED, 20'd0, 20'd0, 0, 1);
+    check_seen(gw_none, 1, AL_MISSING, 0, ST_NONE, ST_NONE, 20'd0, 20'd0, gw_session, 0);
+    check_seen_count(pending_even, 1);
+    check_seen(pending_even, 0, AL_AGED, 1, ST_PENDING, ST_DISCONNECTED, 20'd0, 20'd0, 0, 1);
+    check_seen_count(aged_short, 2);
+    check_seen(aged_short, 0, AL_AGED, 0, ST_PARTIAL, ST_PENDING, 20'd10, 20'd0, 0, 1);
+    check_seen(aged_short, 1, AL_COD_QTY_MISMATCH, 1, ST_PARTIAL, ST_DISCONNECTED, 20'd90, 20'd50, dc_session, 1);
+    check_seen_count(aged_agree, 2);
+    check_seen(aged_agree, 0, AL_AGED, 1, ST_PENDING, ST_OPEN, 20'd0, 20'd0, 0, 1);
+    check_seen(aged_agree, 1, AL_COD_QTY_MISMATCH, 1, ST_CANCELED, ST_DISCONNECTED, 20'd100, 20'd50, dc_session, 0);
+
+    for (int state = 0; state < 8; state++)
+      if (!cov_trans[1][state][EV_CANCEL_ON_DISCONNECT])
+        fail($sformatf("cancel-on-disconnect not exercised in drop-copy state %0d", state));
+    for (int kind = 1; kind <= 6; kind++)
+      if (!cov_trans[1][ST_DISCONNECTED][kind]) fail($sformatf("type %0d not exercised in DISCONNECTED", kind));
+    if (!cov_no_entry[1][EV_CANCEL_ON_DISCONNECT]) fail("cancel-on-disconnect without entry not exercised");
+    if (!cov_code[AL_COD_QTY_MISMATCH]) fail("alert code 13 not raised");
+    read_all_counters();
+  endtask
+
   task automatic run_bucket();
     logic [47:0] key;
     logic [47:0] keys [$];
@@ -4226,28 +4703,22 @@
     read_all_counters();
   endtask
 
-  // one order in every bucket, closed on its side and stamped with tod held, so that every bucket of a slice holds an
-  // old order from one instant on and the visits that flag and retire them show the slice's sweep at the alert port.
-  // The two slices of one alert bus turn old 2,500 cycles apart (+age_stagger=N, 0 ages all four at once), because its
-  // key restore passes one scanner alert in about four cycles, fewer than two slices' visits
+  // one order in every bucket, closed on its side and stamped with tod held, so that every bucket of every slice
+  // holds an old order from one instant on and the visits that flag and retire them show each slice's sweep at the
+  // alert port. All four slices age at once, so both slices of an alert bus send scanner alerts through its key
+  // restore together
   task automatic mark_buckets(output logic [47:0] marks [1024], output logic [15:0] old_from [4]);
     int slot;
-    int stagger = 2500;
-    void'($value$plusargs("age_stagger=%d", stagger));
     tod_step = 0;
-    for (int half = 0; half < 2; half++) begin
-      cycles(16);
-      for (int i = 0; i < 512; i++) begin
-        slot = (half + 2 * (i % 2)) * 256 + i / 2;
-        marks[slot] = key_in_slot(slot, active_seed);
-        claim(marks[slot], slot);
-        void'(send(slot % 2 == 1, marks[slot], EV_NEW, 20'(slot + 1)));
-      end
-      settle(200);
-      old_from[half] = 16'(coarse_at(cycle) + 64'(age_thr) + 64'd1);
-      old_from[half + 2] = old_from[half];
-      tod_jump = 64'(stagger);
+    cycles(16);
+    for (int i = 0; i < 1024; i++) begin
+      slot = (i % 4) * 256 + i / 4;
+      marks[slot] = key_in_slot(slot, active_seed);
+      claim(marks[slot], slot);
+      void'(send(slot % 2 == 1, marks[slot], EV_NEW, 20'(slot + 1)));
     end
+    settle(200);
+    for (int s = 0; s < 4; s++) old_from[s] = 16'(coarse_at(cycle) + 64'(age_thr) + 64'd1);
     tod_step = 1;
     for (int i = 0; i < 1024; i++) begin
       slot = (i % 4) * 256 + i / 4;
@@ -4328,10 +4799,9 @@
       end
     for (int s = 0; s < 2; s++) begin
       cov_unknown[s] = 1'b0;
-      for (int i = 0; i < 8; i++) begin
-        cov_no_entry[s][i] = 1'b0;
-        for (int j = 0; j < 8; j++) cov_trans[s][i][j] = 1'b0;
-      end
+      for (int i = 0; i < 16; i++) cov_no_entry[s][i] = 1'b0;
+      for (int i = 0; i < 8; i++)
+        for (int j = 0; j < 16; j++) cov_trans[s][i][j] = 1'b0;
     end
     for (int i = 0; i < 16; i++) begin
       cov_code[i] = 1'b0;
@@ -4357,6 +4827,7 @@
       "axi": run_axi();
       "reset": run_reset();
       "backpressure": run_backpressure();
+      "cod": run_cod();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     if (pending.size() != 0) fail($sformatf("%0d alerts never arrived", pending.size()));
