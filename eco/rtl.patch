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
@@ -34,6 +34,11 @@
     return terminal(state) ? 3'd4 : state[2:0];
   endfunction
 
+  // a gateway CANCELED matches a drop-copy DISCONNECTED
+  function automatic logic matching(input logic [3:0] gateway_state, input logic [3:0] drop_copy_state);
+    return (gateway_state == drop_copy_state) | ((gateway_state == ST_CANCELED) & (drop_copy_state == ST_DISCONNECTED));
+  endfunction
+
   // equal rank and fill goes to the gateway side
   function automatic logic leads(
     input logic [3:0]          state,
@@ -110,6 +115,7 @@
   logic is_fill;
   logic is_cancel;
   logic is_reject;
+  logic is_disconnect;
   logic known;
 
   assign is_new = (ev_type == EV_NEW);
@@ -118,7 +124,8 @@
   assign is_fill = (ev_type == EV_FILL);
   assign is_cancel = (ev_type == EV_CANCEL);
   assign is_reject = (ev_type == EV_REJECT);
-  assign known = is_new | is_ack | is_partial | is_fill | is_cancel | is_reject;
+  assign is_disconnect = ev_side & (ev_type == EV_CANCEL_ON_DISCONNECT);
+  assign known = is_new | is_ack | is_partial | is_fill | is_cancel | is_reject | is_disconnect;
 
   // state of the event's side
   logic [3:0]          own_state;
@@ -131,6 +138,7 @@
   logic                in_filled;
   logic                in_canceled;
   logic                in_rejected;
+  logic                in_disconnected;
 
   assign own_state = ev_side ? dc_state : gw_state;
   assign other_state = ev_side ? gw_state : dc_state;
@@ -142,6 +150,7 @@
   assign in_filled = (own_state == ST_FILLED);
   assign in_canceled = (own_state == ST_CANCELED);
   assign in_rejected = (own_state == ST_REJECTED);
+  assign in_disconnected = (own_state == ST_DISCONNECTED);
 
   // transition table
   logic step_move;
@@ -181,6 +190,11 @@
         step_missing = in_none;
         step_duplicate = in_rejected;
       end
+      EV_CANCEL_ON_DISCONNECT: begin
+        step_move = in_none | in_pending | in_live;
+        step_missing = in_none;
+        step_duplicate = in_disconnected;
+      end
       default: begin
       end
     endcase
@@ -211,11 +225,11 @@
   logic [QTY_BITS-1:0] gw_fill_after;
   logic [QTY_BITS-1:0] dc_fill_after;
 
-  // state codes follow the event type codes, so the new state is the type
+  // state codes follow the event type codes, so the new state is the type, save code 8 which enters DISCONNECTED
   // the fill check keeps the carry, so an overfill that wraps the stored fill is still caught
   assign fill_total = {1'b0, own_fill} + {1'b0, ev_qty};
   assign fill_sum = fill_total[QTY_BITS-1:0];
-  assign own_state_after = moved ? ev_type : own_state;
+  assign own_state_after = moved ? (is_disconnect ? ST_DISCONNECTED : ev_type) : own_state;
   assign own_fill_after = (moved & (is_partial | is_fill)) ? fill_sum : own_fill;
   assign gw_state_after = ev_side ? gw_state : own_state_after;
   assign dc_state_after = ev_side ? own_state_after : dc_state;
@@ -225,15 +239,19 @@
   // later checks
   logic qty_mismatch;
   logic fill_error;
+  logic [QTY_BITS-1:0] open_qty;
+  logic disconnect_mismatch;
   logic both_terminal;
   logic state_mismatch;
   logic fill_mismatch;
 
   assign qty_mismatch = moved & is_new & (other_state != ST_NONE) & (ev_qty != order_qty);
   assign fill_error = moved & ((is_partial & (fill_total >= {1'b0, order_qty})) | (is_fill & (fill_total != {1'b0, order_qty})));
+  assign open_qty = order_qty - gw_fill;
+  assign disconnect_mismatch = moved & is_disconnect & (gw_state != ST_NONE) & (ev_qty != open_qty);
   assign both_terminal = found & terminal(gw_state_after) & terminal(dc_state_after);
-  assign state_mismatch = both_terminal & (gw_state_after != dc_state_after);
-  assign fill_mismatch = both_terminal & (gw_state_after == dc_state_after) & (gw_fill_after != dc_fill_after);
+  assign state_mismatch = both_terminal & ~matching(gw_state_after, dc_state_after);
+  assign fill_mismatch = both_terminal & matching(gw_state_after, dc_state_after) & (gw_fill_after != dc_fill_after);
 
   // stamp and aged flag
   logic                 agree_before;
@@ -242,8 +260,8 @@
   logic [TIME_BITS-1:0] stamp_after;
   logic                 aged_after;
 
-  assign agree_before = (gw_state == dc_state) & (gw_fill == dc_fill);
-  assign agree_after = (gw_state_after == dc_state_after) & (gw_fill_after == dc_fill_after);
+  assign agree_before = matching(gw_state, dc_state) & (gw_fill == dc_fill);
+  assign agree_after = matching(gw_state_after, dc_state_after) & (gw_fill_after == dc_fill_after);
   assign own_led = leads(own_state, own_fill, other_state, other_fill, ~ev_side);
   assign stamp_after = (agree_after | agree_before | ~own_led) ? time_now : stamp;
   assign aged_after = aged & ~agree_after;
@@ -280,7 +298,8 @@
   logic [QTY_BITS-1:0] event_qty_b;
   logic [FLAG_BITS-1:0] event_flags;
 
-  assign event_alert = ~known | table_full | missing | duplicate | illegal | qty_mismatch | fill_error | state_mismatch | fill_mismatch;
+  assign event_alert = ~known | table_full | missing | duplicate | illegal | qty_mismatch | fill_error | disconnect_mismatch
+                       | state_mismatch | fill_mismatch;
   assign event_flags = moved ? {4'd0, aged_after} : entry[EN_FLAGS_LSB +: FLAG_BITS];
 
   always_comb begin
@@ -304,6 +323,9 @@
     end else if (fill_error) begin
       event_code = AL_FILL_ERROR;
       event_qty_b = fill_sum;
+    end else if (disconnect_mismatch) begin
+      event_code = AL_COD_QTY_MISMATCH;
+      event_qty_a = open_qty;
     end else if (state_mismatch) begin
       event_code = AL_STATE_MISMATCH;
       event_qty_a = gw_fill_after;
@@ -334,7 +356,7 @@
     assign way_dc_state = bucket[w][EN_DC_STATE_LSB +: 4];
     assign way_age = time_now - bucket[w][EN_STAMP_LSB +: TIME_BITS];
     assign way_old[w] = bucket[w][EN_VALID_BIT] & (way_age > age_threshold);
-    assign way_agree[w] = (way_gw_state == way_dc_state) & (bucket[w][EN_GW_FILL_LSB +: QTY_BITS] == bucket[w][EN_DC_FILL_LSB +: QTY_BITS]);
+    assign way_agree[w] = matching(way_gw_state, way_dc_state) & (bucket[w][EN_GW_FILL_LSB +: QTY_BITS] == bucket[w][EN_DC_FILL_LSB +: QTY_BITS]);
     assign way_terminal[w] = terminal(way_gw_state) | terminal(way_dc_state);
     assign way_aged[w] = bucket[w][EN_AGED_BIT];
     assign candidate[w] = way_old[w] & ~way_agree[w] & ~way_aged[w];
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
