`timescale 1ns / 1ps

module dcr_top_scan_tb;
  localparam int CHAINS = 20;
  `include "scan_shift.svh"

  // both clocks have the same period in the shift mode
  dcr_top dut (
    .clk(clk),
    .axi_clk(clk),
    .rst_n(1'b0),
    .axi_rst_n(1'b0),
    .gw_valid(1'b0),
    .gw_ready(),
    .gw_data('0),
    .dc_valid(1'b0),
    .dc_ready(),
    .dc_data('0),
    .alert_valid(),
    .alert_ready(1'b0),
    .alert_data(),
    .tod('0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr('0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata('0),
    .s_axi_wstrb('0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr('0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
endmodule
