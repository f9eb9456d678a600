`timescale 1ns/1ps

// four-state check: after reset no control output of dcr_top may be unknown
module dcr_xcheck_tb;

  localparam real CLK_PERIOD = 1.176;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic gw_valid = 1'b0;
  logic gw_ready;
  logic [127:0] gw_data = '0;
  logic dc_valid = 1'b0;
  logic dc_ready;
  logic [127:0] dc_data = '0;
  logic alert_valid;
  logic alert_ready = 1'b1;
  logic [127:0] alert_data;
  logic [63:0] tod = '0;

  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  int errors = 0;
  bit checking = 1'b0;
  logic [31:0] status;

  dcr_top dut (.*);

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(CLK_PERIOD) axi_clk = ~axi_clk;

  always @(posedge clk) begin
    tod <= tod + 64'd1;
  end

  // control outputs
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(gw_ready) || $isunknown(dc_ready) || $isunknown(alert_valid) || $isunknown(scan_out)) begin
        errors++;
        $display("XCHECK unknown clk-domain control output at %0t ns: gw_ready=%b dc_ready=%b alert_valid=%b scan_out=%b",
                 $time, gw_ready, dc_ready, alert_valid, scan_out);
      end
      if ($isunknown(s_axi_awready) || $isunknown(s_axi_wready) || $isunknown(s_axi_bvalid) ||
          $isunknown(s_axi_arready) || $isunknown(s_axi_rvalid)) begin
        errors++;
        $display("XCHECK unknown AXI control output at %0t ns: aw=%b w=%b b=%b ar=%b r=%b", $realtime, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid);
      end
      if (alert_valid === 1'b1 && $isunknown(alert_data)) begin
        errors++;
        $display("XCHECK unknown alert_data with alert_valid at %0t ns", $realtime);
      end
      if (s_axi_rvalid === 1'b1 && ($isunknown(s_axi_rdata) || $isunknown(s_axi_rresp))) begin
        errors++;
        $display("XCHECK unknown read data with rvalid at %0t ns", $realtime);
      end
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge axi_clk);
    s_axi_awaddr <= address;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hf;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    do @(posedge axi_clk); while (!(s_axi_awready && s_axi_wready));
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    do @(posedge axi_clk); while (!s_axi_bvalid);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge axi_clk);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    do @(posedge axi_clk); while (!s_axi_arready);
    s_axi_arvalid <= 1'b0;
    while (!s_axi_rvalid) @(posedge axi_clk);
    data = s_axi_rdata;
  endtask

  task automatic send(input bit drop_copy, input logic [47:0] key, input logic [3:0] kind, input logic [27:0] seq);
    logic [127:0] event_word;
    event_word = '0;
    event_word[47:0] = key;
    event_word[51:48] = kind;
    event_word[85:58] = seq;
    event_word[105:86] = 20'd100;
    if (drop_copy) begin
      dc_data <= event_word;
      dc_valid <= 1'b1;
      do @(posedge clk); while (!dc_ready);
      dc_valid <= 1'b0;
    end else begin
      gw_data <= event_word;
      gw_valid <= 1'b1;
      do @(posedge clk); while (!gw_ready);
      gw_valid <= 1'b0;
    end
  endtask

  initial begin
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    checking = 1'b1;
    repeat (100) @(posedge clk);
    axi_write(12'h004, 32'h1);
    status = '0;
    while (status[0] !== 1'b1) begin
      axi_read(12'h008, status);
    end
    for (int i = 0; i < 8; i++) begin
      send(1'b0, 48'h100 + 48'(i), 4'd1, 28'(i));
      send(1'b1, 48'h100 + 48'(i), 4'd1, 28'(i));
    end
    repeat (400) @(posedge clk);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown outputs", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("XCHECK FAIL watchdog");
    $finish;
  end

endmodule
