module dcr_steer
  import dcr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [1:0]                   in_valid,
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

  logic [SLICES-1:0][3:0] credit;
  logic [SLICES-1:0]      has_credit;
  logic [1:0][1:0]        target;
  logic [1:0]             eligible;
  logic                   last_dc;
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

  // alternate when both streams can go
  assign in_ready[0] = eligible[0] & (~eligible[1] | last_dc);
  assign in_ready[1] = eligible[1] & ~in_ready[0];
  assign pick_dc = in_ready[1];
  assign launch = |in_ready;
  assign launch_slice = target[pick_dc];
  assign pick_hash = in_hash[pick_dc];

  for (genvar i = 0; i < SLICES; i++) begin : slice
    assign has_credit[i] = (credit[i] != 4'd0);
    assign spend[i] = launch & (launch_slice == 2'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[i] <= 4'(SLICE_CREDITS);
      end else begin
        credit[i] <= credit[i] - {3'd0, spend[i]} + {3'd0, ev_credit[i]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_dc <= 1'b0;
      ev_valid <= '0;
    end else begin
      if (launch) begin
        last_dc <= pick_dc;
      end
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
