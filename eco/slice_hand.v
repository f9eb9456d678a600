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
  (* tap = "_15465_ _15468_ _15471_ _15473_" *)
  input  logic [3:0]  type_code,
  (* tap = "s2_event[4:1]/QN" *)
  input  logic [3:0]  type_n,
  (* tap = "_15404_ _04338_ _04337_ _04336_ s2_event[26:25]/QN _15421_ s2_event[23:20]/QN _04328_ s2_event[18:17]/QN _15443_ _15446_ _15449_ _15451_ _15454_ _15456_" *)
  input  logic [19:0] qty_taps,
  (* tap = "_19343_" *)
  input  logic        valid,
  (* tap = "s2_visit/QN" *)
  input  logic        visit_n,
  (* tap = "bucket_read.hit_select[3:0]/QN" *)
  input  logic [3:0]  select_n,
  (* tap = "bucket_read.bucket[430:427]/QN bucket_read.bucket[302:299]/QN bucket_read.bucket[174:171]/QN bucket_read.bucket[46:43]/QN" *)
  input  logic [15:0] way_dc_n,

  // the hit entry's fields, each bit on the frozen net of either polarity
  (* tap = "_19322_ _21069_ _21047_ _21050_" *)
  input  logic [3:0]  entry_dc_taps,
  (* tap = "_21134_ _21068_ _21046_ _21049_" *)
  input  logic [3:0]  entry_gw_taps,
  (* tap = "_21547_ _21561_ _21570_ _21578_ _21587_ _21597_ _21606_ _21615_ _21624_ _21633_ _21646_ _21657_ _21667_ _21676_ _21685_ _21696_ _21705_ _21714_ _21723_ _21732_" *)
  input  logic [19:0] order_qty_n,
  (* tap = "_21004_ _21030_ _20753_ _20851_ _20845_ _20939_ _21113_ _21189_ _20877_ _20992_ _20959_ _20874_ _20883_ _21176_ _20920_ _20880_ _20932_ _20946_ _20944_ _20913_" *)
  input  logic [19:0] gw_fill_taps,

  // checker outcome
  (* tap = "_19336_" *)
  input  logic        moved,
  (* tap = "_23335_" *)
  input  logic        duplicate,
  (* tap = "_20577_ _22125_ _22486_ _22837_" *)
  input  logic [3:0]  moved_way_taps,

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
  (* replaces = "s2_event[4:1]/QN", loads = "_39903_/B _44292_/D; _39868_/B _39907_/B _39908_/C _41187_/C _41652_/A _44396_/A2 _44433_/A; ; _39885_/B _39887_/A _39908_/A _41188_/A1 _42419_/A1 _44292_/A" *)
  output logic [3:0]  type_checked_n,
  (* replaces = "~s2_event[4:1]/QN", loads = "_39910_/A _41189_/A _44391_/A _44401_/A _44433_/B; _39888_/A2 _41655_/A _44292_/C; ; _39913_/A _41187_/A _41646_/A _42437_/A1 _44398_/B _44429_/A" *)
  output logic [3:0]  type_checked,

  // drop-copy state bit 1 of each way, for the entry select and the way's agreement
  (* replaces = "bucket_read.bucket[428]/QN bucket_read.bucket[300]/QN bucket_read.bucket[172]/QN bucket_read.bucket[44]/QN", loads = "_39876_/A2 _40755_/B; _39876_/B2 _41069_/B; _39875_/B2 _40278_/B; _39875_/A1 _40256_/B" *)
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

  localparam logic [19:0] QTY_INVERTED = 20'b01111101111111000000;
  localparam logic [3:0] ENTRY_DC_INVERTED = 4'b1001;
  localparam logic [3:0] ENTRY_GW_INVERTED = 4'b1010;
  localparam logic [19:0] GW_FILL_INVERTED = 20'b11100001001110111000;
  localparam logic [3:0] MOVED_WAY_INVERTED = 4'b0001;

  logic        valid_event;
  logic        side;
  logic        disconnect;
  logic [19:0] qty;
  logic [3:0]  entry_dc;
  logic [3:0]  entry_gw;
  logic [19:0] gw_fill;
  logic [3:0]  moved_way;

  assign valid_event = valid & visit_n;
  assign side = ~side_n;
  assign disconnect = side & (type_code == 4'd8);
  assign qty = qty_taps ^ QTY_INVERTED;
  assign entry_dc = entry_dc_taps ^ ENTRY_DC_INVERTED;
  assign entry_gw = entry_gw_taps ^ ENTRY_GW_INVERTED;
  assign gw_fill = gw_fill_taps ^ GW_FILL_INVERTED;
  assign moved_way = moved_way_taps ^ MOVED_WAY_INVERTED;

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
