module regs_read (
  input logic                 rst_n,
  input logic                 axi_rst_n,
  input logic                 s_axi_awvalid,
  input logic [11:0]          s_axi_awaddr,
  input logic                 s_axi_wvalid,
  input logic [31:0]          s_axi_wdata,
  input logic [3:0]           s_axi_wstrb,
  input logic                 s_axi_bready,
  input logic                 s_axi_arvalid,
  input logic [11:0]          s_axi_araddr,
  input logic                 s_axi_rready,
  input logic [3:0]           clear_done,
  input logic                 gw_accepted,
  input logic                 dc_accepted,
  input logic                 alert_sent,
  input logic                 seq_alert,
  input logic                 table_full_alert,
  input logic                 aged_alert,
  input logic [3:0]           retired,
  input logic [3:0][2:0]      retired_count
);

  logic clk;
  logic axi_clk;
  logic first;

  initial first = 1'b1;

  formal_clocks clocks (.clk, .axi_clk);

  always_ff @(posedge axi_clk) begin
    first <= 1'b0;
  end

  logic        awready [2];
  logic        wready [2];
  logic        bvalid [2];
  logic [1:0]  bresp [2];
  logic        arready [2];
  logic        rvalid [2];
  logic [31:0] rdata [2];
  logic [1:0]  rresp [2];
  logic [15:0] age_threshold [2];
  logic [47:0] seed [2];
  logic [5:0]  time_scale [2];
  logic        accept_enable [2];

  dcr_regs original (
    .clk, .rst_n, .axi_clk, .axi_rst_n, .s_axi_awvalid, .s_axi_awready (awready[0]), .s_axi_awaddr, .s_axi_wvalid,
    .s_axi_wready (wready[0]), .s_axi_wdata, .s_axi_wstrb, .s_axi_bvalid (bvalid[0]), .s_axi_bready,
    .s_axi_bresp (bresp[0]), .s_axi_arvalid, .s_axi_arready (arready[0]), .s_axi_araddr, .s_axi_rvalid (rvalid[0]),
    .s_axi_rready, .s_axi_rdata (rdata[0]), .s_axi_rresp (rresp[0]), .clear_done, .gw_accepted, .dc_accepted,
    .alert_sent, .seq_alert, .table_full_alert, .aged_alert, .retired, .retired_count,
    .age_threshold (age_threshold[0]), .seed (seed[0]), .time_scale (time_scale[0]),
    .accept_enable (accept_enable[0])
  );

  dcr_regs_changed changed (
    .clk, .rst_n, .axi_clk, .axi_rst_n, .s_axi_awvalid, .s_axi_awready (awready[1]), .s_axi_awaddr, .s_axi_wvalid,
    .s_axi_wready (wready[1]), .s_axi_wdata, .s_axi_wstrb, .s_axi_bvalid (bvalid[1]), .s_axi_bready,
    .s_axi_bresp (bresp[1]), .s_axi_arvalid, .s_axi_arready (arready[1]), .s_axi_araddr, .s_axi_rvalid (rvalid[1]),
    .s_axi_rready, .s_axi_rdata (rdata[1]), .s_axi_rresp (rresp[1]), .clear_done, .gw_accepted, .dc_accepted,
    .alert_sent, .seq_alert, .table_full_alert, .aged_alert, .retired, .retired_count,
    .age_threshold (age_threshold[1]), .seed (seed[1]), .time_scale (time_scale[1]),
    .accept_enable (accept_enable[1])
  );

  // a master holds s_axi_arvalid and its address from the first edge that sees them until the transfer, unless
  // axi_rst_n abandons it
  logic        read_held;
  logic [11:0] read_address;

  always_ff @(posedge axi_clk) begin
    read_held <= axi_rst_n && s_axi_arvalid && !arready[0];
    read_address <= s_axi_araddr;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n && !axi_rst_n);
    end else begin
      if (read_held && axi_rst_n) begin
        assume (s_axi_arvalid && s_axi_araddr == read_address);
      end
      assert (awready[0] == awready[1] && wready[0] == wready[1] && arready[0] == arready[1]);
      assert (bvalid[0] == bvalid[1] && bresp[0] == bresp[1]);
      assert (rvalid[0] == rvalid[1] && rdata[0] == rdata[1] && rresp[0] == rresp[1]);
      assert (age_threshold[0] == age_threshold[1] && seed[0] == seed[1] && time_scale[0] == time_scale[1]);
      assert (accept_enable[0] == accept_enable[1]);
    end
  end

endmodule
