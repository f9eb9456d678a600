module dcr_time
  import dcr_pkg::*;
(
  input  logic                 clk,
  input  logic [63:0]          tod,
  input  logic [5:0]           time_scale,
  output logic [TIME_BITS-1:0] time_now
);

  logic [63:0]          tod_sample;
  logic [TIME_BITS-1:0] coarse;
  logic [TIME_BITS-1:0] spine;

  // capture and scale at the east end, then one stage at the centre of the spine
  always_ff @(posedge clk) begin
    tod_sample <= tod;
    coarse <= TIME_BITS'(tod_sample >> time_scale);
    spine <= coarse;
  end

  assign time_now = spine;

endmodule
