module dcr_seq_ram
  import dcr_pkg::*;
(
  input  logic                    clk,
  input  logic                    ce,
  input  logic                    we,
  input  logic [SESSION_BITS-1:0] addr,
  input  logic [SEQ_BITS-1:0]     wdata,
  output logic [SEQ_BITS-1:0]     rdata
);

  fakeram7_64x28 macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
