module dcr_regs
  import dcr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   axi_clk,
  input  logic                   axi_rst_n,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  // address bits 1:0 are ignored
  input  logic [11:0]            s_axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]            s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  input  logic [SLICES-1:0]      clear_done,
  input  logic                   gw_accepted,
  input  logic                   dc_accepted,
  input  logic                   alert_sent,
  input  logic                   seq_alert,
  input  logic                   table_full_alert,
  input  logic                   aged_alert,
  input  logic [SLICES-1:0]      retired,
  input  logic [SLICES-1:0][2:0] retired_count,
  output logic [TIME_BITS-1:0]   age_threshold,
  output logic [KEY_BITS-1:0]    seed,
  output logic [5:0]             time_scale,
  output logic                   accept_enable
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam int COUNTERS = 7;

  logic                      blocked;
  logic                      write_ready;
  logic                      write_fire;
  logic                      read_ready;
  logic                      read_fire;
  logic                      read_wait;
  logic [9:0]                write_word;
  logic [31:0]               write_data;
  logic [3:0]                write_bytes;
  logic [9:0]                read_word;
  logic                      toggle;
  logic                      toggle_seen;
  logic                      write_now;
  logic                      start_now;
  logic                      clear_now;
  logic [15:0]               threshold_reg;
  logic [5:0]                scale_reg;
  logic [31:0]               seed_low_reg;
  logic [15:0]               seed_high_reg;
  logic                      started;
  logic                      cleared;
  logic                      running;
  logic [COUNTERS-1:0][4:0]  increment;
  logic [4:0]                retired_sum;
  logic [31:0]               counter [COUNTERS];
  logic [31:0]               read_value;
  logic [31:0]               read_sample;

  function automatic logic mapped(input logic [9:0] word);
    return word <= REG_RETIRED[11:2];
  endfunction

  function automatic logic [31:0] merge_bytes(
    input logic [31:0] old_value,
    input logic [31:0] new_value,
    input logic [3:0]  bytes
  );
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = bytes[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
    return result;
  endfunction

  // axi handshake. Readies are one-cycle pulses and stay low while either reset is seen
  assign blocked = ~axi_rst_n | ~rst_n;
  assign write_fire = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign read_fire = read_ready & s_axi_arvalid;
  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_ready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      read_ready <= 1'b0;
      read_wait <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      write_ready <= ~write_ready & ~s_axi_bvalid & ~blocked & s_axi_awvalid & s_axi_wvalid;
      if (write_fire) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      read_ready <= ~read_ready & ~read_wait & ~s_axi_rvalid & ~blocked & s_axi_arvalid;
      read_wait <= read_fire;
      if (read_wait) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (write_fire) begin
      write_word <= s_axi_awaddr[11:2];
      write_data <= s_axi_wdata;
      write_bytes <= s_axi_wstrb;
      s_axi_bresp <= mapped(s_axi_awaddr[11:2]) ? RESP_OKAY : RESP_SLVERR;
    end
    if (read_fire) begin
      read_word <= s_axi_araddr[11:2];
    end
    if (read_wait) begin
      s_axi_rdata <= read_sample;
      s_axi_rresp <= mapped(read_word) ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // the toggle and its copy reset with the core only. An axi reset alone then cannot make
  // them differ and repeat a write
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      toggle <= 1'b0;
    end else if (write_fire) begin
      toggle <= ~toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle;
    end
  end

  assign write_now = toggle ^ toggle_seen;
  assign start_now = write_now & (write_word == REG_CONTROL[11:2]) & write_bytes[0] & write_data[0];
  assign clear_now = write_now & (write_word == REG_CONTROL[11:2]) & write_bytes[0] & write_data[1];

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold_reg <= AGE_THRESHOLD_RESET;
      scale_reg <= TIME_SCALE_RESET;
      seed_low_reg <= '0;
      seed_high_reg <= '0;
      started <= 1'b0;
      seed <= '0;
      time_scale <= TIME_SCALE_RESET;
      cleared <= 1'b0;
    end else begin
      if (write_now && write_word == REG_AGE_THRESHOLD[11:2]) begin
        threshold_reg <= 16'(merge_bytes({16'd0, threshold_reg}, write_data, write_bytes));
      end
      if (write_now && write_word == REG_TIME_SCALE[11:2]) begin
        scale_reg <= 6'(merge_bytes({26'd0, scale_reg}, write_data, write_bytes));
      end
      if (write_now && write_word == REG_HASH_SEED_LO[11:2]) begin
        seed_low_reg <= merge_bytes(seed_low_reg, write_data, write_bytes);
      end
      if (write_now && write_word == REG_HASH_SEED_HI[11:2]) begin
        seed_high_reg <= 16'(merge_bytes({16'd0, seed_high_reg}, write_data, write_bytes));
      end
      if (start_now && !started) begin
        started <= 1'b1;
        seed <= {seed_high_reg, seed_low_reg};
        time_scale <= (scale_reg > TIME_SCALE_MAX) ? TIME_SCALE_MAX : scale_reg;
      end
      cleared <= &clear_done;
    end
  end

  assign age_threshold = threshold_reg;
  assign running = started & cleared;
  assign accept_enable = running & rst_n;

  // counters, one cycle behind their sources
  always_comb begin
    retired_sum = '0;
    for (int i = 0; i < SLICES; i++) begin
      retired_sum = retired_sum + (retired[i] ? {2'd0, retired_count[i]} : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment[0] <= {4'd0, gw_accepted};
      increment[1] <= {4'd0, dc_accepted};
      increment[2] <= {4'd0, alert_sent};
      increment[3] <= {4'd0, seq_alert};
      increment[4] <= {4'd0, table_full_alert};
      increment[5] <= {4'd0, aged_alert};
      increment[6] <= retired_sum;
    end
  end

  for (genvar k = 0; k < COUNTERS; k++) begin : count
    always_ff @(posedge clk) begin
      if (!rst_n || clear_now) begin
        counter[k] <= '0;
      end else begin
        counter[k] <= counter[k] + {27'd0, increment[k]};
      end
    end
  end

  // sampled at the clk edge after the address is taken, before a write taken at the same
  // axi edge acts
  always_comb begin
    case (read_word)
      REG_ID[11:2]: read_value = ID_VALUE;
      REG_STATUS[11:2]: read_value = {29'd0, cleared, started, running};
      REG_AGE_THRESHOLD[11:2]: read_value = {16'd0, threshold_reg};
      REG_TIME_SCALE[11:2]: read_value = {26'd0, scale_reg};
      REG_HASH_SEED_LO[11:2]: read_value = seed_low_reg;
      REG_HASH_SEED_HI[11:2]: read_value = {16'd0, seed_high_reg};
      REG_GEOMETRY[11:2]: read_value = GEOMETRY_VALUE;
      REG_GW_EVENTS[11:2]: read_value = counter[0];
      REG_DC_EVENTS[11:2]: read_value = counter[1];
      REG_ALERTS[11:2]: read_value = counter[2];
      REG_SEQ_ALERTS[11:2]: read_value = counter[3];
      REG_TABLE_FULL[11:2]: read_value = counter[4];
      REG_AGED[11:2]: read_value = counter[5];
      REG_RETIRED[11:2]: read_value = counter[6];
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    read_sample <= read_value;
  end

endmodule
