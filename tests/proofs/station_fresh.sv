module station_fresh
  import dcr_pkg::*;
#(
  parameter int LOCALS = 2
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              up_valid,
  input  logic [ALERT_BITS-1:0]             up_data,
  input  logic                              up_restore,
  input  logic [LOCALS-1:0]                 local_valid,
  input  logic [LOCALS-1:0][ALERT_BITS-1:0] local_data,
  input  logic [LOCALS-1:0]                 local_restore,
  input  logic                              out_ready
);

  logic       first;
  logic [3:0] low_cycles;

  reset_rule rule (.clk, .rst_n, .first, .low_cycles);

  logic                  up_ready [2];
  logic [LOCALS-1:0]     local_ready [2];
  logic                  out_valid [2];
  logic                  out_select [2];
  logic [ALERT_BITS-1:0] out_data [2];
  logic                  out_restore [2];

  dcr_alert_station #(.LOCALS(LOCALS), .PATCH(1'b1), .SLICE(2'd1), .SELECT_COPY(1'b1)) original (
    .clk, .rst_n, .up_valid, .up_ready (up_ready[0]), .up_data, .up_restore, .local_valid,
    .local_ready (local_ready[0]), .local_data, .local_restore, .out_valid (out_valid[0]),
    .out_select (out_select[0]), .out_ready, .out_data (out_data[0]), .out_restore (out_restore[0])
  );

  dcr_alert_station_removed #(.LOCALS(LOCALS), .PATCH(1'b1), .SLICE(2'd1), .SELECT_COPY(1'b1)) changed (
    .clk, .rst_n, .up_valid, .up_ready (up_ready[1]), .up_data, .up_restore, .local_valid,
    .local_ready (local_ready[1]), .local_data, .local_restore, .out_valid (out_valid[1]),
    .out_select (out_select[1]), .out_ready, .out_data (out_data[1]), .out_restore (out_restore[1])
  );

  // every source holds valid and data until its transfer
  logic                                up_waiting;
  logic [ALERT_BITS:0]                 up_held;
  logic [LOCALS-1:0]                   local_waiting;
  logic [LOCALS-1:0][ALERT_BITS:0]     local_held;

  always_ff @(posedge clk) begin
    up_waiting <= rst_n && up_valid && !up_ready[0];
    up_held <= {up_restore, up_data};
    for (int i = 0; i < LOCALS; i++) begin
      local_waiting[i] <= rst_n && local_valid[i] && !local_ready[0][i];
      local_held[i] <= {local_restore[i], local_data[i]};
    end
  end

  always_comb begin
    if (!first && up_waiting) begin
      assume (up_valid && {up_restore, up_data} == up_held);
    end
    for (int i = 0; i < LOCALS; i++) begin
      if (!first && local_waiting[i]) begin
        assume (local_valid[i] && {local_restore[i], local_data[i]} == local_held[i]);
      end
    end
  end

  // both start from the same power-up state
  always_comb begin
    if (first) begin
      assume (original.ready == changed.ready && original.last == changed.last);
      assume (original.skid_valid == changed.skid_valid && original.skid_word == changed.skid_word);
      assume (original.out_valid == changed.out_valid && original.out_word == changed.out_word);
      assume (original.select_copy.valid_copy == changed.select_copy.valid_copy);
    end
  end

  // the ports, with the alert counting only while out_valid is high
  always_comb begin
    assert (up_ready[0] == up_ready[1] && local_ready[0] == local_ready[1]);
    assert (out_valid[0] == out_valid[1] && out_select[0] == out_select[1]);
    if (out_valid[0]) begin
      assert (out_data[0] == out_data[1] && out_restore[0] == out_restore[1]);
    end
  end

endmodule
