module dcr_steer
  import dcr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [1:0]                   in_valid,
  input  logic [1:0]                   in_queued,
  output logic [1:0]                   in_ready,
  input  logic [1:0][KEY_BITS-1:0]     in_key,
  input  logic [1:0][3:0]              in_type,
  input  logic [1:0][SESSION_BITS-1:0] in_session,
  input  logic [1:0][QTY_BITS-1:0]     in_qty,
  input  logic [1:0][KEY_BITS-1:0]     in_hash,
  input  logic [SLICES-1:0]            ev_credit,
  output logic [SLICES-1:0]            ev_valid,
  output logic                         ev_side,
  output logic [3:0]                   ev_type,
  output logic [SESSION_BITS-1:0]      ev_session,
  output logic [QTY_BITS-1:0]          ev_qty,
  output logic [KEY_BITS-1:0]          ev_key,
  output logic [BUCKET_BITS-1:0]       ev_bucket,
  output logic [TAG_BITS-1:0]          ev_tag
);

  localparam int CREDIT_BITS = $clog2(SLICE_CREDITS + 1);

  logic [SLICES-1:0][CREDIT_BITS-1:0] credit;
  logic [SLICES-1:0]      has_credit;
  logic [1:0][1:0]        target;
  logic [1:0]             eligible;
  logic                   pick_dc;
  logic                   launch;
  logic [1:0]             launch_slice;
  logic [SLICES-1:0]      spend;
  // the slice bits of the hash go only into ev_valid
  // verilator lint_off UNUSEDSIGNAL
  logic [KEY_BITS-1:0]    pick_hash;
  // verilator lint_on UNUSEDSIGNAL

  // stream 0 is the gateway, stream 1 the drop copy
  for (genvar s = 0; s < 2; s++) begin : stream
    assign target[s] = in_hash[s][KEY_BITS-1 -: 2];
    assign eligible[s] = in_valid[s] & has_credit[target[s]];
  end

  // merged order: the side of every event queued in an ingress buffer, oldest first. Both
  // ingress pipelines take the same number of cycles, so queueing order is acceptance order,
  // and a pair queued in one cycle goes gateway first
  logic [7:0] order;
  logic [2:0] order_head;
  logic [2:0] order_tail;
  logic [3:0] order_count;
  logic       order_valid;
  logic [1:0] pushes;

  assign order_valid = (order_count != 4'd0);
  assign pick_dc = order[order_head];
  assign in_ready[0] = order_valid & ~pick_dc & eligible[0];
  assign in_ready[1] = order_valid & pick_dc & eligible[1];
  assign pushes = {1'b0, in_queued[0]} + {1'b0, in_queued[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= 3'd0;
      order_tail <= 3'd0;
      order_count <= 4'd0;
    end else begin
      order_head <= order_head + {2'd0, launch};
      order_tail <= order_tail + {1'b0, pushes};
      order_count <= order_count + {2'd0, pushes} - {3'd0, launch};
    end
  end

  always_ff @(posedge clk) begin
    if (in_queued[0]) begin
      order[order_tail] <= 1'b0;
    end
    if (in_queued[1]) begin
      order[order_tail + {2'd0, in_queued[0]}] <= 1'b1;
    end
  end
  assign launch = |in_ready;
  assign launch_slice = target[pick_dc];
  assign pick_hash = in_hash[pick_dc];

  for (genvar i = 0; i < SLICES; i++) begin : slice
    assign has_credit[i] = (credit[i] != '0);
    assign spend[i] = launch & (launch_slice == 2'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[i] <= CREDIT_BITS'(SLICE_CREDITS);
      end else begin
        credit[i] <= credit[i] - CREDIT_BITS'(spend[i]) + CREDIT_BITS'(ev_credit[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid <= '0;
    end else begin
      ev_valid <= spend;
    end
  end

  // shared fields follow the selected stream every cycle, and only ev_valid marks an event
  always_ff @(posedge clk) begin
    ev_side <= pick_dc;
    ev_type <= in_type[pick_dc];
    ev_session <= in_session[pick_dc];
    ev_qty <= in_qty[pick_dc];
    ev_key <= in_key[pick_dc];
    ev_bucket <= pick_hash[TAG_BITS +: BUCKET_BITS];
    ev_tag <= pick_hash[TAG_BITS-1:0];
  end

endmodule
