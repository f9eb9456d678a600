module dcr_hash
  import dcr_pkg::*;
(
  input  logic                clk,
  input  logic [KEY_BITS-1:0] key,
  input  logic [KEY_BITS-1:0] seed,
  output logic [KEY_BITS-1:0] hash
);

  logic [KEY_BITS-1:0] half;

  function automatic logic [23:0] mix(input logic [23:0] x);
    return ({x[22:0], x[23]} & {x[15:0], x[23:16]}) ^ {x[21:0], x[23:22]};
  endfunction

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
      next = left ^ mix(right) ^ (i % 2 == 0 ? s[23:0] : s[47:24]) ^ HASH_ROUND_CONSTANTS[i*24 +: 24];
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
