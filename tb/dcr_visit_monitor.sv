module dcr_visit_monitor
  import dcr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear_done,
  input  logic                   grant,
  input  logic [BUCKET_BITS-1:0] bucket,
  output longint                 longest,
  output int                     longest_bucket,
  output longint                 longest_end,
  output longint                 intervals,
  output longint                 open_longest,
  output int                     open_bucket
);

  longint now = 0;
  longint cleared_at = -1;
  longint last_visit [BUCKETS];
  longint since;

  initial begin
    foreach (last_visit[b]) last_visit[b] = -1;
    longest = 0;
    longest_bucket = -1;
    longest_end = -1;
    intervals = 0;
    open_longest = 0;
    open_bucket = -1;
  end

  // A visit issues in the cycle in which grant is high, so both inputs are taken as they were just before the edge.
  // A reset starts the figures anew.
  always @(posedge clk) begin
    if (!rst_n) begin
      cleared_at = -1;
      foreach (last_visit[b]) last_visit[b] = -1;
      longest = 0;
      longest_bucket = -1;
      longest_end = -1;
      intervals = 0;
      open_longest = 0;
      open_bucket = -1;
    end else if (clear_done) begin
      if (cleared_at < 0) cleared_at = now;
      if (grant) begin
        if (last_visit[bucket] >= 0) begin
          intervals++;
          if (now - last_visit[bucket] > longest) begin
            longest = now - last_visit[bucket];
            longest_bucket = int'(bucket);
            longest_end = now;
          end
        end
        last_visit[bucket] = now;
      end

      // the wait of every bucket since its last visit, or since the clear for one not yet visited
      open_longest = 0;
      open_bucket = -1;
      foreach (last_visit[b]) begin
        since = now - ((last_visit[b] >= 0) ? last_visit[b] : cleared_at);
        if (since > open_longest) begin
          open_longest = since;
          open_bucket = b;
        end
      end
    end
    now++;
  end

endmodule
