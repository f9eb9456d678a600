module dcr_alert_merge
  import dcr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [1:0]                 in_valid,
  input  logic [1:0]                 in_select,
  output logic [1:0]                 in_ready,
  input  logic [1:0][ALERT_BITS-1:0] in_data,
  output logic                       alert_valid,
  input  logic                       alert_ready,
  output logic [ALERT_BITS-1:0]      alert_data,
  output logic                       alert_sent,
  output logic                       seq_alert,
  output logic                       table_full_alert,
  output logic                       aged_alert
);

  logic [1:0]            grant;
  logic                  last_east;
  logic                  take;
  logic                  select_east;
  logic [ALERT_BITS-1:0] taken;
  logic [3:0]            code;
  logic [7:0]            count;
  logic                  full;
  logic                  empty;
  logic [6:0]            write_ptr;
  logic [6:0]            read_ptr;
  logic                  read_valid;
  logic [ALERT_BITS-1:0] read_data;
  logic                  out_free;
  logic                  from_queue;
  logic                  bypass;
  logic                  write;
  logic                  read;

  // west bus 0, east bus 1, alternating when both wait
  assign grant[0] = in_valid[0] & (~in_valid[1] | last_east);
  assign grant[1] = in_valid[1] & ~grant[0];
  assign full = count[7];
  assign empty = (count == 8'd0);
  assign in_ready = grant & {2{~full}};
  assign take = |in_ready;

  // the data select repeats grant[1] on the copies of the valid flags, so that its 128 loads start from a register
  // that can be placed near the merge and not from the ingress station's own valid flag
  assign select_east = in_select[1] & (~in_select[0] | ~last_east);
  assign taken = select_east ? in_data[1] : in_data[0];
  assign code = taken[AL_CODE_LSB +: 4];

  // 128 words in the register files, one on their read port, one in the output register
  assign out_free = ~alert_valid | alert_ready;
  assign from_queue = out_free & read_valid;
  assign bypass = take & out_free & ~read_valid & empty;
  assign write = take & ~bypass;
  assign read = ~empty & (~read_valid | from_queue);

  dcr_alert_ram queue (
    .clk   (clk),
    .wen   (write),
    .waddr (write_ptr),
    .wdata (taken),
    .ren   (read),
    .raddr (read_ptr),
    .rdata (read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_east <= 1'b0;
      count <= 8'd0;
      write_ptr <= 7'd0;
      read_ptr <= 7'd0;
      read_valid <= 1'b0;
      alert_valid <= 1'b0;
      seq_alert <= 1'b0;
      table_full_alert <= 1'b0;
      aged_alert <= 1'b0;
    end else begin
      if (take) begin
        last_east <= grant[1];
      end
      count <= count + {7'd0, write} - {7'd0, read};
      write_ptr <= write_ptr + {6'd0, write};
      read_ptr <= read_ptr + {6'd0, read};
      read_valid <= read | (read_valid & ~from_queue);
      alert_valid <= from_queue | bypass | (alert_valid & ~alert_ready);
      seq_alert <= take & (code == AL_SEQ_GAP || code == AL_SEQ_DUPLICATE);
      table_full_alert <= take & (code == AL_TABLE_FULL);
      aged_alert <= take & (code == AL_AGED);
    end
  end

  always_ff @(posedge clk) begin
    if (from_queue) begin
      alert_data <= read_data;
    end else if (bypass) begin
      alert_data <= taken;
    end
  end

  assign alert_sent = alert_valid & alert_ready;

endmodule
