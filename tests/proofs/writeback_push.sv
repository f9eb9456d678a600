module writeback_push
  import dcr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            clearing,
  input  logic [BUCKET_BITS-1:0]          clear_bucket,
  input  logic                            issue,
  input  logic [BUCKET_BITS-1:0]          issue_bucket,
  input  logic                            result_visit,
  input  logic [BUCKET_BITS-1:0]          result_bucket,
  input  logic [3:0][ENTRY_BITS-1:0]      next_bucket,
  input  logic                            write,
  input  logic                            alert_valid,
  input  logic [ALERT_BITS-1:0]           alert_data,
  input  logic                            alert_restore,
  input  logic                            again,
  input  logic [2:0]                      retire_count,
  input  logic                            al_ready
);

  logic       first;
  logic [3:0] low_cycles;

  reset_rule rule (.clk, .rst_n, .first, .low_cycles);

  // operation stages of the slice, the source of result_valid
  logic s0_valid;
  logic s1_valid;
  logic s2_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s0_valid <= issue;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
    end
  end

  // write-back and alert queue, original and changed
  logic                       ram_ce [2];
  logic                       ram_we [2];
  logic [BUCKET_BITS-1:0]     ram_addr [2];
  logic [3:0][ENTRY_BITS-1:0] ram_wdata [2];
  logic [3:0][ENTRY_BITS-1:0] bypass_data [2];
  logic                       push [2];
  logic [ALERT_BITS-1:0]      push_data [2];
  logic                       push_restore [2];
  logic                       unreserve [2];
  logic                       visit_done [2];
  logic                       visit_again [2];
  logic                       retired [2];
  logic [2:0]                 retired_count [2];
  logic                       room [2];
  logic                       al_valid [2];
  logic [ALERT_BITS-1:0]      al_data [2];
  logic                       al_restore [2];

  dcr_writeback_original #(.WAYS(4)) original (
    .clk, .rst_n, .clearing, .clear_bucket, .issue, .issue_bucket, .result_valid (s2_valid), .result_visit,
    .result_bucket, .next_bucket, .write, .alert_valid, .alert_data, .alert_restore, .again, .retire_count,
    .ram_ce (ram_ce[0]), .ram_we (ram_we[0]), .ram_addr (ram_addr[0]), .ram_wdata (ram_wdata[0]),
    .bypass_data (bypass_data[0]), .push (push[0]), .push_data (push_data[0]), .push_restore (push_restore[0]),
    .unreserve (unreserve[0]), .visit_done (visit_done[0]), .visit_again (visit_again[0]), .retired (retired[0]),
    .retired_count (retired_count[0])
  );

  dcr_writeback #(.WAYS(4)) changed (
    .clk, .rst_n, .clearing, .clear_bucket, .issue, .issue_bucket, .result_valid (s2_valid), .result_visit,
    .result_bucket, .next_bucket, .write, .alert_valid, .alert_data, .alert_restore, .again, .retire_count,
    .ram_ce (ram_ce[1]), .ram_we (ram_we[1]), .ram_addr (ram_addr[1]), .ram_wdata (ram_wdata[1]),
    .bypass_data (bypass_data[1]), .push (push[1]), .push_data (push_data[1]), .push_restore (push_restore[1]),
    .unreserve (unreserve[1]), .visit_done (visit_done[1]), .visit_again (visit_again[1]), .retired (retired[1]),
    .retired_count (retired_count[1])
  );

  dcr_alert_queue queue_original (
    .clk, .rst_n, .reserve (issue), .unreserve (unreserve[0]), .push (push[0]), .push_data (push_data[0]),
    .push_restore (push_restore[0]), .room (room[0]), .al_valid (al_valid[0]), .al_ready, .al_data (al_data[0]),
    .al_restore (al_restore[0])
  );

  dcr_alert_queue queue_changed (
    .clk, .rst_n, .reserve (issue), .unreserve (unreserve[1]), .push (push[1]), .push_data (push_data[1]),
    .push_restore (push_restore[1]), .room (room[1]), .al_valid (al_valid[1]), .al_ready, .al_data (al_data[1]),
    .al_restore (al_restore[1])
  );

  // the slice issues only with room in its alert queue
  always_comb begin
    if (issue) begin
      assume (room[0]);
    end
  end

  // both start from the same power-up state
  always_comb begin
    if (first) begin
      assume (original.ram_zero == changed.ram_zero);
      assume (original.op_done == changed.op_done);
      assume (original.written == changed.written);
      assume (ram_ce[0] == ram_ce[1] && ram_we[0] == ram_we[1] && ram_addr[0] == ram_addr[1]);
      assume (push[0] == push[1] && push_data[0] == push_data[1] && push_restore[0] == push_restore[1]);
      assume (visit_done[0] == visit_done[1] && visit_again[0] == visit_again[1]);
      assume (retired[0] == retired[1] && retired_count[0] == retired_count[1]);
      assume (queue_original.write_ptr == queue_changed.write_ptr);
      assume (queue_original.read_ptr == queue_changed.read_ptr);
      assume (queue_original.stored_count == queue_changed.stored_count);
      assume (queue_original.committed == queue_changed.committed);
      assume (al_valid[0] == al_valid[1] && al_data[0] == al_data[1] && al_restore[0] == al_restore[1]);
      for (int i = 0; i < SLICE_ALERT_DEPTH - 1; i++) begin
        assume (queue_original.slot[i] == queue_changed.slot[i]);
      end
    end
  end

  // what the rest of the slice and its ports see. Alert data counts only while al_valid is high
  always_comb begin
    assert (ram_ce[0] == ram_ce[1] && ram_we[0] == ram_we[1] && ram_addr[0] == ram_addr[1]);
    assert (ram_wdata[0] == ram_wdata[1] && bypass_data[0] == bypass_data[1]);
    assert (visit_done[0] == visit_done[1] && visit_again[0] == visit_again[1]);
    assert (retired[0] == retired[1] && retired_count[0] == retired_count[1]);
    assert (room[0] == room[1] && al_valid[0] == al_valid[1]);
    if (al_valid[0]) begin
      assert (al_data[0] == al_data[1] && al_restore[0] == al_restore[1]);
    end
  end

  // invariants for the induction. push may differ only right after the first cycle of a reset
  always_comb begin
    if (low_cycles != 4'd1) begin
      assert (push[0] == push[1]);
    end
    assert (unreserve[0] == unreserve[1] || !rst_n);
    assert (push_data[0] == push_data[1] && push_restore[0] == push_restore[1]);
    assert (queue_original.write_ptr == queue_changed.write_ptr);
    assert (queue_original.read_ptr == queue_changed.read_ptr);
    assert (queue_original.stored_count == queue_changed.stored_count);
    assert (queue_original.committed == queue_changed.committed);
    if (!first) begin
      assert (queue_original.committed == 4'(s0_valid) + 4'(s1_valid) + 4'(s2_valid) + 4'(original.op_done)
              + 4'(queue_original.stored_count) + 4'(al_valid[0]));
      assert (queue_original.committed <= 4'(SLICE_ALERT_DEPTH));
      assert (queue_original.read_ptr < 3'(SLICE_ALERT_DEPTH - 1));
      assert (queue_original.write_ptr
              == 3'((int'(queue_original.read_ptr) + int'(queue_original.stored_count)) % (SLICE_ALERT_DEPTH - 1)));
    end
    for (int i = 0; i < SLICE_ALERT_DEPTH - 1; i++) begin
      if (3'((i + SLICE_ALERT_DEPTH - 1 - int'(queue_original.read_ptr)) % (SLICE_ALERT_DEPTH - 1))
          < queue_original.stored_count) begin
        assert (queue_original.slot[i] == queue_changed.slot[i]);
      end
    end
  end

endmodule
