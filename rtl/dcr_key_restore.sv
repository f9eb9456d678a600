module dcr_key_restore
  import dcr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [KEY_BITS-1:0]   seed,
  input  logic                  in_valid,
  input  logic                  in_select,
  output logic                  in_ready,
  input  logic [ALERT_BITS-1:0] in_data,
  input  logic                  in_restore,
  output logic                  out_valid,
  output logic                  out_select,
  input  logic                  out_ready,
  output logic [ALERT_BITS-1:0] out_data
);

  logic                  hold_valid;
  logic [ALERT_BITS-1:0] hold_data;
  logic                  hold_restore;
  logic                  half_valid;
  logic [KEY_BITS-1:0]   half_key;
  logic                  bypass;
  logic                  store;
  logic                  hold_leave;

  function automatic logic [KEY_BITS-1:0] unrounds(
    input logic [KEY_BITS-1:0] x,
    input logic [KEY_BITS-1:0] s,
    input int                  last
  );
    logic [23:0] left;
    logic [23:0] right;
    logic [23:0] next;
    left = x[47:24];
    right = x[23:0];
    for (int i = last; i > last - 4; i--) begin
      next = right ^ hash_mix(left) ^ hash_round_key(s, i);
      right = left;
      left = next;
    end
    return {left, right};
  endfunction

  // an event alert passes straight through when nothing waits here. Anything else waits in the
  // hold register, and the bus behind it waits too, which keeps the order of the bus
  assign in_ready = ~hold_valid;
  assign bypass = in_valid & ~hold_valid & ~in_restore;
  assign store = in_valid & ~hold_valid & (in_restore | ~out_ready);
  assign out_valid = bypass | (hold_valid & ~hold_restore);
  assign out_data = hold_valid ? hold_data : in_data;
  assign hold_leave = hold_valid & ~hold_restore & out_ready;

  // out_valid again from the copy of the station's valid flag, for the merge's data select only
  assign out_select = (in_select & ~hold_valid & ~in_restore) | (hold_valid & ~hold_restore);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_restore <= 1'b0;
      half_valid <= 1'b0;
    end else begin
      if (store) begin
        hold_valid <= 1'b1;
        hold_restore <= in_restore;
      end else if (hold_leave) begin
        hold_valid <= 1'b0;
      end
      if (half_valid) begin
        hold_restore <= 1'b0;
      end
      half_valid <= hold_valid & hold_restore & ~half_valid;
    end
  end

  // two stages of four rounds: rounds 7 to 4 into the half register, rounds 3 to 0 back into the key
  always_ff @(posedge clk) begin
    half_key <= unrounds(hold_data[KEY_BITS-1:0], seed, 7);
    if (store) begin
      hold_data <= in_data;
    end else if (half_valid) begin
      hold_data[KEY_BITS-1:0] <= unrounds(half_key, seed, 3);
    end
  end

endmodule
