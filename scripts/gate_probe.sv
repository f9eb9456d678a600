`include "gate_ports.svh"

// Bound into the bench, it writes the ports of dut at every rising clk edge, as the bench's own process sees them:
// the inputs that the edge takes and the outputs from before it.
module gate_probe (
  input logic clk,
  input logic axi_clk,
  input logic rst_n,
  input logic axi_rst_n,
  input logic gw_valid,
  input logic gw_ready,
  input logic [127:0] gw_data,
  input logic dc_valid,
  input logic dc_ready,
  input logic [127:0] dc_data,
  input logic alert_valid,
  input logic alert_ready,
  input logic [127:0] alert_data,
  input logic [63:0] tod,
  input logic s_axi_awvalid,
  input logic s_axi_awready,
  input logic [11:0] s_axi_awaddr,
  input logic s_axi_wvalid,
  input logic s_axi_wready,
  input logic [31:0] s_axi_wdata,
  input logic [3:0] s_axi_wstrb,
  input logic s_axi_bvalid,
  input logic s_axi_bready,
  input logic [1:0] s_axi_bresp,
  input logic s_axi_arvalid,
  input logic s_axi_arready,
  input logic [11:0] s_axi_araddr,
  input logic s_axi_rvalid,
  input logic s_axi_rready,
  input logic [31:0] s_axi_rdata,
  input logic [1:0] s_axi_rresp,
  input logic scan_en,
  input logic [19:0] scan_in
);

  int trace = 0;
  string trace_name;

  initial
    if ($value$plusargs("gate_trace=%s", trace_name)) begin
      trace = $fopen(trace_name, "w");
      if (trace == 0) $fatal(1, "gate_probe: cannot write %s", trace_name);
    end

  always @(posedge clk)
    if (trace != 0) $fwrite(trace, "%b %h %h\n", axi_clk, `GATE_INPUTS, `GATE_OUTPUTS);

  final if (trace != 0) $fclose(trace);

endmodule

bind dcr_top_tb gate_probe probe (.*);
