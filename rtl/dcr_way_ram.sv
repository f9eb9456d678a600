module dcr_way_ram
  import dcr_pkg::*;
(
  input  logic                   clk,
  input  logic                   ce,
  input  logic                   we,
  input  logic [BUCKET_BITS-1:0] addr,
  input  logic [ENTRY_BITS-1:0]  wdata,
  output logic [ENTRY_BITS-1:0]  rdata
);

  fakeram_256x128 macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
