module formal_clocks (
  output reg clk,
  output reg axi_clk
);

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
  end

  // axi_clk is clk divided by two and rises with it
  always @($global_clock) begin
    clk <= !clk;
    if (!clk) begin
      axi_clk <= !axi_clk;
    end
  end

endmodule
