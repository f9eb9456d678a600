module dcr_scanner
  import dcr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   grant,
  input  logic                   done,
  input  logic                   again,
  input  logic [BUCKET_BITS-1:0] done_bucket,
  input  logic                   spare,
  input  logic                   stalled,
  output logic                   clearing,
  output logic [BUCKET_BITS-1:0] clear_bucket,
  output logic                   clear_done,
  output logic                   visit_req,
  output logic                   visit_urgent,
  output logic [BUCKET_BITS-1:0] visit_bucket
);

  logic [BUCKET_BITS-1:0] bucket;
  logic [2:0]             pace;
  logic [7:0]             due;
  logic                   tick;
  logic                   add_due;
  logic                   take_due;
  logic                   revisit;
  logic [BUCKET_BITS-1:0] revisit_bucket;
  logic                   take_revisit;
  logic [1:0]             owed;
  logic [BUCKET_BITS-1:0] owed_bucket [2];

  // One visit falls due every seven cycles, and the count of owed visits keeps every one up to 255, a whole sweep,
  // so that revisits and events delay visits but lose none. Once the alert port has been stalled long enough to
  // hold the slice's alert queue (stalled), no visit is counted beyond 15, so that a long stall leaves no long debt.
  assign tick = clear_done & (pace == 3'd6);
  assign add_due = tick & (due != 8'd255) & ((due < 8'd15) | ~stalled);

  // A revisit is owed from the cycle its visit reports back, and goes ahead of the next bucket. Two visits can be
  // under way, since the pipeline takes an operation every second cycle and reports it back four cycles after issue,
  // so at most two revisits are ever owed.
  assign revisit = owed[0] | (done & again);
  assign revisit_bucket = owed[0] ? owed_bucket[0] : done_bucket;
  assign take_revisit = grant & revisit;

  // Beside the visits due, the next bucket is visited ahead of the scanner's pace in any slot that no event wants
  // while the alert queue has room to spare. Such a visit does not reduce the count.
  assign visit_req = clear_done & (revisit | (due != 8'd0) | spare);
  assign visit_bucket = revisit ? revisit_bucket : bucket;
  assign take_due = grant & ~revisit & (due != 8'd0);

  // four owed visits put the scanner ahead of events
  assign visit_urgent = due >= 8'd4;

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
      due <= 8'd0;
      bucket <= '0;
    end else begin
      if (tick) begin
        pace <= 3'd0;
      end else if (clear_done) begin
        pace <= pace + 3'd1;
      end
      due <= due + {7'd0, add_due} - {7'd0, take_due};
      if (grant & ~revisit) begin
        bucket <= bucket + 1'b1;
      end
    end
  end

  // owed revisits, oldest first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 2'b00;
    end else begin
      case ({done & again, take_revisit})
        2'b10: owed <= {owed[0], 1'b1};
        2'b01: owed <= {1'b0, owed[1]};
        default: owed <= owed;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case ({done & again, take_revisit, owed})
      4'b1000, 4'b1101: owed_bucket[0] <= done_bucket;
      4'b1001: owed_bucket[1] <= done_bucket;
      4'b0111, 4'b1111: owed_bucket[0] <= owed_bucket[1];
      default: ;
    endcase
    if ({done & again, take_revisit, owed} == 4'b1111) begin
      owed_bucket[1] <= done_bucket;
    end
  end

endmodule
