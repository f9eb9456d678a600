module station_pick
  import dcr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  up_valid,
  input  logic [ALERT_BITS-1:0] up_data,
  input  logic                  up_restore,
  input  logic                  local_valid,
  input  logic [ALERT_BITS-1:0] local_data,
  input  logic                  local_restore,
  input  logic                  out_ready
);

  logic first;

  initial first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  logic                  up_ready [2];
  logic                  local_ready [2];
  logic                  out_valid [2];
  logic                  out_select [2];
  logic [ALERT_BITS-1:0] out_data [2];
  logic                  out_restore [2];

  // the west end's station, as station_0 of the top
  dcr_alert_station #(.LOCALS(1), .PATCH(1'b1), .SLICE(2'd0)) original (
    .clk, .rst_n, .up_valid, .up_ready (up_ready[0]), .up_data, .up_restore, .local_valid,
    .local_ready (local_ready[0]), .local_data, .local_restore, .out_valid (out_valid[0]),
    .out_select (out_select[0]), .out_ready, .out_data (out_data[0]), .out_restore (out_restore[0])
  );

  dcr_alert_station_changed #(.LOCALS(1), .PATCH(1'b1), .SLICE(2'd0)) changed (
    .clk, .rst_n, .up_valid, .up_ready (up_ready[1]), .up_data, .up_restore, .local_valid,
    .local_ready (local_ready[1]), .local_data, .local_restore, .out_valid (out_valid[1]),
    .out_select (out_select[1]), .out_ready, .out_data (out_data[1]), .out_restore (out_restore[1])
  );

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end else begin
      assert (up_ready[0] == up_ready[1] && local_ready[0] == local_ready[1]);
      assert (out_valid[0] == out_valid[1] && out_select[0] == out_select[1]);
      assert (out_data[0] == out_data[1] && out_restore[0] == out_restore[1]);
    end
  end

endmodule
