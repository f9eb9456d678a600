module dcr_slice
  import dcr_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ev_valid,
  input  logic                    ev_side,
  input  logic [3:0]              ev_type,
  input  logic [SESSION_BITS-1:0] ev_session,
  input  logic [QTY_BITS-1:0]     ev_qty,
  input  logic [KEY_BITS-1:0]     ev_key,
  input  logic [BUCKET_BITS-1:0]  ev_bucket,
  input  logic [TAG_BITS-1:0]     ev_tag,
  output logic                    ev_credit,
  input  logic [TIME_BITS-1:0]    time_now,
  input  logic [TIME_BITS-1:0]    age_threshold,
  output logic                    clear_done,
  output logic                    retired,
  output logic [2:0]              retired_count,
  output logic                    al_valid,
  input  logic                    al_ready,
  output logic                    al_restore,
  output logic [ALERT_BITS-1:0]   al_data,
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out
);

  localparam int OP_BITS = KEY_BITS + TAG_BITS + QTY_BITS + SESSION_BITS + 4 + 1;
  localparam int EVENT_BITS = OP_BITS + BUCKET_BITS;

  // scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_unused;
  assign scan_unused = scan_en | (|scan_in);
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = '0;

  // input register
  logic                  in_valid;
  logic [EVENT_BITS-1:0] in_event;
  logic [TIME_BITS-1:0]  now;
  logic [TIME_BITS-1:0]  threshold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ev_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ev_valid) begin
      in_event <= {ev_key, ev_tag, ev_qty, ev_session, ev_type, ev_side, ev_bucket};
    end
    now <= time_now;
    threshold <= age_threshold;
  end

  // event queue
  logic                  head_valid;
  logic [EVENT_BITS-1:0] head_event;
  logic                  grant_event;

  dcr_in_queue #(
    .WIDTH (EVENT_BITS)
  ) in_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (in_valid),
    .push_data  (in_event),
    .pop        (grant_event),
    .head_valid (head_valid),
    .head_data  (head_event),
    .credit     (ev_credit)
  );

  // scanner
  logic                   clearing;
  logic [BUCKET_BITS-1:0] clear_bucket;
  logic                   visit_req;
  logic                   visit_urgent;
  logic [BUCKET_BITS-1:0] visit_bucket;
  logic                   grant_visit;
  logic                   visit_done;
  logic                   visit_again;
  logic [BUCKET_BITS-1:0] done_bucket;
  logic                   alert_room;
  logic                   alert_spare;
  logic                   alert_stalled;

  dcr_scanner scanner (
    .clk          (clk),
    .rst_n        (rst_n),
    .grant        (grant_visit),
    .done         (visit_done),
    .again        (visit_again),
    .done_bucket  (done_bucket),
    .spare        (alert_spare),
    .stalled      (alert_stalled),
    .clearing     (clearing),
    .clear_bucket (clear_bucket),
    .clear_done   (clear_done),
    .visit_req    (visit_req),
    .visit_urgent (visit_urgent),
    .visit_bucket (visit_bucket)
  );

  // issue
  // a read is not issued while an operation sits in stage 2, because its
  // write lands on the edge that read would use
  logic                   s0_valid;
  logic                   s1_valid;
  logic                   s2_valid;
  logic                   slot_free;
  logic                   issue;
  logic [BUCKET_BITS-1:0] issue_bucket;

  // an urgent visit goes ahead of a waiting event only if the last operation was not a visit, so that events keep
  // at least every other slot while the scanner repays owed visits
  logic                   last_visit;

  assign slot_free = clear_done & ~s0_valid & ~s2_valid & alert_room;
  assign grant_visit = slot_free & visit_req & ((visit_urgent & ~last_visit) | ~head_valid);
  assign grant_event = slot_free & head_valid & ~grant_visit;
  assign issue = grant_visit | grant_event;
  assign issue_bucket = grant_visit ? visit_bucket : head_event[BUCKET_BITS-1:0];

  // operation stages
  logic                   s0_visit;
  logic [OP_BITS-1:0]     s0_event;
  logic [BUCKET_BITS-1:0] s0_bucket;
  logic                   s1_visit;
  logic [OP_BITS-1:0]     s1_event;
  logic [BUCKET_BITS-1:0] s1_bucket;
  logic                   s1_bypass;
  logic                   s2_visit;
  logic [OP_BITS-1:0]     s2_event;
  logic [BUCKET_BITS-1:0] s2_bucket;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      last_visit <= 1'b0;
    end else begin
      s0_valid <= issue;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      if (issue) begin
        last_visit <= grant_visit;
      end
    end
  end

  // the operation two slots ahead is in stage 2 now and in the write-back
  // register when this one sees the macro output
  always_ff @(posedge clk) begin
    if (issue) begin
      s0_visit <= grant_visit;
      s0_event <= head_event[EVENT_BITS-1:BUCKET_BITS];
      s0_bucket <= issue_bucket;
    end
    if (s0_valid) begin
      s1_visit <= s0_visit;
      s1_event <= s0_event;
      s1_bucket <= s0_bucket;
      s1_bypass <= s2_valid & (s0_bucket == s2_bucket);
    end
    if (s1_valid) begin
      s2_visit <= s1_visit;
      s2_event <= s1_event;
      s2_bucket <= s1_bucket;
    end
  end

  // way memories
  logic                            ram_ce;
  logic                            ram_we;
  logic [BUCKET_BITS-1:0]          ram_addr;
  logic [WAYS-1:0][ENTRY_BITS-1:0] ram_wdata;
  logic [WAYS-1:0][ENTRY_BITS-1:0] ram_rdata;

  for (genvar w = 0; w < WAYS; w++) begin : gen_way
    dcr_way_ram way_ram (
      .clk   (clk),
      .ce    (ram_ce),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (ram_wdata[w]),
      .rdata (ram_rdata[w])
    );
  end

  // bucket read
  logic [WAYS-1:0][ENTRY_BITS-1:0] bypass_data;
  logic [WAYS-1:0][ENTRY_BITS-1:0] s2_ways;
  logic [WAYS-1:0]                 s2_hit;
  logic [1:0][WAYS-1:0]            s2_hit_select;

  dcr_bucket_read #(
    .WAYS (WAYS)
  ) bucket_read (
    .clk         (clk),
    .load        (s1_valid),
    .lookup      (~s1_visit),
    .tag         (s1_event[QTY_BITS + SESSION_BITS + 5 +: TAG_BITS]),
    .bypass      (s1_bypass),
    .rd_data     (ram_rdata),
    .bypass_data (bypass_data),
    .bucket      (s2_ways),
    .hit         (s2_hit),
    .hit_select  (s2_hit_select)
  );

  // checker
  logic [WAYS-1:0][ENTRY_BITS-1:0] next_bucket;
  logic                            write;
  logic                            alert_valid;
  logic [ALERT_BITS-1:0]           alert_data;
  logic                            alert_restore;
  logic                            again;
  logic [2:0]                      retire_count;
  logic [TAG_BITS-1:0]             s2_tag;
  logic [KEY_BITS-1:0]             s2_key;
  logic [QTY_BITS-1:0]             s2_qty;
  logic [SESSION_BITS-1:0]         s2_session;
  logic [3:0]                      s2_type;
  logic                            s2_side;

  assign {s2_key, s2_tag, s2_qty, s2_session, s2_type, s2_side} = s2_event;

  dcr_checker #(
    .WAYS (WAYS)
  ) transition_check (
    .op_valid      (s2_valid),
    .op_visit      (s2_visit),
    .ev_side       (s2_side),
    .ev_type       (s2_type),
    .ev_session    (s2_session),
    .ev_qty        (s2_qty),
    .ev_key        (s2_key),
    .ev_tag        (s2_tag),
    .bucket_index  (s2_bucket),
    .bucket        (s2_ways),
    .hit           (s2_hit),
    .hit_select    (s2_hit_select),
    .time_now      (now),
    .age_threshold (threshold),
    .next_bucket   (next_bucket),
    .write         (write),
    .alert_valid   (alert_valid),
    .alert_data    (alert_data),
    .alert_restore (alert_restore),
    .again         (again),
    .retire_count  (retire_count)
  );

  // write-back
  logic                  push;
  logic [ALERT_BITS-1:0] push_data;
  logic                  push_restore;
  logic                  unreserve;

  dcr_writeback #(
    .WAYS (WAYS)
  ) writeback (
    .clk           (clk),
    .rst_n         (rst_n),
    .clearing      (clearing),
    .clear_bucket  (clear_bucket),
    .issue         (issue),
    .issue_bucket  (issue_bucket),
    .result_valid  (s2_valid),
    .result_visit  (s2_visit),
    .result_bucket (s2_bucket),
    .next_bucket   (next_bucket),
    .write         (write),
    .alert_valid   (alert_valid),
    .alert_data    (alert_data),
    .alert_restore (alert_restore),
    .again         (again),
    .retire_count  (retire_count),
    .ram_ce        (ram_ce),
    .ram_we        (ram_we),
    .ram_addr      (ram_addr),
    .ram_wdata     (ram_wdata),
    .bypass_data   (bypass_data),
    .push          (push),
    .push_data     (push_data),
    .push_restore  (push_restore),
    .unreserve     (unreserve),
    .visit_done    (visit_done),
    .visit_again   (visit_again),
    .visit_bucket  (done_bucket),
    .retired       (retired),
    .retired_count (retired_count)
  );

  // alert queue
  dcr_alert_queue alert_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .reserve      (issue),
    .unreserve    (unreserve),
    .push         (push),
    .push_data    (push_data),
    .push_restore (push_restore),
    .room         (alert_room),
    .spare        (alert_spare),
    .stalled      (alert_stalled),
    .al_valid     (al_valid),
    .al_ready     (al_ready),
    .al_data      (al_data),
    .al_restore   (al_restore)
  );

endmodule
