module dcr_checker
  import dcr_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic                            op_valid,
  input  logic                            op_visit,
  input  logic                            ev_side,
  input  logic [3:0]                      ev_type,
  input  logic [SESSION_BITS-1:0]         ev_session,
  input  logic [QTY_BITS-1:0]             ev_qty,
  input  logic [KEY_BITS-1:0]             ev_key,
  input  logic [TAG_BITS-1:0]             ev_tag,
  input  logic [BUCKET_BITS-1:0]          bucket_index,
  input  logic [WAYS-1:0][ENTRY_BITS-1:0] bucket,
  input  logic [WAYS-1:0]                 hit,
  input  logic [1:0][WAYS-1:0]            hit_select,
  input  logic [TIME_BITS-1:0]            time_now,
  input  logic [TIME_BITS-1:0]            age_threshold,
  output logic [WAYS-1:0][ENTRY_BITS-1:0] next_bucket,
  output logic                            write,
  output logic                            alert_valid,
  output logic [ALERT_BITS-1:0]           alert_data,
  output logic                            alert_restore,
  output logic                            again,
  output logic [2:0]                      retire_count
);

  function automatic logic terminal(input logic [3:0] state);
    return state >= ST_FILLED;
  endfunction

  function automatic logic [2:0] rank(input logic [3:0] state);
    return terminal(state) ? 3'd4 : state[2:0];
  endfunction

  // equal rank and fill goes to the gateway side
  function automatic logic leads(
    input logic [3:0]          state,
    input logic [QTY_BITS-1:0] fill,
    input logic [3:0]          other_state,
    input logic [QTY_BITS-1:0] other_fill,
    input logic                gateway
  );
    logic [2:0] own_rank;
    logic [2:0] other_rank;
    own_rank = rank(state);
    other_rank = rank(other_state);
    if (own_rank != other_rank) begin
      return own_rank > other_rank;
    end
    if (fill != other_fill) begin
      return fill > other_fill;
    end
    return gateway;
  endfunction

  logic [ENTRY_BITS-1:0] entry;
  logic                  found;
  logic [WAYS-1:0]       free_way;
  logic                  any_free;
  logic [3:0]            gw_state;
  logic [3:0]            dc_state;
  logic [QTY_BITS-1:0]   order_qty;
  logic [QTY_BITS-1:0]   gw_fill;
  logic [QTY_BITS-1:0]   dc_fill;
  logic [TIME_BITS-1:0]  stamp;
  logic                  aged;

  // entry of the event, each half selected by its own copy of the hit flags
  localparam int HALF_BITS = ENTRY_BITS / 2;

  always_comb begin
    entry = '0;
    for (int w = 0; w < WAYS; w++) begin
      entry = entry | (bucket[w] & {{HALF_BITS{hit_select[1][w]}}, {HALF_BITS{hit_select[0][w]}}});
    end
  end

  // lowest free way
  logic [WAYS-1:0] way_valid;

  for (genvar w = 0; w < WAYS; w++) begin : g_way_valid
    assign way_valid[w] = bucket[w][EN_VALID_BIT];
  end

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      free_way[w] = ~way_valid[w] & ~taken;
      taken = taken | ~way_valid[w];
    end
  end

  assign found = |hit;
  assign any_free = |free_way;
  assign gw_state = entry[EN_GW_STATE_LSB +: 4];
  assign dc_state = entry[EN_DC_STATE_LSB +: 4];
  assign order_qty = entry[EN_QTY_LSB +: QTY_BITS];
  assign gw_fill = entry[EN_GW_FILL_LSB +: QTY_BITS];
  assign dc_fill = entry[EN_DC_FILL_LSB +: QTY_BITS];
  assign stamp = entry[EN_STAMP_LSB +: TIME_BITS];
  assign aged = entry[EN_AGED_BIT];

  // event type
  logic is_new;
  logic is_ack;
  logic is_partial;
  logic is_fill;
  logic is_cancel;
  logic is_reject;
  logic known;

  assign is_new = (ev_type == EV_NEW);
  assign is_ack = (ev_type == EV_ACK);
  assign is_partial = (ev_type == EV_PARTIAL_FILL);
  assign is_fill = (ev_type == EV_FILL);
  assign is_cancel = (ev_type == EV_CANCEL);
  assign is_reject = (ev_type == EV_REJECT);
  assign known = is_new | is_ack | is_partial | is_fill | is_cancel | is_reject;

  // state of the event's side
  logic [3:0]          own_state;
  logic [3:0]          other_state;
  logic [QTY_BITS-1:0] own_fill;
  logic [QTY_BITS-1:0] other_fill;
  logic                in_none;
  logic                in_pending;
  logic                in_live;
  logic                in_filled;
  logic                in_canceled;
  logic                in_rejected;

  assign own_state = ev_side ? dc_state : gw_state;
  assign other_state = ev_side ? gw_state : dc_state;
  assign own_fill = ev_side ? dc_fill : gw_fill;
  assign other_fill = ev_side ? gw_fill : dc_fill;
  assign in_none = (own_state == ST_NONE);
  assign in_pending = (own_state == ST_PENDING);
  assign in_live = (own_state == ST_OPEN) | (own_state == ST_PARTIAL);
  assign in_filled = (own_state == ST_FILLED);
  assign in_canceled = (own_state == ST_CANCELED);
  assign in_rejected = (own_state == ST_REJECTED);

  // transition table
  logic step_move;
  logic step_missing;
  logic step_duplicate;

  always_comb begin
    step_move = 1'b0;
    step_missing = 1'b0;
    step_duplicate = 1'b0;
    case (ev_type)
      EV_NEW: begin
        step_move = in_none;
        step_duplicate = in_pending | in_live;
      end
      EV_ACK: begin
        step_move = in_none | in_pending;
        step_missing = in_none;
        step_duplicate = in_live;
      end
      EV_PARTIAL_FILL: begin
        step_move = in_none | in_pending | in_live;
        step_missing = in_none | in_pending;
      end
      EV_FILL: begin
        step_move = in_none | in_pending | in_live;
        step_missing = in_none | in_pending;
        step_duplicate = in_filled;
      end
      EV_CANCEL: begin
        step_move = in_none | in_pending | in_live;
        step_missing = in_none;
        step_duplicate = in_canceled;
      end
      EV_REJECT: begin
        step_move = in_none | in_pending;
        step_missing = in_none;
        step_duplicate = in_rejected;
      end
      default: begin
      end
    endcase
  end

  // outcome
  logic moved;
  logic allocate;
  logic table_full;
  logic missing;
  logic duplicate;
  logic illegal;

  assign moved = known & found & step_move;
  assign allocate = is_new & ~found & any_free;
  assign table_full = is_new & ~found & ~any_free;
  assign missing = known & (found ? step_missing : ~is_new);
  assign duplicate = known & found & step_duplicate;
  assign illegal = known & found & ~step_move & ~step_duplicate;

  // sides after the event
  logic [QTY_BITS:0]   fill_total;
  logic [QTY_BITS-1:0] fill_sum;
  logic [3:0]          own_state_after;
  logic [QTY_BITS-1:0] own_fill_after;
  logic [3:0]          gw_state_after;
  logic [3:0]          dc_state_after;
  logic [QTY_BITS-1:0] gw_fill_after;
  logic [QTY_BITS-1:0] dc_fill_after;

  // state codes follow the event type codes, so the new state is the type
  // the fill check keeps the carry, so an overfill that wraps the stored fill is still caught
  assign fill_total = {1'b0, own_fill} + {1'b0, ev_qty};
  assign fill_sum = fill_total[QTY_BITS-1:0];
  assign own_state_after = moved ? ev_type : own_state;
  assign own_fill_after = (moved & (is_partial | is_fill)) ? fill_sum : own_fill;
  assign gw_state_after = ev_side ? gw_state : own_state_after;
  assign dc_state_after = ev_side ? own_state_after : dc_state;
  assign gw_fill_after = ev_side ? gw_fill : own_fill_after;
  assign dc_fill_after = ev_side ? own_fill_after : dc_fill;

  // later checks
  logic qty_mismatch;
  logic fill_error;
  logic both_terminal;
  logic state_mismatch;
  logic fill_mismatch;

  assign qty_mismatch = moved & is_new & (other_state != ST_NONE) & (ev_qty != order_qty);
  assign fill_error = moved & ((is_partial & (fill_total >= {1'b0, order_qty})) | (is_fill & (fill_total != {1'b0, order_qty})));
  assign both_terminal = found & terminal(gw_state_after) & terminal(dc_state_after);
  assign state_mismatch = both_terminal & (gw_state_after != dc_state_after);
  assign fill_mismatch = both_terminal & (gw_state_after == dc_state_after) & (gw_fill_after != dc_fill_after);

  // stamp and aged flag
  logic                 agree_before;
  logic                 agree_after;
  logic                 own_led;
  logic [TIME_BITS-1:0] stamp_after;
  logic                 aged_after;

  assign agree_before = (gw_state == dc_state) & (gw_fill == dc_fill);
  assign agree_after = (gw_state_after == dc_state_after) & (gw_fill_after == dc_fill_after);
  assign own_led = leads(own_state, own_fill, other_state, other_fill, ~ev_side);
  assign stamp_after = (agree_after | agree_before | ~own_led) ? time_now : stamp;
  assign aged_after = aged & ~agree_after;

  // entries written by the event
  logic [ENTRY_BITS-1:0] moved_entry;
  logic [ENTRY_BITS-1:0] fresh_entry;

  always_comb begin
    moved_entry = entry;
    moved_entry[EN_GW_STATE_LSB +: 4] = gw_state_after;
    moved_entry[EN_DC_STATE_LSB +: 4] = dc_state_after;
    moved_entry[EN_GW_FILL_LSB +: QTY_BITS] = gw_fill_after;
    moved_entry[EN_DC_FILL_LSB +: QTY_BITS] = dc_fill_after;
    moved_entry[EN_STAMP_LSB +: TIME_BITS] = stamp_after;
    moved_entry[EN_AGED_BIT] = aged_after;
    moved_entry[ENTRY_BITS-1:EN_SPARE_LSB] = '0;
  end

  always_comb begin
    fresh_entry = '0;
    fresh_entry[EN_VALID_BIT] = 1'b1;
    fresh_entry[EN_TAG_LSB +: TAG_BITS] = ev_tag;
    fresh_entry[EN_GW_STATE_LSB +: 4] = ev_side ? ST_NONE : ST_PENDING;
    fresh_entry[EN_DC_STATE_LSB +: 4] = ev_side ? ST_PENDING : ST_NONE;
    fresh_entry[EN_QTY_LSB +: QTY_BITS] = ev_qty;
    fresh_entry[EN_STAMP_LSB +: TIME_BITS] = time_now;
  end

  // event alert, first condition wins
  logic                event_alert;
  logic [3:0]          event_code;
  logic [QTY_BITS-1:0] event_qty_a;
  logic [QTY_BITS-1:0] event_qty_b;
  logic [FLAG_BITS-1:0] event_flags;

  assign event_alert = ~known | table_full | missing | duplicate | illegal | qty_mismatch | fill_error | state_mismatch | fill_mismatch;
  assign event_flags = moved ? {4'd0, aged_after} : entry[EN_FLAGS_LSB +: FLAG_BITS];

  always_comb begin
    event_code = 4'd0;
    event_qty_a = order_qty;
    event_qty_b = ev_qty;
    if (!known) begin
      event_code = AL_EVENT_UNKNOWN;
    end else if (table_full) begin
      event_code = AL_TABLE_FULL;
    end else if (missing) begin
      event_code = AL_MISSING;
    end else if (duplicate) begin
      event_code = AL_DUPLICATE;
    end else if (illegal) begin
      event_code = AL_ILLEGAL;
    end else if (qty_mismatch) begin
      event_code = AL_QTY_MISMATCH;
      event_qty_a = ev_side ? order_qty : ev_qty;
      event_qty_b = ev_side ? ev_qty : order_qty;
    end else if (fill_error) begin
      event_code = AL_FILL_ERROR;
      event_qty_b = fill_sum;
    end else if (state_mismatch) begin
      event_code = AL_STATE_MISMATCH;
      event_qty_a = gw_fill_after;
      event_qty_b = dc_fill_after;
    end else if (fill_mismatch) begin
      event_code = AL_FILL_MISMATCH;
      event_qty_a = gw_fill_after;
      event_qty_b = dc_fill_after;
    end
  end

  // aging visit
  logic [WAYS-1:0]                 way_old;
  logic [WAYS-1:0]                 way_agree;
  logic [WAYS-1:0]                 way_terminal;
  logic [WAYS-1:0]                 way_aged;
  logic [WAYS-1:0]                 candidate;
  logic [WAYS-1:0]                 chosen;
  logic [WAYS-1:0]                 retire;
  logic [WAYS-1:0][ENTRY_BITS-1:0] visit_bucket;

  for (genvar w = 0; w < WAYS; w++) begin : gen_visit
    logic [3:0]           way_gw_state;
    logic [3:0]           way_dc_state;
    logic [TIME_BITS-1:0] way_age;

    assign way_gw_state = bucket[w][EN_GW_STATE_LSB +: 4];
    assign way_dc_state = bucket[w][EN_DC_STATE_LSB +: 4];
    assign way_age = time_now - bucket[w][EN_STAMP_LSB +: TIME_BITS];
    assign way_old[w] = bucket[w][EN_VALID_BIT] & (way_age > age_threshold);
    assign way_agree[w] = (way_gw_state == way_dc_state) & (bucket[w][EN_GW_FILL_LSB +: QTY_BITS] == bucket[w][EN_DC_FILL_LSB +: QTY_BITS]);
    assign way_terminal[w] = terminal(way_gw_state) | terminal(way_dc_state);
    assign way_aged[w] = bucket[w][EN_AGED_BIT];
    assign candidate[w] = way_old[w] & ~way_agree[w] & ~way_aged[w];
    assign retire[w] = way_old[w] & way_terminal[w] & (way_agree[w] | way_aged[w] | chosen[w]);

    always_comb begin
      visit_bucket[w] = bucket[w];
      visit_bucket[w][EN_VALID_BIT] = bucket[w][EN_VALID_BIT] & ~retire[w];
      visit_bucket[w][EN_AGED_BIT] = bucket[w][EN_AGED_BIT] | chosen[w];
    end
  end

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      chosen[w] = candidate[w] & ~taken;
      taken = taken | candidate[w];
    end
  end

  // aged way and its alert
  logic [ENTRY_BITS-1:0] aged_entry;
  logic [2:0]            visit_retired;
  logic                  aged_gateway_leads;

  always_comb begin
    aged_entry = '0;
    for (int w = 0; w < WAYS; w++) begin
      aged_entry = aged_entry | (bucket[w] & {ENTRY_BITS{chosen[w]}});
    end
  end

  always_comb begin
    visit_retired = 3'd0;
    for (int w = 0; w < WAYS; w++) begin
      visit_retired = visit_retired + {2'd0, retire[w]};
    end
  end

  assign aged_gateway_leads = leads(aged_entry[EN_GW_STATE_LSB +: 4], aged_entry[EN_GW_FILL_LSB +: QTY_BITS], aged_entry[EN_DC_STATE_LSB +: 4], aged_entry[EN_DC_FILL_LSB +: QTY_BITS], 1'b1);

  // results
  logic [ALERT_BITS-1:0] event_data;
  logic [ALERT_BITS-1:0] visit_data;

  always_comb begin
    event_data[AL_KEY_LSB +: KEY_BITS] = ev_key;
    event_data[AL_CODE_LSB +: 4] = event_code;
    event_data[AL_SIDE_BIT] = ev_side;
    event_data[AL_SESSION_LSB +: SESSION_BITS] = ev_session;
    event_data[AL_TIME_LSB +: TIME_BITS] = time_now;
    event_data[AL_GW_STATE_LSB +: 4] = gw_state_after;
    event_data[AL_DC_STATE_LSB +: 4] = dc_state_after;
    event_data[AL_QTY_A_LSB +: QTY_BITS] = event_qty_a;
    event_data[AL_QTY_B_LSB +: QTY_BITS] = event_qty_b;
    event_data[AL_FLAGS_LSB +: FLAG_BITS] = event_flags;
  end

  always_comb begin
    visit_data[AL_KEY_LSB +: KEY_BITS] = {2'b00, bucket_index, aged_entry[EN_TAG_LSB +: TAG_BITS]};
    visit_data[AL_CODE_LSB +: 4] = AL_AGED;
    visit_data[AL_SIDE_BIT] = ~aged_gateway_leads;
    visit_data[AL_SESSION_LSB +: SESSION_BITS] = '0;
    visit_data[AL_TIME_LSB +: TIME_BITS] = time_now;
    visit_data[AL_GW_STATE_LSB +: 4] = aged_entry[EN_GW_STATE_LSB +: 4];
    visit_data[AL_DC_STATE_LSB +: 4] = aged_entry[EN_DC_STATE_LSB +: 4];
    visit_data[AL_QTY_A_LSB +: QTY_BITS] = aged_entry[EN_GW_FILL_LSB +: QTY_BITS];
    visit_data[AL_QTY_B_LSB +: QTY_BITS] = aged_entry[EN_DC_FILL_LSB +: QTY_BITS];
    visit_data[AL_FLAGS_LSB +: FLAG_BITS] = {aged_entry[ENTRY_BITS-1:EN_SPARE_LSB], 1'b1};
  end

  for (genvar w = 0; w < WAYS; w++) begin : gen_next
    always_comb begin
      if (op_visit) begin
        next_bucket[w] = visit_bucket[w];
      end else if (moved & hit[w]) begin
        next_bucket[w] = moved_entry;
      end else if (allocate & free_way[w]) begin
        next_bucket[w] = fresh_entry;
      end else begin
        next_bucket[w] = bucket[w];
      end
    end
  end

  assign write = op_valid & (op_visit ? (|chosen | |retire) : (moved | allocate));
  assign alert_valid = op_valid & (op_visit ? |chosen : event_alert);
  assign alert_data = op_visit ? visit_data : event_data;
  assign alert_restore = op_visit;
  assign again = op_visit & |(candidate & ~chosen);
  assign retire_count = op_visit ? visit_retired : 3'd0;

endmodule
