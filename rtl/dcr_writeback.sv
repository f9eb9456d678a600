module dcr_writeback
  import dcr_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            clearing,
  input  logic [BUCKET_BITS-1:0]          clear_bucket,
  input  logic                            issue,
  input  logic [BUCKET_BITS-1:0]          issue_bucket,
  input  logic                            result_valid,
  input  logic                            result_visit,
  input  logic [BUCKET_BITS-1:0]          result_bucket,
  input  logic [WAYS-1:0][ENTRY_BITS-1:0] next_bucket,
  input  logic                            write,
  input  logic                            alert_valid,
  input  logic [ALERT_BITS-1:0]           alert_data,
  input  logic                            alert_restore,
  input  logic                            again,
  input  logic [2:0]                      retire_count,
  output logic                            ram_ce,
  output logic                            ram_we,
  output logic [BUCKET_BITS-1:0]          ram_addr,
  output logic [WAYS-1:0][ENTRY_BITS-1:0] ram_wdata,
  output logic [WAYS-1:0][ENTRY_BITS-1:0] bypass_data,
  output logic                            push,
  output logic [ALERT_BITS-1:0]           push_data,
  output logic                            push_restore,
  output logic                            unreserve,
  output logic                            visit_done,
  output logic                            visit_again,
  output logic [BUCKET_BITS-1:0]          visit_bucket,
  output logic                            retired,
  output logic [2:0]                      retired_count
);

  logic                            ram_zero;
  logic                            op_done;
  logic [WAYS-1:0][ENTRY_BITS-1:0] written;

  // way port, one access a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      ram_zero <= 1'b0;
    end else begin
      ram_ce <= clearing | (result_valid & write) | issue;
      ram_we <= clearing | (result_valid & write);
      ram_zero <= clearing;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      ram_addr <= clear_bucket;
    end else if (result_valid & write) begin
      ram_addr <= result_bucket;
    end else if (issue) begin
      ram_addr <= issue_bucket;
    end
  end

  // the clear writes zero entries without loading the bucket register
  for (genvar w = 0; w < WAYS; w++) begin : gen_way
    assign ram_wdata[w] = written[w] & {ENTRY_BITS{~ram_zero}};
  end

  assign bypass_data = written;

  // result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_done <= 1'b0;
      visit_done <= 1'b0;
      retired <= 1'b0;
    end else begin
      op_done <= result_valid;
      visit_done <= result_valid & result_visit;
      retired <= result_valid & result_visit & (retire_count != 3'd0);
    end
  end

  // push needs no reset of its own, because result_valid is low from the second cycle of any reset
  always_ff @(posedge clk) begin
    push <= result_valid & alert_valid;
    if (result_valid) begin
      written <= next_bucket;
      push_data <= alert_data;
      push_restore <= alert_restore;
      visit_again <= again;
      visit_bucket <= result_bucket;
      retired_count <= retire_count;
    end
  end

  assign unreserve = op_done & ~push;

endmodule
