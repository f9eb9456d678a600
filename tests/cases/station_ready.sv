module station_ready
  import dcr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  local_valid,
  input  logic [ALERT_BITS-1:0] local_data,
  input  logic                  local_restore,
  input  logic                  out_ready
);

  logic first;
  logic was_reset;

  initial first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    was_reset <= !rst_n;
  end

  logic                  up_ready [2];
  logic                  local_ready [2];
  logic                  out_valid [2];
  logic                  out_select [2];
  logic [ALERT_BITS-1:0] out_data [2];
  logic                  out_restore [2];

  // the station at the head of the east bus, as station_3 of the top, with no upstream
  dcr_alert_station #(.LOCALS(1), .PATCH(1'b1), .SLICE(2'd3)) original (
    .clk, .rst_n, .up_valid (1'b0), .up_ready (up_ready[0]), .up_data ('0), .up_restore (1'b0), .local_valid,
    .local_ready (local_ready[0]), .local_data, .local_restore, .out_valid (out_valid[0]),
    .out_select (out_select[0]), .out_ready, .out_data (out_data[0]), .out_restore (out_restore[0])
  );

  dcr_alert_station_changed #(.LOCALS(1), .PATCH(1'b1), .SLICE(2'd3)) changed (
    .clk, .rst_n, .up_valid (1'b0), .up_ready (up_ready[1]), .up_data ('0), .up_restore (1'b0), .local_valid,
    .local_ready (local_ready[1]), .local_data, .local_restore, .out_valid (out_valid[1]),
    .out_select (out_select[1]), .out_ready, .out_data (out_data[1]), .out_restore (out_restore[1])
  );

  // the slice's alert queue shares the station's reset, so its valid flag is low in the cycle after any reset edge
  always_comb begin
    if (first) begin
      assume (!rst_n);
    end else begin
      if (was_reset) begin
        assume (!local_valid);
      end
      assert (up_ready[0] == up_ready[1] && local_ready[0] == local_ready[1]);
      assert (out_valid[0] == out_valid[1] && out_select[0] == out_select[1]);
      assert (out_data[0] == out_data[1] && out_restore[0] == out_restore[1]);
    end
  end

endmodule
