  localparam int BITS = 256;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][BITS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  // shift clock of the shift mode
  always #5 clk = ~clk;

  initial begin
    int seed;
    int longest;
    int passed;
    int failed;
    int index;
    bit expected;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flops;
      int odd;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), flops) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), odd)) begin
        $display("chain %0d: no expected length or inversion given", chain);
        $finish;
      end
      length[chain] = flops;
      invert[chain] = odd[0];
      longest = length[chain] > longest ? length[chain] : longest;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
      for (int bit_index = 0; bit_index < BITS; bit_index++) begin
        pattern[chain][bit_index] = $urandom() & 1;
      end
    end

    // a bit driven ahead of edge t leaves chain c after edge t + length[c] - 1
    @(negedge clk);
    for (int cycle = 0; cycle < longest + BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < BITS ? pattern[chain][cycle] : 1'b0;
      end
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = cycle - length[chain] + 1;
        if (index >= 0 && index < BITS) begin
          expected = pattern[chain][index] ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = index;
            end
            wrong[chain]++;
          end
        end
      end
      @(negedge clk);
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0) begin
        passed++;
        $display("chain %0d: %0d flops, %0s, %0d bits shifted: PASS", chain, length[chain],
                 invert[chain] ? "inverted" : "not inverted", BITS);
      end else begin
        failed++;
        $display("chain %0d: %0d flops, %0s, %0d bits shifted: FAIL, %0d bits wrong, first at bit %0d", chain,
                 length[chain], invert[chain] ? "inverted" : "not inverted", BITS, wrong[chain], first_wrong[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
