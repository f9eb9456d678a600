--- a/rtl/dcr_pkg.sv
+++ b/rtl/dcr_pkg.sv
@@ -23,6 +23,7 @@
   localparam logic [3:0] EV_FILL = 4'd4;
   localparam logic [3:0] EV_CANCEL = 4'd5;
   localparam logic [3:0] EV_REJECT = 4'd6;
+  localparam logic [3:0] EV_CANCEL_ON_DISCONNECT = 4'd8;
 
   // side states
   localparam logic [3:0] ST_NONE = 4'd0;
@@ -32,6 +33,7 @@
   localparam logic [3:0] ST_FILLED = 4'd4;
   localparam logic [3:0] ST_CANCELED = 4'd5;
   localparam logic [3:0] ST_REJECTED = 4'd6;
+  localparam logic [3:0] ST_DISCONNECTED = 4'd7;
 
   // alert codes
   localparam logic [3:0] AL_SEQ_GAP = 4'd1;
@@ -46,6 +48,7 @@
   localparam logic [3:0] AL_STATE_MISMATCH = 4'd10;
   localparam logic [3:0] AL_FILL_MISMATCH = 4'd11;
   localparam logic [3:0] AL_AGED = 4'd12;
+  localparam logic [3:0] AL_COD_QTY_MISMATCH = 4'd13;
 
   // event fields
   localparam int EV_KEY_LSB = 0;
--- a/rtl/dcr_checker.sv
+++ b/rtl/dcr_checker.sv
@@ -67,13 +67,38 @@
   logic [TIME_BITS-1:0]  stamp;
   logic                  aged;
 
+  // Cancel on disconnect, code 8 from the drop copy, is checked by the transition logic as a cancel, and a drop-copy
+  // side in DISCONNECTED (7) reaches the entry select and the way agreement as CANCELED (5). Both are terminal, so
+  // ranks and the terminal checks agree, and a gateway side in CANCELED then agrees with a drop-copy side in
+  // DISCONNECTED. Where the two codes still differ, the results are put right after the transition logic: the written
+  // drop-copy state, the alert's drop-copy state, ILLEGAL for DUPLICATE, and the quantity alert. The change is
+  // written this way so that the routed slice takes it as a small edit at the checker's inputs and results.
+  logic                            disconnect;
+  logic [3:0]                      ev_type_checked;
+  logic [WAYS-1:0]                 way_disconnected;
+  logic [WAYS-1:0][ENTRY_BITS-1:0] bucket_checked;
+  logic                            hit_disconnected;
+
+  assign disconnect = ev_side & (ev_type == EV_CANCEL_ON_DISCONNECT);
+  assign ev_type_checked = disconnect ? EV_CANCEL : ev_type;
+
+  for (genvar w = 0; w < WAYS; w++) begin : g_checked
+    assign way_disconnected[w] = bucket[w][EN_DC_STATE_LSB +: 4] == ST_DISCONNECTED;
+    always_comb begin
+      bucket_checked[w] = bucket[w];
+      bucket_checked[w][EN_DC_STATE_LSB + 1] = bucket[w][EN_DC_STATE_LSB + 1] & ~way_disconnected[w];
+    end
+  end
+
+  assign hit_disconnected = |(way_disconnected & hit_select[0]);
+
   // entry of the event, each half selected by its own copy of the hit flags
   localparam int HALF_BITS = ENTRY_BITS / 2;
 
   always_comb begin
     entry = '0;
     for (int w = 0; w < WAYS; w++) begin
-      entry = entry | (bucket[w] & {{HALF_BITS{hit_select[1][w]}}, {HALF_BITS{hit_select[0][w]}}});
+      entry = entry | (bucket_checked[w] & {{HALF_BITS{hit_select[1][w]}}, {HALF_BITS{hit_select[0][w]}}});
     end
   end
 
@@ -112,12 +137,12 @@
   logic is_reject;
   logic known;
 
