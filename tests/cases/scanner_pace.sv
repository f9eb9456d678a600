module scanner_pace (
  input logic clk,
  input logic rst_n,
  input logic grant,
  input logic done,
  input logic again
);

  logic first;

  initial first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  logic       clearing [2];
  logic [7:0] clear_bucket [2];
  logic       clear_done [2];
  logic       visit_req [2];
  logic       visit_urgent [2];
  logic [7:0] visit_bucket [2];

  dcr_scanner original (
    .clk, .rst_n, .grant, .done, .again, .clearing (clearing[0]), .clear_bucket (clear_bucket[0]),
    .clear_done (clear_done[0]), .visit_req (visit_req[0]), .visit_urgent (visit_urgent[0]),
    .visit_bucket (visit_bucket[0])
  );

  // with pace bit 2 inverted into its adder, the pace runs 0, 5, 2, 7, 4, 1, 6, and a visit still falls due on every
  // seventh cycle
  dcr_scanner_changed changed (
    .clk, .rst_n, .grant, .done, .again, .clearing (clearing[1]), .clear_bucket (clear_bucket[1]),
    .clear_done (clear_done[1]), .visit_req (visit_req[1]), .visit_urgent (visit_urgent[1]),
    .visit_bucket (visit_bucket[1])
  );

  // both leave one reset together
  always_comb begin
    if (first) begin
      assume (!rst_n);
    end else begin
      assert (clearing[0] == clearing[1] && clear_bucket[0] == clear_bucket[1] && clear_done[0] == clear_done[1]);
      assert (visit_req[0] == visit_req[1] && visit_urgent[0] == visit_urgent[1]);
      assert (visit_bucket[0] == visit_bucket[1]);
    end
  end

endmodule
