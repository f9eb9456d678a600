module dcr_ingress
  import dcr_pkg::*;
#(
  parameter bit SIDE = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    accept_enable,
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [105:0]            in_data,
  input  logic [KEY_BITS-1:0]     seed,
  input  logic [TIME_BITS-1:0]    time_now,
  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [KEY_BITS-1:0]     out_key,
  output logic [3:0]              out_type,
  output logic [SESSION_BITS-1:0] out_session,
  output logic [QTY_BITS-1:0]     out_qty,
  output logic [KEY_BITS-1:0]     out_hash,
  output logic                    al_valid,
  input  logic                    al_ready,
  output logic [ALERT_BITS-1:0]   al_data,
  output logic                    accepted,
  output logic                    queued
);

  localparam int EVENT_BITS = KEY_BITS + 4 + SESSION_BITS + QTY_BITS + KEY_BITS;

  logic                    accept;
  logic                    capture_valid;
  logic [KEY_BITS-1:0]     capture_key;
  logic [3:0]              capture_type;
  logic [SESSION_BITS-1:0] capture_session;
  logic [SEQ_BITS-1:0]     capture_seq;
  logic [QTY_BITS-1:0]     capture_qty;
  logic                    check_valid;
  logic [KEY_BITS-1:0]     check_key;
  logic [3:0]              check_type;
  logic [SESSION_BITS-1:0] check_session;
  logic [SEQ_BITS-1:0]     check_seq;
  logic [QTY_BITS-1:0]     check_qty;
  logic                    check_seen;
  logic [SESSIONS-1:0]     seen;
  logic [SEQ_BITS-1:0]     last;
  logic [SEQ_BITS-1:0]     distance;
  logic [24:0]             expected;
  logic                    in_order;
  logic                    behind;
  logic                    discard;
  logic                    forward;
  logic                    raise;
  logic [KEY_BITS-1:0]     hash;
  logic [EVENT_BITS-1:0]   event_word;
  logic [ALERT_BITS-1:0]   alert_word;
  logic [EVENT_BITS-1:0]   event_slot [3];
  logic [1:0]              event_head;
  logic [1:0]              event_tail;
  logic [1:0]              event_count;
  logic [1:0]              event_count_next;
  logic [ALERT_BITS-1:0]   alert_slot [3];
  logic [1:0]              alert_head;
  logic [1:0]              alert_tail;
  logic [1:0]              alert_count;
  logic [1:0]              alert_count_next;
  logic                    event_pop;
  logic                    alert_pop;
  logic                    in_flight_next;

  assign accept = in_valid & in_ready;
  assign accepted = capture_valid;

  // capture
  always_ff @(posedge clk) begin
    capture_key <= in_data[EV_KEY_LSB +: KEY_BITS];
    capture_type <= in_data[EV_TYPE_LSB +: 4];
    capture_session <= in_data[EV_SESSION_LSB +: SESSION_BITS];
    capture_seq <= in_data[EV_SEQ_LSB +: SEQ_BITS];
    capture_qty <= in_data[EV_QTY_LSB +: QTY_BITS];
  end

  // sequence read, first hash half
  always_ff @(posedge clk) begin
    check_key <= capture_key;
    check_type <= capture_type;
    check_session <= capture_session;
    check_seq <= capture_seq;
    check_qty <= capture_qty;
    check_seen <= seen[capture_session];
  end

  dcr_hash hasher (
    .clk  (clk),
    .key  (capture_key),
    .seed (seed),
    .hash (hash)
  );

  // an event reads its session in the capture cycle and writes it back in the check cycle, so
  // the single port never sees both, and the next event of the session reads the new value
  dcr_seq_ram last_seq (
    .clk   (clk),
    .ce    (capture_valid | forward),
    .we    (check_valid),
    .addr  (check_valid ? check_session : capture_session),
    .wdata (check_seq),
    .rdata (last)
  );

  // distance = seq - (last + 1), modulo 2^28
  assign distance = check_seq + ~last;
  assign expected = last[24:0] + 25'd1;
  assign in_order = (distance == '0);
  assign behind = distance[SEQ_BITS-1];
  assign discard = check_seen & behind;
  assign forward = check_valid & ~discard;
  assign queued = forward;
  assign raise = check_valid & check_seen & ~in_order;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      check_valid <= 1'b0;
      seen <= '0;
    end else begin
      capture_valid <= accept;
      check_valid <= capture_valid;
      if (check_valid) begin
        seen[check_session] <= 1'b1;
      end
    end
  end

  assign event_word = {check_key, check_type, check_session, check_qty, hash};

  always_comb begin
    alert_word = '0;
    alert_word[AL_KEY_LSB +: KEY_BITS] = check_key;
    alert_word[AL_CODE_LSB +: 4] = behind ? AL_SEQ_DUPLICATE : AL_SEQ_GAP;
    alert_word[AL_SIDE_BIT] = SIDE;
    alert_word[AL_SESSION_LSB +: SESSION_BITS] = check_session;
    alert_word[AL_TIME_LSB +: TIME_BITS] = time_now;
    alert_word[AL_SEQ_LSB +: SEQ_BITS] = check_seq;
    alert_word[AL_EXPECTED_LSB +: 25] = expected;
  end

  // three-entry output buffers, one for events and one for alerts. The third place lets an
  // event or alert wait a cycle for steering or the station without holding the stream
  assign out_valid = (event_count != 2'd0);
  assign {out_key, out_type, out_session, out_qty, out_hash} = event_slot[event_head];
  assign al_valid = (alert_count != 2'd0);
  assign al_data = alert_slot[alert_head];
  assign event_pop = out_valid & out_ready;
  assign alert_pop = al_valid & al_ready;
  assign event_count_next = event_count + {1'b0, forward} - {1'b0, event_pop};
  assign alert_count_next = alert_count + {1'b0, raise} - {1'b0, alert_pop};

  // an accepted event holds a place in both buffers until it is known to need none, so nothing
  // past the handshake ever waits. Capture and check together hold at most one event
  assign in_flight_next = accept | capture_valid;

  function automatic logic [1:0] step(input logic [1:0] index);
    return (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      event_head <= 2'd0;
      event_tail <= 2'd0;
      event_count <= 2'd0;
      alert_head <= 2'd0;
      alert_tail <= 2'd0;
      alert_count <= 2'd0;
    end else begin
      in_ready <= accept_enable & ~accept
                  & ({1'b0, event_count_next} + {2'b0, in_flight_next} < 3'd3)
                  & ({1'b0, alert_count_next} + {2'b0, in_flight_next} < 3'd3);
      event_count <= event_count_next;
      alert_count <= alert_count_next;
      if (forward) begin
        event_tail <= step(event_tail);
      end
      if (event_pop) begin
        event_head <= step(event_head);
      end
      if (raise) begin
        alert_tail <= step(alert_tail);
      end
      if (alert_pop) begin
        alert_head <= step(alert_head);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      event_slot[event_tail] <= event_word;
    end
    if (raise) begin
      alert_slot[alert_tail] <= alert_word;
    end
  end

endmodule
