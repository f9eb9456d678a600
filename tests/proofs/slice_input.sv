module slice_input
  import dcr_pkg::*;
(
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
  input  logic [TIME_BITS-1:0]    time_now,
  input  logic [TIME_BITS-1:0]    age_threshold,
  input  logic                    al_ready
);

  logic       first;
  logic [3:0] low_cycles;

  reset_rule rule (.clk, .rst_n, .first, .low_cycles);

  logic                  ev_credit [2];
  logic                  clear_done [2];
  logic                  retired [2];
  logic [2:0]            retired_count [2];
  logic                  al_valid [2];
  logic                  al_restore [2];
  logic [ALERT_BITS-1:0] al_data [2];
  logic [3:0]            scan_out [2];

  dcr_slice original (
    .clk, .rst_n, .ev_valid, .ev_side, .ev_type, .ev_session, .ev_qty, .ev_key, .ev_bucket, .ev_tag,
    .ev_credit (ev_credit[0]), .time_now, .age_threshold, .clear_done (clear_done[0]), .retired (retired[0]),
    .retired_count (retired_count[0]), .al_valid (al_valid[0]), .al_ready, .al_restore (al_restore[0]),
    .al_data (al_data[0]), .scan_en (1'b0), .scan_in (4'd0), .scan_out (scan_out[0])
  );

  dcr_slice_removed changed (
    .clk, .rst_n, .ev_valid, .ev_side, .ev_type, .ev_session, .ev_qty, .ev_key, .ev_bucket, .ev_tag,
    .ev_credit (ev_credit[1]), .time_now, .age_threshold, .clear_done (clear_done[1]), .retired (retired[1]),
    .retired_count (retired_count[1]), .al_valid (al_valid[1]), .al_ready, .al_restore (al_restore[1]),
    .al_data (al_data[1]), .scan_en (1'b0), .scan_in (4'd0), .scan_out (scan_out[1])
  );

  // the top sends at most sixteen events beyond the credits it has had back
  logic [4:0] outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 5'd0;
    end else begin
      outstanding <= outstanding + 5'(ev_valid) - 5'(ev_credit[0]);
    end
  end

  always_comb begin
    if (rst_n && ev_valid) begin
      assume (outstanding < 5'(SLICE_CREDITS));
    end
  end

  // the ports after the first edge of the reset, with alert data and retire counts only while they are valid. An
  // event taken into the input queue leaves it only after the table clear, 256 cycles on, so the queue's head is
  // compared too, out of reset
  always_comb begin
    if (rst_n) begin
      assert (original.head_valid == changed.head_valid);
      if (original.head_valid) begin
        assert (original.head_event == changed.head_event);
      end
    end
    if (!first) begin
      assert (ev_credit[0] == ev_credit[1] && clear_done[0] == clear_done[1]);
      assert (retired[0] == retired[1] && al_valid[0] == al_valid[1] && scan_out[0] == scan_out[1]);
      if (retired[0]) begin
        assert (retired_count[0] == retired_count[1]);
      end
      if (al_valid[0]) begin
        assert (al_data[0] == al_data[1] && al_restore[0] == al_restore[1]);
      end
    end
  end

endmodule