-  assign is_new = (ev_type == EV_NEW);
-  assign is_ack = (ev_type == EV_ACK);
-  assign is_partial = (ev_type == EV_PARTIAL_FILL);
-  assign is_fill = (ev_type == EV_FILL);
-  assign is_cancel = (ev_type == EV_CANCEL);
-  assign is_reject = (ev_type == EV_REJECT);
+  assign is_new = (ev_type_checked == EV_NEW);
+  assign is_ack = (ev_type_checked == EV_ACK);
+  assign is_partial = (ev_type_checked == EV_PARTIAL_FILL);
+  assign is_fill = (ev_type_checked == EV_FILL);
+  assign is_cancel = (ev_type_checked == EV_CANCEL);
+  assign is_reject = (ev_type_checked == EV_REJECT);
   assign known = is_new | is_ack | is_partial | is_fill | is_cancel | is_reject;
 
   // state of the event's side
@@ -152,7 +177,7 @@
     step_move = 1'b0;
     step_missing = 1'b0;
     step_duplicate = 1'b0;
-    case (ev_type)
+    case (ev_type_checked)
       EV_NEW: begin
         step_move = in_none;
         step_duplicate = in_pending | in_live;
@@ -215,7 +240,7 @@
   // the fill check keeps the carry, so an overfill that wraps the stored fill is still caught
   assign fill_total = {1'b0, own_fill} + {1'b0, ev_qty};
   assign fill_sum = fill_total[QTY_BITS-1:0];
-  assign own_state_after = moved ? ev_type : own_state;
+  assign own_state_after = moved ? ev_type_checked : own_state;
   assign own_fill_after = (moved & (is_partial | is_fill)) ? fill_sum : own_fill;
   assign gw_state_after = ev_side ? gw_state : own_state_after;
   assign dc_state_after = ev_side ? own_state_after : dc_state;
@@ -273,6 +298,20 @@
     fresh_entry[EN_STAMP_LSB +: TIME_BITS] = time_now;
   end
 
+  // results where DISCONNECTED and CANCELED differ: the drop-copy state after a cancel on disconnect or on a side in
+  // DISCONNECTED, ILLEGAL (7) for DUPLICATE (6) where a cancel meets DISCONNECTED or a cancel on disconnect meets
+  // CANCELED, and COD_QTY_MISMATCH where a cancel on disconnect moves the drop-copy side of an order with a known
+  // gateway side and its quantity is not the open quantity (no MISSING alert takes precedence then)
+  logic                state_fix;
+  logic                illegal_fix;
+  logic [QTY_BITS-1:0] open_qty;
+  logic                disconnect_mismatch;
+
+  assign state_fix = (moved & disconnect) | hit_disconnected;
+  assign illegal_fix = ev_side & (((ev_type == EV_CANCEL) & hit_disconnected) | (disconnect & duplicate & ~hit_disconnected));
+  assign open_qty = order_qty - gw_fill;
+  assign disconnect_mismatch = moved & disconnect & (dc_state != ST_NONE) & (gw_state != ST_NONE) & (ev_qty != open_qty);
+
   // event alert, first condition wins
   logic                event_alert;
   logic [3:0]          event_code;
@@ -331,7 +370,7 @@
     logic [TIME_BITS-1:0] way_age;
 
     assign way_gw_state = bucket[w][EN_GW_STATE_LSB +: 4];
-    assign way_dc_state = bucket[w][EN_DC_STATE_LSB +: 4];
+    assign way_dc_state = bucket_checked[w][EN_DC_STATE_LSB +: 4];
     assign way_age = time_now - bucket[w][EN_STAMP_LSB +: TIME_BITS];
     assign way_old[w] = bucket[w][EN_VALID_BIT] & (way_age > age_threshold);
     assign way_agree[w] = (way_gw_state == way_dc_state) & (bucket[w][EN_GW_FILL_LSB +: QTY_BITS] == bucket[w][EN_DC_FILL_LSB +: QTY_BITS]);
