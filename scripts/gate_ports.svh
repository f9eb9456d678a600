// port groups of dcr_top, in the order of the trace's columns
`define GATE_INPUTS {rst_n, axi_rst_n, gw_valid, gw_data, dc_valid, dc_data, alert_ready, tod, \
  s_axi_awvalid, s_axi_awaddr, s_axi_wvalid, s_axi_wdata, s_axi_wstrb, s_axi_bready, \
  s_axi_arvalid, s_axi_araddr, s_axi_rready, scan_en, scan_in}
`define GATE_OUTPUTS {gw_ready, dc_ready, alert_valid, alert_data, s_axi_awready, s_axi_wready, \
  s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp}
`define GATE_INPUT_BITS 411
`define GATE_OUTPUT_BITS 172
