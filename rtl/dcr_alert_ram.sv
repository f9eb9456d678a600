module dcr_alert_ram (
  input  logic         clk,
  input  logic         wen,
  input  logic [6:0]   waddr,
  input  logic [127:0] wdata,
  input  logic         ren,
  input  logic [6:0]   raddr,
  output logic [127:0] rdata
);

  // low and high halves of each alert side by side
  for (genvar half = 0; half < 2; half++) begin : bank
    fakeregfile_128x64 macro (
      .rdata_out (rdata[64*half +: 64]),
      .raddr_in  (raddr),
      .ren_in    (ren),
      .rclk      (clk),
      .waddr_in  (waddr),
      .wdata_in  (wdata[64*half +: 64]),
      .wmask_in  ({64{1'b1}}),
      .wen_in    (wen),
      .wclk      (clk)
    );
  end

endmodule
