// every reset lasts at least 8 cycles (Interface, Resets), and the run starts in one
module reset_rule (
  input  logic       clk,
  input  logic       rst_n,
  output logic       first,
  output logic [3:0] low_cycles
);

  initial first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (rst_n) begin
      low_cycles <= 4'd0;
    end else if (low_cycles != 4'd8) begin
      low_cycles <= low_cycles + 4'd1;
    end
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (low_cycles == 4'd0);
    end
    if (rst_n && low_cycles != 4'd0) begin
      assume (low_cycles == 4'd8);
    end
  end

endmodule
