module dcr_bucket_read
  import dcr_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic                           clk,
  input  logic                           load,
  input  logic                           lookup,
  input  logic [TAG_BITS-1:0]            tag,
  input  logic                           bypass,
  input  logic [WAYS-1:0][ENTRY_BITS-1:0] rd_data,
  input  logic [WAYS-1:0][ENTRY_BITS-1:0] bypass_data,
  output logic [WAYS-1:0][ENTRY_BITS-1:0] bucket,
  output logic [WAYS-1:0]                hit,
  output logic [1:0][WAYS-1:0]           hit_select
);

  logic [WAYS-1:0][ENTRY_BITS-1:0] current;
  logic [WAYS-1:0]                 match;

  // the hit flags select the entry out of the four ways, a load on each of its 128 bits in every way, so they are
  // held three times: for the checker's control and for each half of the entry. Synthesis keeps *_copy registers
  // apart.
  (* keep *) logic [2:0][WAYS-1:0] hit_copy;

  assign hit = hit_copy[0];
  assign hit_select = hit_copy[2:1];

  // bypass select is registered, so only one mux level follows the macro
  for (genvar w = 0; w < WAYS; w++) begin : gen_way
    assign current[w] = bypass ? bypass_data[w] : rd_data[w];
    assign match[w] = lookup & current[w][EN_VALID_BIT] & (current[w][EN_TAG_LSB +: TAG_BITS] == tag);
  end

  always_ff @(posedge clk) begin
    if (load) begin
      bucket <= current;
      hit_copy[0] <= match;
      hit_copy[1] <= match;
      hit_copy[2] <= match;
    end
  end

endmodule