@@ -383,14 +422,14 @@
 
   always_comb begin
     event_data[AL_KEY_LSB +: KEY_BITS] = ev_key;
-    event_data[AL_CODE_LSB +: 4] = event_code;
+    event_data[AL_CODE_LSB +: 4] = disconnect_mismatch ? AL_COD_QTY_MISMATCH : {event_code[3:1], event_code[0] | illegal_fix};
     event_data[AL_SIDE_BIT] = ev_side;
     event_data[AL_SESSION_LSB +: SESSION_BITS] = ev_session;
     event_data[AL_TIME_LSB +: TIME_BITS] = time_now;
     event_data[AL_GW_STATE_LSB +: 4] = gw_state_after;
-    event_data[AL_DC_STATE_LSB +: 4] = dc_state_after;
-    event_data[AL_QTY_A_LSB +: QTY_BITS] = event_qty_a;
-    event_data[AL_QTY_B_LSB +: QTY_BITS] = event_qty_b;
+    event_data[AL_DC_STATE_LSB +: 4] = {dc_state_after[3:2], dc_state_after[1] | state_fix, dc_state_after[0]};
+    event_data[AL_QTY_A_LSB +: QTY_BITS] = disconnect_mismatch ? open_qty : event_qty_a;
+    event_data[AL_QTY_B_LSB +: QTY_BITS] = disconnect_mismatch ? ev_qty : event_qty_b;
     event_data[AL_FLAGS_LSB +: FLAG_BITS] = event_flags;
   end
 
@@ -413,8 +452,14 @@
         next_bucket[w] = visit_bucket[w];
       end else if (moved & hit[w]) begin
         next_bucket[w] = moved_entry;
+        next_bucket[w][EN_DC_STATE_LSB + 1] = moved_entry[EN_DC_STATE_LSB + 1] | state_fix;
       end else if (allocate & free_way[w]) begin
         next_bucket[w] = fresh_entry;
+        // ways 2 and 3 set the written drop-copy state bit in this branch too, as the routed slice's edit does there;
+        // the term is 0 here whenever the hit flags' copies agree, since no way then hits
+        if (w >= 2) begin
+          next_bucket[w][EN_DC_STATE_LSB + 1] = fresh_entry[EN_DC_STATE_LSB + 1] | state_fix;
+        end
       end else begin
         next_bucket[w] = bucket[w];
       end
@@ -422,7 +467,7 @@
   end
 
   assign write = op_valid & (op_visit ? (|chosen | |retire) : (moved | allocate));
-  assign alert_valid = op_valid & (op_visit ? |chosen : event_alert);
+  assign alert_valid = op_valid & (op_visit ? |chosen : event_alert | disconnect_mismatch);
   assign alert_data = op_visit ? visit_data : event_data;
   assign alert_restore = op_visit;
   assign again = op_visit & |(candidate & ~chosen);
--- a/rtl/dcr_key_restore.sv
+++ b/rtl/dcr_key_restore.sv
@@ -69,13 +69,15 @@
       if (half_valid) begin
         hold_restore <= 1'b0;
       end
-      half_valid <= hold_valid & hold_restore & ~half_valid;
+      half_valid <= store & in_restore;
     end
   end
 
   // two stages of four rounds: rounds 7 to 4 into the half register, rounds 3 to 0 back into the key
+  // the half register loads from the bus every cycle and is read only in the cycle after a store, so a scanner
+  // alert leaves after three cycles
   always_ff @(posedge clk) begin
-    half_key <= unrounds(hold_data[KEY_BITS-1:0], seed, 7);
+    half_key <= unrounds(in_data[KEY_BITS-1:0], seed, 7);
     if (store) begin
       hold_data <= in_data;
     end else if (half_valid) begin
