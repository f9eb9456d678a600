module dcr_hash
  import dcr_pkg::*;
(
  input  logic                clk,
  input  logic [KEY_BITS-1:0] key,
  input  logic [KEY_BITS-1:0] seed,
  output logic [KEY_BITS-1:0] hash
);

  logic [KEY_BITS-1:0] half;

  function automatic logic [KEY_BITS-1:0] rounds(
    input logic [KEY_BITS-1:0] x,
    input logic [KEY_BITS-1:0] s,
    input int                  first
  );
    logic [23:0] left;
    logic [23:0] right;
    logic [23:0] next;
    left = x[47:24];
    right = x[23:0];
    for (int i = first; i < first + 4; i++) begin
      next = left ^ hash_mix(right) ^ hash_round_key(s, i);
      left = right;
      right = next;
    end
    return {left, right};
  endfunction

  // rounds 0 to 3 here, rounds 4 to 7 land in the caller's register a cycle later
  always_ff @(posedge clk) begin
    half <= rounds(key, seed, 0);
  end

  assign hash = rounds(half, seed, 4);

endmodule
