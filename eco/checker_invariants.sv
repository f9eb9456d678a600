// The two properties of the bucket that the hand patch's proof assumes, shown for one step of the patched checker:
// when no way holds a gateway-side state of 7 and no two valid ways hold the same tag, and the hit flags are the
// ways' tag matches, the ways written back keep both properties.
module checker_invariants
  import dcr_pkg::*;
(
  input  logic                         op_visit,
  input  logic                         ev_side,
  input  logic [3:0]                   ev_type,
  input  logic [SESSION_BITS-1:0]      ev_session,
  input  logic [QTY_BITS-1:0]          ev_qty,
  input  logic [KEY_BITS-1:0]          ev_key,
  input  logic [TAG_BITS-1:0]          ev_tag,
  input  logic [BUCKET_BITS-1:0]       bucket_index,
  input  logic [3:0][ENTRY_BITS-1:0]   bucket,
  input  logic [TIME_BITS-1:0]         time_now,
  input  logic [TIME_BITS-1:0]         age_threshold,
  output logic                         holds
);

  localparam int WAYS = 4;

  logic [WAYS-1:0]                 hit;
  logic [WAYS-1:0][ENTRY_BITS-1:0] next_bucket;
  logic                            write;
  logic                            alert_valid;
  logic [ALERT_BITS-1:0]           alert_data;
  logic                            alert_restore;
  logic                            again;
  logic [2:0]                      retire_count;

  for (genvar w = 0; w < WAYS; w++) begin : g_hit
    assign hit[w] = ~op_visit & bucket[w][EN_VALID_BIT] & (bucket[w][EN_TAG_LSB +: TAG_BITS] == ev_tag);
  end

  dcr_checker #(
    .WAYS (WAYS)
  ) transition_check (
    .op_valid      (1'b1),
    .op_visit      (op_visit),
    .ev_side       (ev_side),
    .ev_type       (ev_type),
    .ev_session    (ev_session),
    .ev_qty        (ev_qty),
    .ev_key        (ev_key),
    .ev_tag        (ev_tag),
    .bucket_index  (bucket_index),
    .bucket        (bucket),
    .hit           (hit),
    .hit_select    ({hit, hit}),
    .time_now      (time_now),
    .age_threshold (age_threshold),
    .next_bucket   (next_bucket),
    .write         (write),
    .alert_valid   (alert_valid),
    .alert_data    (alert_data),
    .alert_restore (alert_restore),
    .again         (again),
    .retire_count  (retire_count)
  );

  function automatic logic sound(input logic [WAYS-1:0][ENTRY_BITS-1:0] ways);
    logic result;
    result = 1'b1;
    for (int w = 0; w < WAYS; w++) begin
      result &= ways[w][EN_GW_STATE_LSB +: 4] != 4'd7;
      for (int v = 0; v < w; v++) begin
        result &= ~(ways[w][EN_VALID_BIT] & ways[v][EN_VALID_BIT]
                    & (ways[w][EN_TAG_LSB +: TAG_BITS] == ways[v][EN_TAG_LSB +: TAG_BITS]));
      end
    end
    return result;
  endfunction

  assign holds = ~sound(bucket) | sound(next_bucket);

endmodule
