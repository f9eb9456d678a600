// written by scripts/eco_retap.py from eco/frozen-9b65616/slice_hand.v
// The cancel-on-disconnect change as a patch on the frozen slice's routed netlist. Each port names the frozen
// register pins or database nets it reads (tap), the load pins it takes over (replaces, loads) or the register D
// pins it drives (drives); scripts/eco_hand.py maps it into the database.
//
// The frozen checker is reused as it stands. A drop-copy cancel on disconnect reaches it as a cancel, and a
// drop-copy side in DISCONNECTED (7) reaches its compares as CANCELED (5). The outputs where the two codes differ
// are then put right at the write-back registers.
module slice_hand (
  (* tap = "s2_event[0]/QN" *)
  input  logic        side_n,
  (* tap = "_04343_ _15555_ _15558_ _15561_" *)
  input  logic [3:0]  type_code_taps,
  (* tap = "s2_event[4:1]/QN" *)
  input  logic [3:0]  type_n,
  (* tap = "_15487_ _15492_ _04367_ _15497_ s2_event[26:25]/QN _04363_ s2_event[23:20]/QN _15522_ s2_event[18:17]/QN _15529_ _15532_ _15536_ _15539_ _04351_ _15544_" *)
  input  logic [19:0] qty_taps,
  (* tap = "_20680_" *)
  input  logic        valid,
  (* tap = "s2_visit/QN" *)
  input  logic        visit_n,
  (* tap = "bucket_read.hit_select[3:0]/QN" *)
  input  logic [3:0]  select_n,
  (* tap = "bucket_read.bucket[430:427]/QN bucket_read.bucket[302:299]/QN bucket_read.bucket[174:171]/QN bucket_read.bucket[46:43]/QN" *)
  input  logic [15:0] way_dc_n,

  // the hit entry's fields, each bit on the frozen net of either polarity
  (* tap = "_20635_ _20638_ _21266_ _20741_" *)
  input  logic [3:0]  entry_dc_taps,
  (* tap = "_20732_ _21293_ _20724_ _20737_" *)
  input  logic [3:0]  entry_gw_taps,
  (* tap = "_23348_ _21698_ _21708_ _21717_ _21726_ _21738_ _21747_ _21755_ _21763_ _21773_ _21782_ _21791_ _21800_ _21810_ _21819_ _21830_ _21839_ _21848_ _21855_ _23305_" *)
  input  logic [19:0] order_qty_n,
  (* tap = "_21207_ _21012_ _20969_ _20929_ _21034_ _21301_ _20891_ _20864_ _21106_ _21156_ _21167_ _21078_ _21142_ _21340_ _20944_ _21084_ _21123_ _21323_ _21324_ _21130_" *)
  input  logic [19:0] gw_fill_taps,

  // checker outcome
  (* tap = "_20641_" *)
  input  logic        moved_taps,
  (* tap = "_23449_" *)
  input  logic        duplicate,
  (* tap = "_21512_ _22255_ _22651_ _22990_" *)
  input  logic [3:0]  moved_way,

  // next state of the write-back registers as frozen
  (* tap = "writeback.bypass_data[428]/D writeback.bypass_data[300]/D writeback.bypass_data[172]/D writeback.bypass_data[44]/D" *)
  input  logic [3:0]  written_dc1_frozen,
  (* tap = "writeback.push/D" *)
  input  logic        push_frozen,
  (* tap = "writeback.push_data[51:48]/D" *)
  input  logic [3:0]  code_frozen,
  (* tap = "writeback.push_data[80]/D" *)
  input  logic        alert_dc1_frozen,
  (* tap = "writeback.push_data[102:83]/D" *)
  input  logic [19:0] qty_a_frozen,
  (* tap = "writeback.push_data[122:103]/D" *)
  input  logic [19:0] qty_b_frozen,

  // the event type seen by the checker, both polarities. Bit 1 is 0 in both a cancel and code 8, so its loads stay.
  (* replaces = "s2_event[4:1]/QN", loads = "_41287_/C _41303_/B _44581_/D _44645_/B; _41264_/B _41392_/A _41393_/A _44476_/A2 _44477_/B; ; _41280_/B _41282_/A _41418_/A1 _44581_/A" *)
  output logic [3:0]  type_checked_n,
  (* replaces = "~s2_event[4:1]/QN", loads = "; _41283_/A2 _44581_/C _44645_/A; ; _41287_/A1 _41414_/A1 _44479_/B _44637_/A" *)
  output logic [3:0]  type_checked,

  // drop-copy state bit 1 of each way, for the entry select and the way's agreement
  (* replaces = "bucket_read.bucket[428]/QN bucket_read.bucket[300]/QN bucket_read.bucket[172]/QN bucket_read.bucket[44]/QN", loads = "_41235_/B _41271_/A2; _40931_/B _41271_/B2; _40416_/B _41270_/B2; _40384_/B _41270_/A1" *)
  output logic [3:0]  way_dc1_checked_n,

  (* drives = "writeback.bypass_data[428]/D writeback.bypass_data[300]/D writeback.bypass_data[172]/D writeback.bypass_data[44]/D" *)
  output logic [3:0]  written_dc1_next,
  (* drives = "writeback.push/D" *)
  output logic        push_next,
  (* drives = "writeback.push_data[51:48]/D" *)
  output logic [3:0]  code_next,
  (* drives = "writeback.push_data[80]/D" *)
  output logic        alert_dc1_next,
  (* drives = "writeback.push_data[102:83]/D" *)
  output logic [19:0] qty_a_next,
  (* drives = "writeback.push_data[122:103]/D" *)
  output logic [19:0] qty_b_next
);

  localparam logic [19:0] QTY_INVERTED = 20'b00101111111011000010;
  localparam logic [3:0] ENTRY_DC_INVERTED = 4'b1100;
  localparam logic [3:0] ENTRY_GW_INVERTED = 4'b1011;
  localparam logic [19:0] GW_FILL_INVERTED = 20'b11111011001010010000;
  localparam logic [3:0] TYPE_CODE_INVERTED = 4'b1000;
  localparam logic  MOVED_INVERTED = 1'b1;

  logic        valid_event;
  logic        side;
  logic        disconnect;
  logic [19:0] qty;
  logic [3:0]  entry_dc;
  logic [3:0]  entry_gw;
  logic [19:0] gw_fill;
  logic        moved;
  logic [3:0]  type_code;

  assign valid_event = valid & visit_n;
  assign side = ~side_n;
  assign disconnect = side & (type_code == 4'd8);
  assign qty = qty_taps ^ QTY_INVERTED;
  assign entry_dc = entry_dc_taps ^ ENTRY_DC_INVERTED;
  assign entry_gw = entry_gw_taps ^ ENTRY_GW_INVERTED;
  assign gw_fill = gw_fill_taps ^ GW_FILL_INVERTED;
  assign moved = moved_taps ^ MOVED_INVERTED;
  assign type_code = type_code_taps ^ TYPE_CODE_INVERTED;

  // cancel on disconnect enters the checker as a cancel. These gates sit ahead of the checker's own logic, so they
  // are written by hand in two levels. A type bit changes only when none of the terms of its OR is set.
  logic gateway_or_low;
  logic side_or_two;
  logic one_or_zero;
  logic two_or_one;

  OR2x2_ASAP7_75t_R gateway_or_low_gate (.A (side_n), .B (type_n[3]), .Y (gateway_or_low));
  OR2x2_ASAP7_75t_R side_or_two_gate (.A (side_n), .B (type_code[2]), .Y (side_or_two));
  OR2x2_ASAP7_75t_R one_or_zero_gate (.A (type_code[1]), .B (type_code[0]), .Y (one_or_zero));
  OR2x2_ASAP7_75t_R two_or_one_gate (.A (type_code[2]), .B (type_code[1]), .Y (two_or_one));
  OA21x2_ASAP7_75t_R type3_gate (.A1 (side_or_two), .A2 (one_or_zero), .B (type_code[3]), .Y (type_checked[3]));
  OAI21x1_ASAP7_75t_R type3_n_gate (.A1 (side_or_two), .A2 (one_or_zero), .B (type_code[3]), .Y (type_checked_n[3]));
  OAI21x1_ASAP7_75t_R type2_gate (.A1 (gateway_or_low), .A2 (one_or_zero), .B (type_n[2]), .Y (type_checked[2]));
  OA21x2_ASAP7_75t_R type2_n_gate (.A1 (gateway_or_low), .A2 (one_or_zero), .B (type_n[2]), .Y (type_checked_n[2]));
  OAI21x1_ASAP7_75t_R type0_gate (.A1 (gateway_or_low), .A2 (two_or_one), .B (type_n[0]), .Y (type_checked[0]));
  OA21x2_ASAP7_75t_R type0_n_gate (.A1 (gateway_or_low), .A2 (two_or_one), .B (type_n[0]), .Y (type_checked_n[0]));

  assign type_checked_n[1] = type_n[1];
  assign type_checked[1] = type_code[1];

  // a way in DISCONNECTED is compared as CANCELED
  logic [3:0] way_disconnected;
  logic       hit_disconnected;

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign way_disconnected[w] = way_dc_n[4*w +: 4] == 4'b1000;
    assign way_dc1_checked_n[w] = way_dc_n[4*w + 1] | way_disconnected[w];
  end

  assign hit_disconnected = |(way_disconnected & ~select_n);

  // drop-copy state bit 1 after the event, where the checker gave CANCELED for DISCONNECTED
  logic state_fix;

  assign state_fix = (moved & disconnect) | hit_disconnected;
  assign written_dc1_next = written_dc1_frozen | ({4{valid & state_fix}} & moved_way);
  assign alert_dc1_next = alert_dc1_frozen | (valid_event & state_fix);

  // a cancel on DISCONNECTED and a cancel on disconnect on CANCELED are illegal, not duplicates
  logic illegal_fix;

  assign illegal_fix = valid_event & side
                       & (((type_code == 4'd5) & hit_disconnected) | (disconnect & duplicate & ~hit_disconnected));

  // quantity check of the cancel on disconnect against the open quantity. The check is made as qty + gw_fill ==
  // order_qty without a carry chain: the carry into each bit must then be that bit's parity of the three, and each
  // carry must follow from the bit below.
  logic [19:0] order_qty;
  logic [19:0] open_qty;
  logic [19:0] carry;
  logic        quantity_open;
  logic        quantity_alert;

  assign order_qty = ~order_qty_n;
  assign open_qty = order_qty - gw_fill;
  assign carry = qty ^ gw_fill ^ order_qty;
  assign quantity_open = ~carry[0]
                         & (carry[19:1] == ((qty[18:0] & gw_fill[18:0]) | (carry[18:0] & (qty[18:0] | gw_fill[18:0]))));
  assign quantity_alert = valid_event & moved & disconnect & (|entry_dc) & (|entry_gw) & ~quantity_open;

  assign push_next = push_frozen | quantity_alert;
  assign code_next = quantity_alert ? 4'd13 : {code_frozen[3:1], code_frozen[0] | illegal_fix};
  assign qty_a_next = quantity_alert ? open_qty : qty_a_frozen;
  assign qty_b_next = quantity_alert ? qty : qty_b_frozen;

endmodule
