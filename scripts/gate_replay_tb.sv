`timescale 1ns/1ps
`include "gate_ports.svh"

module gate_replay_tb;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n;
  logic axi_rst_n;
  logic gw_valid;
  logic gw_ready;
  logic [127:0] gw_data;
  logic dc_valid;
  logic dc_ready;
  logic [127:0] dc_data;
  logic alert_valid;
  logic alert_ready;
  logic [127:0] alert_data;
  logic [63:0] tod;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  dcr_top dut (.*);

  // expected outputs, as the bench saw them on the RTL
  logic expect_gw_ready;
  logic expect_dc_ready;
  logic expect_alert_valid;
  logic [127:0] expect_alert_data;
  logic expect_awready;
  logic expect_wready;
  logic expect_bvalid;
  logic [1:0] expect_bresp;
  logic expect_arready;
  logic expect_rvalid;
  logic [31:0] expect_rdata;
  logic [1:0] expect_rresp;

  int errors = 0;
  int unknowns = 0;
  int cycle = 0;

  task automatic compare(string name, logic [127:0] seen, logic [127:0] wanted);
    if (seen === wanted) return;
    if ($isunknown(seen)) unknowns++;
    errors++;
    if (errors > 20) return;
    if ($isunknown(seen)) $display("GATE ERROR [%0d] %s is %0h (unknown), the RTL gave %0h", cycle, name, seen, wanted);
    else $display("GATE ERROR [%0d] %s is %0h, the RTL gave %0h", cycle, name, seen, wanted);
  endtask

  string trace_name;
  int trace;
  int fields;
  int reset_edges = 0;
  bit judged = 1'b0;
  real half = 0.588;
  logic axi_level;
  logic [`GATE_INPUT_BITS-1:0] inputs;
  logic [`GATE_OUTPUT_BITS-1:0] outputs;

  initial begin
    if (!$value$plusargs("trace=%s", trace_name)) $fatal(1, "gate_replay: no +trace given");
    trace = $fopen(trace_name, "r");
    if (trace == 0) $fatal(1, "gate_replay: cannot read %s", trace_name);

    while (!$feof(trace)) begin
      fields = $fscanf(trace, "%b %h %h\n", axi_level, inputs, outputs);
      if (fields != 3) begin
        $display("GATE ERROR [%0d] trace line not read (%0d fields)", cycle, fields);
        errors++;
        break;
      end

      // inputs at the falling edge ahead of the rising one that takes them
      `GATE_INPUTS = inputs;
      {expect_gw_ready, expect_dc_ready, expect_alert_valid, expect_alert_data, expect_awready, expect_wready,
       expect_bvalid, expect_bresp, expect_arready, expect_rvalid, expect_rdata, expect_rresp} = outputs;
      #(half);

      // judged from the fourth edge of the first reset, as in the bench
      if (!rst_n && !axi_rst_n && reset_edges < 4) reset_edges++;
      if (reset_edges == 4) judged = 1'b1;
      if (judged) begin
        compare("gw_ready", gw_ready, expect_gw_ready);
        compare("dc_ready", dc_ready, expect_dc_ready);
        compare("alert_valid", alert_valid, expect_alert_valid);
        compare("s_axi_awready", s_axi_awready, expect_awready);
        compare("s_axi_wready", s_axi_wready, expect_wready);
        compare("s_axi_bvalid", s_axi_bvalid, expect_bvalid);
        compare("s_axi_arready", s_axi_arready, expect_arready);
        compare("s_axi_rvalid", s_axi_rvalid, expect_rvalid);
        if (expect_alert_valid) compare("alert_data", alert_data, expect_alert_data);
        if (expect_bvalid) compare("s_axi_bresp", s_axi_bresp, expect_bresp);
        if (expect_rvalid) begin
          compare("s_axi_rdata", s_axi_rdata, expect_rdata);
          compare("s_axi_rresp", s_axi_rresp, expect_rresp);
        end
      end

      if (errors >= 50) begin
        $display("GATE ERROR stopped after %0d mismatches", errors);
        break;
      end

      clk = 1'b1;
      axi_clk = axi_level;
      #(half);
      clk = 1'b0;
      cycle++;
    end

    if (!judged) begin
      $display("GATE ERROR the trace never held both resets for four edges");
      errors++;
    end
    $display("gate summary: %0d cycles, %0d mismatches, %0d of them unknown", cycle, errors, unknowns);
    if (errors == 0 && cycle > 0) $display("GATE PASS");
    else $display("GATE FAIL");
    $finish;
  end

endmodule
