module dcr_scanner
  import dcr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   grant,
  input  logic                   done,
  input  logic                   again,
  input  logic                   held,
  output logic                   clearing,
  output logic [BUCKET_BITS-1:0] clear_bucket,
  output logic                   clear_done,
  output logic                   visit_req,
  output logic                   visit_urgent,
  output logic [BUCKET_BITS-1:0] visit_bucket
);

  logic                   busy;
  logic                   revisit;
  logic [BUCKET_BITS-1:0] bucket;
  logic [2:0]             pace;
  logic [8:0]             due;
  logic                   revisit_debt;
  logic                   keep_all;
  logic                   tick;
  logic                   add_due;
  logic                   take_due;
  logic                   owe_revisit;
  logic                   advance;

  // one visit falls due every seven cycles, so that a sweep stays within
  // 2,048 cycles while events hold the slots ahead of up to three owed visits.
  // From 15 owed visits up, a tick is kept only while a revisit is owed or
  // under way, or has been since the count was last below 15, and the alert
  // room does not hold the slots (held): a debt that revisits build is
  // repaid in full, one that an alert stall builds stops at 15. The count
  // stops at 511, which only revisits of full buckets sustained over
  // several sweeps reach.
  assign tick = clear_done & (pace == 3'd6);
  assign keep_all = (revisit | revisit_debt) & ~held;
  assign add_due = tick & ((due < 9'd15) | keep_all) & (due != 9'd511);

  // the next visit may issue in the cycle its predecessor reports back
  assign owe_revisit = done ? again : revisit;
  assign advance = done & ~again;
  assign visit_bucket = advance ? bucket + 1'b1 : bucket;
  assign visit_req = clear_done & (~busy | done) & (owe_revisit | (due != 9'd0));
  assign take_due = grant & ~owe_revisit;

  // four owed visits put the scanner ahead of events
  assign visit_urgent = due >= 9'd4;

  // table clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_bucket <= '0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_bucket <= clear_bucket + 1'b1;
      if (clear_bucket == BUCKET_BITS'(BUCKETS - 1)) begin
        clearing <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  // visit pacing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace <= 3'd0;
      due <= 9'd0;
      revisit_debt <= 1'b0;
      busy <= 1'b0;
      revisit <= 1'b0;
      bucket <= '0;
    end else begin
      if (tick) begin
        pace <= 3'd0;
      end else if (clear_done) begin
        pace <= pace + 3'd1;
      end
      due <= due + {8'd0, add_due} - {8'd0, take_due};
      revisit_debt <= (revisit_debt | revisit) & (due >= 9'd15);
      if (grant) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
      if (done) begin
        revisit <= again;
        bucket <= visit_bucket;
      end
    end
  end

endmodule
