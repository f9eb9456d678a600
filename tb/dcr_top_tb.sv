module dcr_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // event types
  localparam logic [3:0] EV_NEW = 4'd1;
  localparam logic [3:0] EV_ACK = 4'd2;
  localparam logic [3:0] EV_PARTIAL_FILL = 4'd3;
  localparam logic [3:0] EV_FILL = 4'd4;
  localparam logic [3:0] EV_CANCEL = 4'd5;
  localparam logic [3:0] EV_REJECT = 4'd6;

  // side states
  localparam logic [3:0] ST_NONE = 4'd0;
  localparam logic [3:0] ST_PENDING = 4'd1;
  localparam logic [3:0] ST_OPEN = 4'd2;
  localparam logic [3:0] ST_PARTIAL = 4'd3;
  localparam logic [3:0] ST_FILLED = 4'd4;
  localparam logic [3:0] ST_CANCELED = 4'd5;
  localparam logic [3:0] ST_REJECTED = 4'd6;

  // alert codes
  localparam logic [3:0] AL_SEQ_GAP = 4'd1;
  localparam logic [3:0] AL_SEQ_DUPLICATE = 4'd2;
  localparam logic [3:0] AL_TABLE_FULL = 4'd3;
  localparam logic [3:0] AL_EVENT_UNKNOWN = 4'd4;
  localparam logic [3:0] AL_MISSING = 4'd5;
  localparam logic [3:0] AL_DUPLICATE = 4'd6;
  localparam logic [3:0] AL_ILLEGAL = 4'd7;
  localparam logic [3:0] AL_QTY_MISMATCH = 4'd8;
  localparam logic [3:0] AL_FILL_ERROR = 4'd9;
  localparam logic [3:0] AL_STATE_MISMATCH = 4'd10;
  localparam logic [3:0] AL_FILL_MISMATCH = 4'd11;
  localparam logic [3:0] AL_AGED = 4'd12;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_AGE_THRESHOLD = 12'h00c;
  localparam logic [11:0] REG_TIME_SCALE = 12'h010;
  localparam logic [11:0] REG_HASH_SEED_LO = 12'h014;
  localparam logic [11:0] REG_HASH_SEED_HI = 12'h018;
  localparam logic [11:0] REG_GEOMETRY = 12'h01c;
  localparam logic [11:0] REG_GW_EVENTS = 12'h020;
  localparam logic [11:0] REG_DC_EVENTS = 12'h024;
  localparam logic [11:0] REG_ALERTS = 12'h028;
  localparam logic [11:0] REG_SEQ_ALERTS = 12'h02c;
  localparam logic [11:0] REG_TABLE_FULL = 12'h030;
  localparam logic [11:0] REG_AGED = 12'h034;
  localparam logic [11:0] REG_RETIRED = 12'h038;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // checking windows, in clk cycles
  localparam int STAMP_SLACK = 64;
  localparam int SCAN_ROUND = 2048;
  localparam int SCAN_MARGIN = 48;
  localparam int LATENCY_LIMIT = 15;
  localparam int COUNTER_LAG = 24;

  // ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic gw_valid;
  logic gw_ready;
  logic [127:0] gw_data;
  logic dc_valid;
  logic dc_ready;
  logic [127:0] dc_data;
  logic alert_valid;
  logic alert_ready = 1'b0;
  logic [127:0] alert_data;
  logic [63:0] tod = 64'd0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = 12'd0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = 32'd0;
  logic [3:0] s_axi_wstrb = 4'd0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = 12'd0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // scan_in toggles while scan_en is low, where no flop may take it (the constraints leave it untimed in func)
  logic [31:0] scan_noise = 32'h1;
  always @(negedge clk) scan_noise <= {scan_noise[30:0], scan_noise[31] ^ scan_noise[21] ^ scan_noise[1] ^ scan_noise[0]};
  assign scan_in = scan_noise[19:0];

  // stream 0 is the gateway, stream 1 the drop copy
  logic stream_valid [2] = '{1'b0, 1'b0};
  logic [127:0] stream_data [2] = '{128'd0, 128'd0};
  assign gw_valid = stream_valid[0];
  assign gw_data = stream_data[0];
  assign dc_valid = stream_valid[1];
  assign dc_data = stream_data[1];

  dcr_top dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .gw_valid(gw_valid),
    .gw_ready(gw_ready),
    .gw_data(gw_data),
    .dc_valid(dc_valid),
    .dc_ready(dc_ready),
    .dc_data(dc_data),
    .alert_valid(alert_valid),
    .alert_ready(alert_ready),
    .alert_data(alert_data),
    .tod(tod),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 1.176;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    forever begin
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // bench random numbers, xorshift64 seeded from +seed
  longint unsigned rng = 64'h2545_f491_4f6c_dd1d;

  function automatic longint unsigned rand64();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng;
  endfunction

  function automatic int rand_below(int n);
    if (n <= 1) return 0;
    return int'(rand64() % longint'(n));
  endfunction

  function automatic bit chance(int permille);
    return rand_below(1000) < permille;
  endfunction

  // AXI payload noise outside a transfer, from its own generator so the runs keep their stimulus
  longint unsigned noise = 64'h6a09_e667_f3bc_c909;

  function automatic longint unsigned noise64();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 7);
    noise = noise ^ (noise << 17);
    return noise;
  endfunction

  // keyed hash
  localparam logic [23:0] ROUND_C [8] = '{24'h3C6EF3, 24'hA54FF5, 24'h510E52, 24'h9B0568,
                                          24'h1F83D9, 24'h5BE0CD, 24'h6A09E6, 24'hBB67AE};

  function automatic logic [23:0] rotl24(logic [23:0] x, int n);
    return (x << n) | (x >> (24 - n));
  endfunction

  function automatic logic [23:0] round_f(logic [23:0] x);
    return (rotl24(x, 1) & rotl24(x, 8)) ^ rotl24(x, 2);
  endfunction

  function automatic logic [23:0] round_k(int i, logic [47:0] seed);
    return ((i % 2 == 0) ? seed[23:0] : seed[47:24]) ^ ROUND_C[i];
  endfunction

  function automatic logic [47:0] hash48(logic [47:0] key, logic [47:0] seed);
    logic [23:0] l = key[47:24];
    logic [23:0] r = key[23:0];
    logic [23:0] t;
    for (int i = 0; i < 8; i++) begin
      t = r;
      r = l ^ round_f(r) ^ round_k(i, seed);
      l = t;
    end
    return {l, r};
  endfunction

  function automatic logic [47:0] unhash48(logic [47:0] h, logic [47:0] seed);
    logic [23:0] l = h[47:24];
    logic [23:0] r = h[23:0];
    logic [23:0] t;
    for (int i = 7; i >= 0; i--) begin
      t = l;
      l = r ^ round_f(l) ^ round_k(i, seed);
      r = t;
    end
    return {l, r};
  endfunction

  // layouts
  typedef struct packed {
    logic [21:0] reserved;
    logic [19:0] qty;
    logic [27:0] seq;
    logic [5:0]  session;
    logic [3:0]  kind;
    logic [47:0] key;
  } event_t;

  typedef struct packed {
    logic        valid;
    logic        aged;
    logic [3:0]  gw_state;
    logic [3:0]  dc_state;
    logic [19:0] qty;
    logic [19:0] gw_fill;
    logic [19:0] dc_fill;
    logic [63:0] stamp_lo;
    logic [63:0] stamp_hi;
    logic [63:0] ready_hi;
  } entry_t;

  typedef struct {
    logic [127:0] data;
    logic [127:0] mask;
    logic [127:0] alt;
    bit           has_alt;
    bit           in_slice;
    longint       accepted;
  } expect_t;

  typedef struct {
    event_t ev;
    int     id;
    int     after;
    int     gap;
  } send_t;

  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          id;
  } axi_req_t;

  // run state
  string test_name = "";
  int errors = 0;
  longint max_cycles = 60000;
  longint cycle = 0;
  longint unsigned tod_at [$];
  longint unsigned tod_step = 1;
  longint unsigned tod_jump = 0;
  event tick;
  event axi_tick;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40) $display("BENCH ERROR [%0d] %s", cycle, msg);
  endfunction

  function automatic void note(string msg);
    $display("bench [%0d] %s", cycle, msg);
  endfunction

  // reset tracking
  int rst_edges = 0;
  int axi_rst_edges = 0;
  bit core_armed = 1'b0;
  bit axi_armed = 1'b0;
  longint core_release = 0;
  longint axi_release = 0;
  longint ready_seen = -1;

  // ingress model
  bit sess_valid [2][64];
  logic [27:0] sess_last [2][64];

  // table model
  entry_t entries [logic [47:0]];
  entry_t prior [logic [47:0]];
  longint prior_until [logic [47:0]];
  int entry_slot [logic [47:0]];
  entry_t alt_entry [logic [47:0]];
  logic [47:0] bucket_keys [1024][$];
  int slot_claims [1024];
  int claim_slot [logic [47:0]];
  longint aged_cycles [4][$];
  int aged_count_of [logic [47:0]];
  longint aged_at [logic [47:0]];
  logic [127:0] seen_of [logic [47:0]][$];
  bit port_log_on = 1'b0;
  logic [127:0] port_log [$];
  expect_t pending [$];

  // configuration model
  logic [15:0] reg_thr = 16'h0400;
  logic [5:0] reg_scale = 6'd10;
  logic [31:0] reg_seed_lo = 32'd0;
  logic [15:0] reg_seed_hi = 16'd0;
  bit started = 1'b0;
  longint start_cycle = -1;
  logic [47:0] active_seed = 48'd0;
  int active_scale = 10;
  logic [15:0] age_thr = 16'h0400;
  logic [15:0] age_thr_prev = 16'h0400;
  longint thr_change = -1000000;
  bit status_cleared_seen = 1'b0;

  // counter model and its history, one entry a cycle
  typedef struct packed {
    int unsigned gw;
    int unsigned dc;
    int unsigned xfer;
    int unsigned seq_seen;
    int unsigned tf_seen;
    int unsigned aged;
    int unsigned retired;
  } counts_t;

  int unsigned cnt_gw = 0;
  int unsigned cnt_dc = 0;
  int unsigned cnt_xfer = 0;
  int unsigned cnt_seq_pred = 0;
  int unsigned cnt_seq_seen = 0;
  int unsigned cnt_tf_pred = 0;
  int unsigned cnt_tf_seen = 0;
  int unsigned cnt_aged = 0;
  int unsigned cnt_retired = 0;
  longint clear_cycle = 0;
  counts_t hist [$];

  // statistics and coverage
  longint accepted_total = 0;
  longint alerts_total = 0;
  int pair_count = 0;
  bit measure_latency = 1'b0;
  int max_latency = -1;
  int latency_samples = 0;
  int latency_of_code [16];
  bit cov_trans [2][8][8];
  bit cov_no_entry [2][8];
  bit cov_unknown [2];
  bit cov_code [16];

  function automatic int rank(logic [3:0] state);
    return (state >= 4'd4) ? 4 : int'(state);
  endfunction

  function automatic bit is_terminal(logic [3:0] state);
    return state >= 4'd4;
  endfunction

  function automatic bit agree(entry_t e);
    return e.gw_state == e.dc_state && e.gw_fill == e.dc_fill;
  endfunction

  function automatic bit one_terminal(entry_t e);
    return is_terminal(e.gw_state) || is_terminal(e.dc_state);
  endfunction

  function automatic bit dc_leads(entry_t e);
    if (rank(e.dc_state) != rank(e.gw_state)) return rank(e.dc_state) > rank(e.gw_state);
    return e.dc_fill > e.gw_fill;
  endfunction

  function automatic int slot_of(logic [47:0] key);
    logic [47:0] h = hash48(key, active_seed);
    return int'(h[47:38]);
  endfunction

  // coarse time from the tod history
  function automatic int scale_eff();
    return (active_scale > 48) ? 48 : active_scale;
  endfunction

  function automatic longint unsigned coarse_at(longint c);
    int shift;
    int size;
    longint unsigned value;
    shift = scale_eff();
    size = tod_at.size();
    if (size == 0) return 0;
    if (c < 0) c = 0;
    if (c >= size) c = size - 1;
    value = tod_at[c];
    return value >> shift;
  endfunction

  function automatic bit time_ok(logic [15:0] t, longint from, longint c);
    longint unsigned lo = coarse_at(from);
    longint unsigned hi = coarse_at(c);
    logic [15:0] offset = t - lo[15:0];
    if (hi - lo >= 65536) return 1'b1;
    return longint'(offset) <= longint'(hi - lo);
  endfunction

  // threshold, with both values allowed for a while after a write
  function automatic longint unsigned thr_low(longint c);
    if (c < thr_change + 64 && age_thr_prev < age_thr) return age_thr_prev;
    return age_thr;
  endfunction

  function automatic longint unsigned thr_high(longint c);
    if (c < thr_change + 64 && age_thr_prev > age_thr) return age_thr_prev;
    return age_thr;
  endfunction

  function automatic entry_t stamped(entry_t e, longint c);
    e.stamp_lo = (c > 8) ? c - 8 : 0;
    e.stamp_hi = c + STAMP_SLACK;
    return e;
  endfunction

  function automatic bit maybe_old(entry_t e, longint c);
    return coarse_at(c) > coarse_at(e.stamp_lo) + thr_low(c);
  endfunction

  function automatic bit surely_old(entry_t e, longint c);
    if (c < longint'(e.stamp_hi)) return 1'b0;
    return coarse_at(c - 8) > coarse_at(e.stamp_hi) + thr_high(c);
  endfunction

  // revisits of a bucket delay the round, so every recent AGED of the slice widens the window
  function automatic longint revisits(int slice, longint c);
    longint n = 0;
    foreach (aged_cycles[slice][i]) if (aged_cycles[slice][i] > c - 6000) n++;
    return 8 * n;
  endfunction

  function automatic bit aged_overdue(entry_t e, int slice, longint c);
    longint back = c - SCAN_ROUND - LATENCY_LIMIT - SCAN_MARGIN - revisits(slice, c);
    return back >= 0 && surely_old(e, back);
  endfunction

  // 0 kept, 1 retirement open, 2 retired
  function automatic int retire_status(logic [47:0] key, longint c);
    entry_t e = entries[key];
    longint back;
    if (!one_terminal(e) || !maybe_old(e, c)) return 0;
    if (!agree(e) && !e.aged) return 1;
    back = c - SCAN_ROUND - SCAN_MARGIN - revisits(entry_slot[key] / 256, c);
    if (back >= longint'(e.ready_hi) && surely_old(e, back)) return 2;
    return 1;
  endfunction

  function automatic void drop_entry(logic [47:0] key);
    int slot = entry_slot[key];
    for (int i = 0; i < bucket_keys[slot].size(); i++)
      if (bucket_keys[slot][i] == key) begin
        bucket_keys[slot].delete(i);
        break;
      end
    entries.delete(key);
    prior.delete(key);
    prior_until.delete(key);
    entry_slot.delete(key);
    alt_entry.delete(key);
    cnt_retired++;
  endfunction

  function automatic void claim(logic [47:0] key, int slot);
    if (claim_slot.exists(key)) return;
    claim_slot[key] = slot;
    slot_claims[slot]++;
  endfunction

  function automatic void release_claim(logic [47:0] key);
    if (!claim_slot.exists(key)) return;
    slot_claims[claim_slot[key]]--;
    claim_slot.delete(key);
  endfunction

  function automatic int slot_load(int slot, longint c);
    int n = slot_claims[slot];
    foreach (bucket_keys[slot][i]) if (retire_status(bucket_keys[slot][i], c) != 2) n++;
    return n;
  endfunction

  function automatic void tidy_slot(int slot, longint c);
    logic [47:0] keys [$] = bucket_keys[slot];
    foreach (keys[i]) if (retire_status(keys[i], c) == 2) drop_entry(keys[i]);
  endfunction

  function automatic bit bucket_full(int slot, longint c);
    logic [47:0] keys [$] = bucket_keys[slot];
    int sure = 0;
    int open = 0;
    int status;
    foreach (keys[i]) begin
      status = retire_status(keys[i], c);
      if (status == 2) drop_entry(keys[i]);
      else if (status == 1) open++;
      else sure++;
    end
    if (sure < 4 && sure + open >= 4) fail($sformatf("bench stimulus: NEW into slot %0d while a retirement there is open", slot));
    return sure >= 4;
  endfunction

  // expected alerts
  function automatic string describe(logic [127:0] d);
    if (d[51:48] == AL_SEQ_GAP || d[51:48] == AL_SEQ_DUPLICATE)
      return $sformatf("key=%h code=%0d side=%0d session=%0d time=%h seq=%h expected=%h",
                       d[47:0], d[51:48], d[52], d[58:53], d[74:59], d[102:75], d[127:103]);
    return $sformatf("key=%h code=%0d side=%0d session=%0d time=%h gw_state=%0d dc_state=%0d qty_a=%0d qty_b=%0d flags=%b",
                     d[47:0], d[51:48], d[52], d[58:53], d[74:59], d[78:75], d[82:79], d[102:83], d[122:103], d[127:123]);
  endfunction

  function automatic logic [127:0] order_alert(logic [47:0] key, logic [3:0] code, bit side, logic [5:0] session,
                                               bit found, entry_t e, logic [19:0] qty_a, logic [19:0] qty_b);
    logic [127:0] d = '0;
    d[47:0] = key;
    d[51:48] = code;
    d[52] = side;
    d[58:53] = session;
    if (found) begin
      d[78:75] = e.gw_state;
      d[82:79] = e.dc_state;
      d[127:123] = {4'b0000, e.aged};
    end
    d[102:83] = qty_a;
    d[122:103] = qty_b;
    return d;
  endfunction

  function automatic void expect_alert(logic [127:0] data, bit flags_free, bit in_slice, longint c);
    expect_t x;
    x.data = data;
    x.mask = '1;
    x.mask[74:59] = '0;
    if (flags_free) x.mask[123] = 1'b0;
    x.alt = '0;
    x.has_alt = 1'b0;
    x.in_slice = in_slice;
    x.accepted = c;
    pending.push_back(x);
  endfunction

  // ingress: returns 1 when the event goes on to its slice
  function automatic bit ingress(bit side, event_t ev, longint c);
    logic [27:0] expected;
    logic [27:0] distance;
    logic [127:0] d = '0;
    if (!sess_valid[side][ev.session]) begin
      sess_valid[side][ev.session] = 1'b1;
      sess_last[side][ev.session] = ev.seq;
      return 1'b1;
    end
    expected = sess_last[side][ev.session] + 28'd1;
    distance = ev.seq - expected;
    if (distance == 28'd0) begin
      sess_last[side][ev.session] = ev.seq;
      return 1'b1;
    end
    d[47:0] = ev.key;
    d[51:48] = (distance < 28'h800_0000) ? AL_SEQ_GAP : AL_SEQ_DUPLICATE;
    d[52] = side;
    d[58:53] = ev.session;
    d[102:75] = ev.seq;
    d[127:103] = expected[24:0];
    cnt_seq_pred++;
    expect_alert(d, 1'b0, 1'b0, c);
    if (distance < 28'h800_0000) begin
      sess_last[side][ev.session] = ev.seq;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // outcome 0 moves, 1 MISSING and moves, 2 DUPLICATE, 3 ILLEGAL
  function automatic int transition(logic [3:0] state, logic [3:0] kind, output logic [3:0] next);
    next = state;
    case (kind)
      EV_NEW: begin
        if (state == ST_NONE) begin next = ST_PENDING; return 0; end
        return (state <= ST_PARTIAL) ? 2 : 3;
      end
      EV_ACK: begin
        if (state == ST_NONE) begin next = ST_OPEN; return 1; end
        if (state == ST_PENDING) begin next = ST_OPEN; return 0; end
        return (state <= ST_PARTIAL) ? 2 : 3;
      end
      EV_PARTIAL_FILL: begin
        if (state >= ST_FILLED) return 3;
        next = ST_PARTIAL;
        return (state <= ST_PENDING) ? 1 : 0;
      end
      EV_FILL: begin
        if (state == ST_FILLED) return 2;
        if (state > ST_FILLED) return 3;
        next = ST_FILLED;
        return (state <= ST_PENDING) ? 1 : 0;
      end
      EV_CANCEL: begin
        if (state == ST_CANCELED) return 2;
        if (state >= ST_FILLED) return 3;
        next = ST_CANCELED;
        return (state == ST_NONE) ? 1 : 0;
      end
      EV_REJECT: begin
        if (state == ST_REJECTED) return 2;
        if (state == ST_NONE) begin next = ST_REJECTED; return 1; end
        if (state == ST_PENDING) begin next = ST_REJECTED; return 0; end
        return 3;
      end
      default: return 3;
    endcase
  endfunction

  function automatic void slice_event(bit side, event_t ev, longint c);
    logic [47:0] key = ev.key;
    int slot = slot_of(key);
    bit found = 1'b0;
    bit flags_free = 1'b0;
    entry_t e = '0;
    entry_t previous;
    logic [3:0] own;
    logic [3:0] next;
    logic [3:0] code = 4'd0;
    logic [19:0] qty_a = 20'd0;
    logic [19:0] qty_b = 20'd0;
    logic [19:0] fill;
    logic [20:0] total = 21'd0;
    int outcome;
    int status;

    if (entries.exists(key)) begin
      status = retire_status(key, c);
      if (status == 2) drop_entry(key);
      else begin
        if (status == 1) fail($sformatf("bench stimulus: event for key %h while its retirement is open", key));
        found = 1'b1;
        e = entries[key];
        flags_free = !agree(e) && !e.aged && maybe_old(e, c);
      end
    end

    // reserved types
    if (ev.kind == 4'd0 || ev.kind > EV_REJECT) begin
      cov_unknown[found] = 1'b1;
      expect_alert(order_alert(key, AL_EVENT_UNKNOWN, side, ev.session, found, e, found ? e.qty : 20'd0, ev.qty),
                   flags_free, 1'b1, c);
      return;
    end

    // no entry
    if (!found) begin
      cov_no_entry[side][ev.kind[2:0]] = 1'b1;
      if (ev.kind != EV_NEW) begin
        expect_alert(order_alert(key, AL_MISSING, side, ev.session, 1'b0, e, 20'd0, ev.qty), 1'b0, 1'b1, c);
        return;
      end
      if (bucket_full(slot, c)) begin
        cnt_tf_pred++;
        expect_alert(order_alert(key, AL_TABLE_FULL, side, ev.session, 1'b0, e, 20'd0, ev.qty), 1'b0, 1'b1, c);
        return;
      end
      e = '0;
      e.valid = 1'b1;
      if (side) e.dc_state = ST_PENDING;
      else e.gw_state = ST_PENDING;
      e.qty = ev.qty;
      e = stamped(e, c);
      e.ready_hi = c + STAMP_SLACK;
      entries[key] = e;
      prior[key] = '0;
      prior_until[key] = c;
      entry_slot[key] = slot;
      bucket_keys[slot].push_back(key);
      release_claim(key);
      return;
    end

    own = side ? e.dc_state : e.gw_state;
    cov_trans[side][own[2:0]][ev.kind[2:0]] = 1'b1;
    outcome = transition(own, ev.kind, next);
    if (outcome >= 2) begin
      expect_alert(order_alert(key, (outcome == 2) ? AL_DUPLICATE : AL_ILLEGAL, side, ev.session, 1'b1, e, e.qty, ev.qty),
                   flags_free, 1'b1, c);
      return;
    end

    previous = e;
    if (side) e.dc_state = next;
    else e.gw_state = next;
    // the stored fill wraps at 20 bits, but FILL_ERROR compares the sum with its carry
    if (ev.kind == EV_PARTIAL_FILL || ev.kind == EV_FILL) begin
      total = {1'b0, side ? e.dc_fill : e.gw_fill} + {1'b0, ev.qty};
      if (side) e.dc_fill = total[19:0];
      else e.gw_fill = total[19:0];
    end
    fill = side ? e.dc_fill : e.gw_fill;

    if (outcome == 1) begin
      code = AL_MISSING;
      qty_a = e.qty;
      qty_b = ev.qty;
    end else if (ev.kind == EV_NEW && ev.qty != e.qty) begin
      code = AL_QTY_MISMATCH;
      qty_a = side ? e.qty : ev.qty;
      qty_b = side ? ev.qty : e.qty;
    end else if ((ev.kind == EV_PARTIAL_FILL && total >= {1'b0, e.qty}) || (ev.kind == EV_FILL && total != {1'b0, e.qty})) begin
      code = AL_FILL_ERROR;
      qty_a = e.qty;
      qty_b = fill;
    end else if (is_terminal(e.gw_state) && is_terminal(e.dc_state) && e.gw_state != e.dc_state) begin
      code = AL_STATE_MISMATCH;
      qty_a = e.gw_fill;
      qty_b = e.dc_fill;
    end else if (is_terminal(e.gw_state) && is_terminal(e.dc_state) && e.gw_fill != e.dc_fill) begin
      code = AL_FILL_MISMATCH;
      qty_a = e.gw_fill;
      qty_b = e.dc_fill;
    end

    // stamp and aged flag
    if (agree(e)) begin
      e = stamped(e, c);
      e.aged = 1'b0;
    end else if (agree(previous) || dc_leads(previous) != side) begin
      e = stamped(e, c);
    end
    e.ready_hi = c + STAMP_SLACK;

    prior[key] = previous;
    prior_until[key] = c;
    entries[key] = e;
    if (code != 4'd0)
      expect_alert(order_alert(key, code, side, ev.session, 1'b1, e, qty_a, qty_b), flags_free && !agree(e), 1'b1, c);
  endfunction

  function automatic void model_accept(bit side, event_t ev, longint c);
    if (side) cnt_dc++;
    else cnt_gw++;
    accepted_total++;
    if (ingress(side, ev, c)) slice_event(side, ev, c);
  endfunction

  // both streams on one key in one cycle: either order is allowed, so predict both
  function automatic void model_pair(event_t gw_event, event_t dc_event, longint c);
    logic [47:0] key = gw_event.key;
    bit forward_gw;
    bit forward_dc;
    bit had;
    bit had_a;
    bit had_b;
    entry_t saved = '0;
    entry_t saved_prior = '0;
    longint saved_until = 0;
    entry_t order_a = '0;
    entry_t order_b = '0;
    int slot = slot_of(key);
    logic [47:0] saved_bucket [$];
    int saved_tf = cnt_tf_pred;
    int unsigned saved_retired = cnt_retired;
    int base = pending.size();
    expect_t list_a [$];
    expect_t list_b [$];
    expect_t x;

    pair_count++;
    cnt_gw++;
    cnt_dc++;
    accepted_total += 2;
    forward_gw = ingress(1'b0, gw_event, c);
    forward_dc = ingress(1'b1, dc_event, c);
    base = pending.size();
    if (!(forward_gw && forward_dc)) begin
      if (forward_gw) slice_event(1'b0, gw_event, c);
      if (forward_dc) slice_event(1'b1, dc_event, c);
      return;
    end

    tidy_slot(slot, c);
    saved_tf = cnt_tf_pred;
    saved_retired = cnt_retired;
    had = entries.exists(key);
    if (had) begin
      saved = entries[key];
      saved_prior = prior[key];
      saved_until = prior_until[key];
    end
    saved_bucket = bucket_keys[slot];

    slice_event(1'b0, gw_event, c);
    slice_event(1'b1, dc_event, c);
    while (pending.size() > base) list_a.push_back(pending.pop_back());
    had_a = entries.exists(key);
    if (had_a) order_a = entries[key];

    if (had) begin
      entries[key] = saved;
      prior[key] = saved_prior;
      prior_until[key] = saved_until;
      entry_slot[key] = slot;
    end else begin
      entries.delete(key);
      prior.delete(key);
      prior_until.delete(key);
      entry_slot.delete(key);
    end
    bucket_keys[slot] = saved_bucket;
    cnt_tf_pred = saved_tf;
    cnt_retired = saved_retired;

    slice_event(1'b1, dc_event, c);
    slice_event(1'b0, gw_event, c);
    while (pending.size() > base) list_b.push_back(pending.pop_back());
    had_b = entries.exists(key);
    if (had_b) order_b = entries[key];

    if (had_a != had_b || list_a.size() != list_b.size()) begin
      fail($sformatf("bench stimulus: same-cycle pair on key %h has outcomes this bench cannot follow", key));
      return;
    end
    if (had_a) entries[key] = order_a;
    for (int i = list_a.size() - 1; i >= 0; i--) begin
      x = list_a[i];
      if (x.data[51:48] != list_b[i].data[51:48]) begin
        fail($sformatf("bench stimulus: same-cycle pair on key %h raises different codes by order", key));
        return;
      end
      if (x.data != list_b[i].data) begin
        x.has_alt = 1'b1;
        x.alt = list_b[i].data;
        x.mask = x.mask & list_b[i].mask;
      end
      pending.push_back(x);
    end
    if (had_a && order_a != order_b) alt_entry[key] = order_b;
  endfunction

  // scanner alerts
  function automatic void check_aged(logic [127:0] d, longint c);
    logic [47:0] key = d[47:0];
    entry_t cand [2];
    entry_t x;
    entry_t e;
    int n;
    int slice;
    longint unsigned hi = coarse_at(c);
    logic [15:0] back = hi[15:0] - d[74:59];
    longint unsigned visit = hi - longint'(back);
    logic [127:0] want;
    logic [127:0] mask = '1;

    mask[74:59] = '0;
    cnt_aged++;
    if (!entries.exists(key)) begin
      fail($sformatf("AGED for a key without a table entry: %s", describe(d)));
      return;
    end
    slice = entry_slot[key] / 256;
    aged_cycles[slice].push_back(c);
    cand[0] = entries[key];
    n = 1;
    if (prior_until[key] >= c - 64) begin
      cand[1] = prior[key];
      n = 2;
    end
    for (int i = 0; i < n; i++) begin
      x = cand[i];
      if (!x.valid || agree(x) || x.aged) continue;
      if (!(visit > coarse_at(x.stamp_lo) + thr_low(c))) continue;
      want = order_alert(key, AL_AGED, dc_leads(x), 6'd0, 1'b1, x, x.gw_fill, x.dc_fill);
      want[127:123] = 5'b00001;
      if (((want ^ d) & mask) != '0) continue;
      if (aged_count_of.exists(key)) aged_count_of[key]++;
      else aged_count_of[key] = 1;
      aged_at[key] = c;
      if (one_terminal(x)) drop_entry(key);
      else begin
        e = entries[key];
        if (!agree(e)) e.aged = 1'b1;
        e.ready_hi = c;
        entries[key] = e;
      end
      return;
    end
    x = cand[0];
    fail($sformatf("AGED not allowed or wrong: seen %s; model gw_state=%0d dc_state=%0d gw_fill=%0d dc_fill=%0d aged=%0d stamp cycles %0d..%0d visit time %0h",
                   describe(d), x.gw_state, x.dc_state, x.gw_fill, x.dc_fill, x.aged, x.stamp_lo, x.stamp_hi, visit));
  endfunction

  function automatic void alert_seen(logic [127:0] d, longint first, longint c);
    logic [3:0] code = d[51:48];
    logic [47:0] key = d[47:0];
    int hit = -1;
    int latency;
    expect_t x;

    cnt_xfer++;
    alerts_total++;
    cov_code[code] = 1'b1;
    seen_of[key].push_back(d);
    if (port_log_on) port_log.push_back(d);
    if (code == AL_AGED) begin
      check_aged(d, c);
      return;
    end

    if (code == AL_SEQ_GAP || code == AL_SEQ_DUPLICATE) begin
      cnt_seq_seen++;
      for (int i = 0; i < pending.size() && hit < 0; i++)
        if (!pending[i].in_slice && ((pending[i].data ^ d) & pending[i].mask) == '0) hit = i;
      for (int i = 0; i < pending.size() && hit < 0; i++)
        if (!pending[i].in_slice && pending[i].data[51:0] == d[51:0]) hit = i;
    end else begin
      if (code == AL_TABLE_FULL) cnt_tf_seen++;
      for (int i = 0; i < pending.size() && hit < 0; i++)
        if (pending[i].in_slice && pending[i].data[47:0] == key) hit = i;
      if (hit >= 0 && pending[hit].data[51:48] != code) begin
        fail($sformatf("alert %s arrived while %s was the next alert expected for its key",
                       describe(d), describe(pending[hit].data)));
        for (int i = hit + 1; i < pending.size(); i++)
          if (pending[i].in_slice && pending[i].data[51:0] == d[51:0]) begin
            pending.delete(i);
            break;
          end
        return;
      end
    end
    if (hit < 0) begin
      fail($sformatf("unexpected alert %s", describe(d)));
      return;
    end

    x = pending[hit];
    pending.delete(hit);
    if (((x.data ^ d) & x.mask) != '0) begin
      if (x.has_alt && ((x.alt ^ d) & x.mask) == '0) begin
        if (alt_entry.exists(key) && entries.exists(key)) entries[key] = alt_entry[key];
      end else begin
        fail($sformatf("alert fields differ: expected %s, seen %s", describe(x.data), describe(d)));
      end
    end
    alt_entry.delete(key);
    if (!time_ok(d[74:59], x.accepted - 8, c))
      fail($sformatf("alert time %h outside %h..%h: %s", d[74:59], coarse_at(x.accepted - 8) & 64'hffff,
                     coarse_at(c) & 64'hffff, describe(d)));

    latency = int'(first - x.accepted);
    if (measure_latency) begin
      latency_of_code[code] = (latency > latency_of_code[code]) ? latency : latency_of_code[code];
      latency_samples++;
      if (latency > max_latency) max_latency = latency;
      if (latency > LATENCY_LIMIT) fail($sformatf("latency %0d cycles for %s", latency, describe(d)));
    end
  endfunction

  // deadlines of the scanner
  function automatic void aging_watch(longint c);
    logic [47:0] gone [$];
    entry_t e;
    foreach (entries[k]) begin
      e = entries[k];
      if (!agree(e) && !e.aged && aged_overdue(e, entry_slot[k] / 256, c)) begin
        fail($sformatf("no AGED for key %h within its window (stamp cycles %0d..%0d)", k, e.stamp_lo, e.stamp_hi));
        e.aged = 1'b1;
        entries[k] = e;
      end
      if (retire_status(k, c) == 2) gone.push_back(k);
    end
    foreach (gone[i]) drop_entry(gone[i]);
    for (int s = 0; s < 4; s++)
      while (aged_cycles[s].size() > 0 && aged_cycles[s][0] < c - 6000) void'(aged_cycles[s].pop_front());
  endfunction

  function automatic int aging_open(longint c);
    int n = 0;
    foreach (entries[k]) if (!agree(entries[k]) && !entries[k].aged && maybe_old(entries[k], c)) n++;
    return n;
  endfunction

  function automatic int retire_open(longint c);
    int n = 0;
    foreach (entries[k]) if (retire_status(k, c) != 0) n++;
    return n;
  endfunction

  function automatic void model_core_reset();
    for (int s = 0; s < 2; s++)
      for (int i = 0; i < 64; i++) begin
        sess_valid[s][i] = 1'b0;
        sess_last[s][i] = 28'd0;
      end
    entries.delete();
    prior.delete();
    prior_until.delete();
    entry_slot.delete();
    alt_entry.delete();
    claim_slot.delete();
    for (int i = 0; i < 1024; i++) begin
      bucket_keys[i].delete();
      slot_claims[i] = 0;
    end
    for (int s = 0; s < 4; s++) aged_cycles[s].delete();
    pending.delete();
    seen_of.delete();
    reg_thr = 16'h0400;
    reg_scale = 6'd10;
    reg_seed_lo = 32'd0;
    reg_seed_hi = 16'd0;
    started = 1'b0;
    start_cycle = -1;
    active_seed = 48'd0;
    active_scale = 10;
    age_thr = 16'h0400;
    age_thr_prev = 16'h0400;
    thr_change = -1000000;
    status_cleared_seen = 1'b0;
    cnt_gw = 0;
    cnt_dc = 0;
    cnt_xfer = 0;
    cnt_seq_pred = 0;
    cnt_seq_seen = 0;
    cnt_tf_pred = 0;
    cnt_tf_seen = 0;
    cnt_aged = 0;
    cnt_retired = 0;
    clear_cycle = cycle;
  endfunction

  // register model
  logic [31:0] write_old_value = 32'd0;
  logic [9:0] write_word = 10'h3ff;

  function automatic logic [31:0] reg_value(logic [9:0] word);
    case (word)
      10'd0: return 32'h4443_5231;
      10'd3: return {16'd0, reg_thr};
      10'd4: return {26'd0, reg_scale};
      10'd5: return reg_seed_lo;
      10'd6: return {16'd0, reg_seed_hi};
      10'd7: return 32'h0041_0004;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [1:0] reg_write_model(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, longint c);
    logic [9:0] word = addr[11:2];
    logic [15:0] thr = reg_thr;
    write_old_value = reg_value(word);
    write_word = word;
    case (word)
      10'd1: begin
        if (strb[0] && data[1]) begin
          cnt_gw = 0;
          cnt_dc = 0;
          cnt_xfer = 0;
          cnt_seq_pred = 0;
          cnt_seq_seen = 0;
          cnt_tf_pred = 0;
          cnt_tf_seen = 0;
          cnt_aged = 0;
          cnt_retired = 0;
          clear_cycle = c;
        end
        if (strb[0] && data[0] && !started) begin
          started = 1'b1;
          start_cycle = c;
          active_seed = {reg_seed_hi, reg_seed_lo};
          active_scale = int'(reg_scale);
        end
      end
      10'd3: begin
        if (strb[0]) thr[7:0] = data[7:0];
        if (strb[1]) thr[15:8] = data[15:8];
        if (thr != reg_thr) begin
          age_thr_prev = age_thr;
          age_thr = thr;
          thr_change = c;
        end
        reg_thr = thr;
      end
      10'd4: if (strb[0]) reg_scale = data[5:0];
      10'd5: for (int b = 0; b < 4; b++) if (strb[b]) reg_seed_lo[8*b +: 8] = data[8*b +: 8];
      10'd6: for (int b = 0; b < 2; b++) if (strb[b]) reg_seed_hi[8*b +: 8] = data[8*b +: 8];
      10'd0, 10'd2, 10'd7, 10'd8, 10'd9, 10'd10, 10'd11, 10'd12, 10'd13, 10'd14: ;
      default: return RESP_SLVERR;
    endcase
    return RESP_OKAY;
  endfunction

  // AXI4-Lite master, one write and one read at a time
  axi_req_t write_queue [$];
  axi_req_t read_queue [$];
  axi_req_t write_now;
  axi_req_t read_now;
  int write_state = 0;
  int read_state = 0;
  int write_wait = 0;
  int read_wait = 0;
  logic [1:0] write_resp_expected = 2'b00;
  logic [31:0] read_expected = 32'd0;
  logic [31:0] read_other = 32'd0;
  bit read_either = 1'b0;
  bit read_alt_valid = 1'b0;
  logic [9:0] read_alt_word = 10'd0;
  logic [31:0] read_alt_value = 32'd0;
  bit read_alt_seen = 1'b0;
  longint read_taken = 0;
  bit write_done [int];
  bit read_done [int];
  logic [31:0] read_result [int];
  int axi_ids = 0;
  longint write_taken = -1;
  int writes_taken = 0;
  int axi_abandoned = 0;
  int same_cycle_rw = 0;

  function automatic bit axi_should_take(longint c);
    return rst_n && axi_rst_n && rst_edges == 0 && c >= core_release + 8 && c >= axi_release + 16;
  endfunction

  function automatic void check_counter(int word, logic [31:0] got, longint c);
    longint from = read_taken - COUNTER_LAG;
    int hist_size = hist.size();
    counts_t h;
    longint unsigned low;
    longint unsigned high;
    string name;
    if (from < clear_cycle) from = clear_cycle;
    if (from >= hist_size) from = hist_size - 1;
    h = hist[from];
    case (word)
      8: begin name = "GW_EVENTS"; low = h.gw; high = cnt_gw; end
      9: begin name = "DC_EVENTS"; low = h.dc; high = cnt_dc; end
      10: begin name = "ALERTS"; low = h.xfer; high = cnt_xfer; end
      11: begin name = "SEQ_ALERTS"; low = h.seq_seen; high = cnt_seq_pred; end
      12: begin name = "TABLE_FULL"; low = h.tf_seen; high = cnt_tf_pred; end
      13: begin name = "AGED"; low = h.aged; high = cnt_aged + aging_open(c); end
      default: begin name = "RETIRED"; low = h.retired; high = cnt_retired + retire_open(c); end
    endcase
    if (got < low || got > high) fail($sformatf("%s read %0d, expected %0d..%0d", name, got, low, high));
    else note($sformatf("%s = %0d (model %0d..%0d)", name, got, low, high));
  endfunction

  function automatic void check_read(logic [11:0] addr, logic [31:0] got, logic [1:0] resp, longint c);
    int word = int'(addr[11:2]);
    if (word > 14) begin
      if (resp != RESP_SLVERR || got != 32'd0) fail($sformatf("read of unmapped %h gave %h resp %0d", addr, got, resp));
      return;
    end
    if (resp != RESP_OKAY) fail($sformatf("read of %h gave resp %0d", addr, resp));
    if (word >= 8) begin
      check_counter(word, got, c);
      return;
    end
    if (word == 2) begin
      if (got[31:3] != 0 || got[0] != (got[1] & got[2])) fail($sformatf("STATUS reads %h", got));
      if (!started && got[1]) fail("STATUS.STARTED before the start was written");
      if (started && read_taken > start_cycle + 24 && !got[1]) fail("STATUS.STARTED missing after the start");
      if (got[2]) status_cleared_seen = 1'b1;
      else begin
        if (status_cleared_seen) fail("STATUS.CLEARED fell without a reset");
        if (ready_seen >= 0 && ready_seen < read_taken - 8)
          fail($sformatf("event ready at cycle %0d before the slices had cleared", ready_seen));
      end
      return;
    end
    if (read_alt_valid && word == int'(read_alt_word) && got == read_alt_value && got != read_expected) begin
      read_alt_seen = 1'b1;
      return;
    end
    if (got != read_expected && !(read_either && got == read_other))
      fail($sformatf("read of %h gave %h, expected %h", addr, got, read_expected));
  endfunction

  function automatic void axi_step(longint c);
    bit write_go;
    bit read_go;

    if (!axi_rst_n) begin
      axi_rst_edges++;
      if (axi_rst_edges >= 2) begin
        axi_armed = 1'b1;
        if (core_armed && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
          fail("AXI ready or valid high during axi_rst_n");
      end
      if (write_state != 0) begin
        write_done[write_now.id] = 1'b1;
        axi_abandoned++;
      end
      if (read_state != 0) begin
        read_done[read_now.id] = 1'b1;
        read_result[read_now.id] = 32'hdead_beef;
        axi_abandoned++;
      end
      write_state = 0;
      read_state = 0;
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_bready <= 1'b0;
      s_axi_arvalid <= 1'b0;
      s_axi_rready <= 1'b0;
      return;
    end
    if (axi_rst_edges > 0) axi_release = c;
    axi_rst_edges = 0;
    if (!axi_armed || !core_armed) return;

    if (s_axi_awready != s_axi_wready) fail("s_axi_awready and s_axi_wready differ");
    read_go = read_state == 1 && s_axi_arready;
    write_go = write_state == 1 && s_axi_awready && s_axi_wready;
    if ((read_go || write_go) && rst_edges >= 4) fail("AXI transfer taken while rst_n holds the core in reset");
    if (s_axi_bvalid && write_state != 2) fail("write response without a write");
    if (s_axi_rvalid && read_state != 2) fail("read data without a read");

    // read first, so a read taken with a write sees the old value
    if (read_go) begin
      read_taken = c;
      read_expected = reg_value(read_now.addr[11:2]);
      read_either = write_state == 2 && write_word == read_now.addr[11:2];
      read_other = write_old_value;
      s_axi_arvalid <= 1'b0;
      s_axi_rready <= 1'b1;
      read_state = 2;
      read_wait = 0;
    end else if (read_state == 1) begin
      if (axi_should_take(c)) read_wait++;
      if (read_wait == 5) fail($sformatf("read address %h not taken within 4 axi_clk cycles of the slave being free", read_now.addr));
    end else if (read_state == 2) begin
      read_wait++;
      if (s_axi_rvalid) begin
        if (read_wait > 4) fail($sformatf("read data of %h after %0d axi_clk cycles", read_now.addr, read_wait));
        check_read(read_now.addr, s_axi_rdata, s_axi_rresp, c);
        read_result[read_now.id] = s_axi_rdata;
        read_done[read_now.id] = 1'b1;
        s_axi_rready <= 1'b0;
        read_state = 0;
      end else if (read_wait == 5) fail($sformatf("no read data for %h within 4 axi_clk cycles", read_now.addr));
    end

    if (write_go && read_go) same_cycle_rw++;
    if (write_go) begin
      write_taken = c;
      writes_taken++;
      write_resp_expected = reg_write_model(write_now.addr, write_now.data, write_now.strb, c);
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_bready <= 1'b1;
      write_state = 2;
      write_wait = 0;
    end else if (write_state == 1) begin
      if (axi_should_take(c)) write_wait++;
      if (write_wait == 5) fail($sformatf("write to %h not taken within 4 axi_clk cycles of the slave being free", write_now.addr));
    end else if (write_state == 2) begin
      write_wait++;
      if (s_axi_bvalid) begin
        if (write_wait > 4) fail($sformatf("write response for %h after %0d axi_clk cycles", write_now.addr, write_wait));
        if (s_axi_bresp != write_resp_expected)
          fail($sformatf("write to %h gave resp %0d, expected %0d", write_now.addr, s_axi_bresp, write_resp_expected));
        write_done[write_now.id] = 1'b1;
        s_axi_bready <= 1'b0;
        write_state = 0;
        write_word = 10'h3ff;
      end else if (write_wait == 5) fail($sformatf("no write response for %h within 4 axi_clk cycles", write_now.addr));
    end

    if (read_state == 0 && read_queue.size() > 0) begin
      read_now = read_queue.pop_front();
      s_axi_arvalid <= 1'b1;
      s_axi_araddr <= read_now.addr;
      read_state = 1;
      read_wait = 0;
    end
    if (write_state == 0 && write_queue.size() > 0) begin
      write_now = write_queue.pop_front();
      s_axi_awvalid <= 1'b1;
      s_axi_awaddr <= write_now.addr;
      s_axi_wvalid <= 1'b1;
      s_axi_wdata <= write_now.data;
      s_axi_wstrb <= write_now.strb;
      write_state = 1;
      write_wait = 0;
    end

    // address and data are free once the handshake is done, so the slave must have taken them
    if (read_state != 1) s_axi_araddr <= 12'(noise64());
    if (write_state != 1) begin
      s_axi_awaddr <= 12'(noise64());
      s_axi_wdata <= 32'(noise64());
      s_axi_wstrb <= 4'(noise64());
    end
  endfunction

  // directed sends
  send_t send_queue [2][$];
  bit offering [2] = '{1'b0, 1'b0};
  event_t offered [2];
  int offered_id [2] = '{-1, -1};
  longint accepted_id [int];
  int send_ids = 0;
  int last_send_of_key [logic [47:0]];
  longint last_accept [2] = '{-10, -10};
  int dir_session [2] = '{0, 0};
  logic [27:0] next_seq [2][64];
  logic [27:0] last_seq [2][64];
  bit seq_used [2][64];

  function automatic logic [27:0] take_seq(bit side, logic [5:0] session);
    logic [27:0] seq = next_seq[side][session];
    next_seq[side][session] = seq + 28'd1;
    last_seq[side][session] = seq;
    seq_used[side][session] = 1'b1;
    return seq;
  endfunction

  function automatic event_t make_event(bit side, logic [47:0] key, logic [3:0] kind, logic [19:0] qty, int session = -1);
    event_t ev;
    ev.reserved = 22'(rand64());
    ev.qty = qty;
    ev.kind = kind;
    ev.key = key;
    ev.session = (session < 0) ? 6'(dir_session[side]) : 6'(session);
    ev.seq = take_seq(side, ev.session);
    return ev;
  endfunction

  function automatic int send_event(bit side, event_t ev, int gap = 0, bit chain = 1'b1, int behind = -1);
    send_t item;
    item.ev = ev;
    item.id = send_ids++;
    item.gap = gap;
    item.after = (chain && last_send_of_key.exists(ev.key)) ? last_send_of_key[ev.key] : behind;
    last_send_of_key[ev.key] = item.id;
    send_queue[side].push_back(item);
    return item.id;
  endfunction

  function automatic int send(bit side, logic [47:0] key, logic [3:0] kind, logic [19:0] qty = 20'd0, int gap = 0);
    return send_event(side, make_event(side, key, kind, qty), gap);
  endfunction

  // random traffic: 0 off, 1 order lifecycles, 2 hot keys
  localparam int MAX_ORDERS = 6000;
  int gen_mode = 0;
  bit gen_enable [2] = '{1'b0, 1'b0};
  int gen_live_target = 1000;
  int gen_mutation = 20;
  int gen_spare_ticks = 64;
  int gen_slice = -1;
  int gen_abandon_every = 0;
  int gen_abandon_left = 0;
  int gen_urgent_ticks = 3000;
  bit gen_seq_faults = 1'b1;
  logic [47:0] hot_keys [$];
  int ord_count = 0;
  logic [47:0] ord_key [MAX_ORDERS];
  logic [5:0] ord_session [MAX_ORDERS][2];
  logic [3:0] ord_kind [MAX_ORDERS][2][8];
  logic [19:0] ord_qty [MAX_ORDERS][2][8];
  int ord_len [MAX_ORDERS][2];
  int ord_pos [MAX_ORDERS][2];
  bit ord_queued [MAX_ORDERS][2];
  int live_index [MAX_ORDERS];
  int live [$];
  int urgent [2][$];
  logic [47:0] abandoned_keys [$];

  function automatic void live_remove(int id);
    int at = live_index[id];
    int last;
    if (at < 0) return;
    last = live[live.size() - 1];
    live[at] = last;
    live_index[last] = at;
    void'(live.pop_back());
    live_index[id] = -1;
  endfunction

  function automatic void gen_reset();
    live.delete();
    urgent[0].delete();
    urgent[1].delete();
    for (int i = 0; i < ord_count; i++) live_index[i] = -1;
  endfunction

  function automatic void build_script(int id);
    logic [3:0] kinds [8];
    logic [19:0] qtys [8];
    logic [19:0] q = 20'(3 + rand_below(2000));
    logic [19:0] a;
    logic [19:0] b;
    int shape = rand_below(100);
    int n = 0;
    int side;

    kinds[n] = EV_NEW;
    qtys[n++] = q;
    if (shape < 10) begin
      kinds[n] = EV_REJECT;
      qtys[n++] = 0;
    end else begin
      kinds[n] = EV_ACK;
      qtys[n++] = 0;
      a = 20'(1 + rand_below(int'(q) - 2));
      b = 20'(1 + rand_below(int'(q - a) - 1));
      if (shape < 25) begin
        kinds[n] = EV_CANCEL;
        qtys[n++] = 0;
      end else if (shape < 40) begin
        kinds[n] = EV_PARTIAL_FILL;
        qtys[n++] = a;
        kinds[n] = EV_CANCEL;
        qtys[n++] = 0;
      end else if (shape < 60) begin
        kinds[n] = EV_FILL;
        qtys[n++] = q;
      end else if (shape < 85) begin
        kinds[n] = EV_PARTIAL_FILL;
        qtys[n++] = a;
        kinds[n] = EV_FILL;
        qtys[n++] = q - a;
      end else begin
        kinds[n] = EV_PARTIAL_FILL;
        qtys[n++] = a;
        kinds[n] = EV_PARTIAL_FILL;
        qtys[n++] = b;
        kinds[n] = EV_FILL;
        qtys[n++] = q - a - b;
      end
    end
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < n; i++) begin
        ord_kind[id][s][i] = kinds[i];
        ord_qty[id][s][i] = qtys[i];
      end
      ord_len[id][s] = n;
      ord_pos[id][s] = 0;
      ord_queued[id][s] = 1'b0;
      ord_session[id][s] = 6'(rand_below(64));
    end

    // order-level faults: a skipped ACK, a wrong quantity on the drop copy
    side = rand_below(2);
    if (chance(gen_mutation) && n > 2 && kinds[1] == EV_ACK) begin
      for (int i = 1; i < n - 1; i++) begin
        ord_kind[id][side][i] = ord_kind[id][side][i + 1];
        ord_qty[id][side][i] = ord_qty[id][side][i + 1];
      end
      ord_len[id][side] = n - 1;
    end
    if (chance(gen_mutation / 2)) ord_qty[id][1][0] = q + 20'd1;
    if (chance(gen_mutation / 2) && kinds[n - 1] == EV_FILL) ord_qty[id][1][n - 1] = qtys[n - 1] + 20'd1;
  endfunction

  function automatic bit gen_safe(logic [47:0] key, longint c);
    entry_t e;
    int shift = scale_eff();
    longint unsigned ahead = ((longint'(512) * tod_step) >> shift) + 1;
    if (!entries.exists(key)) return 1'b1;
    e = entries[key];
    if (agree(e) && !one_terminal(e)) return 1'b1;
    return !(coarse_at(c) + ahead + longint'(gen_spare_ticks) > coarse_at(e.stamp_lo) + thr_low(c));
  endfunction

  function automatic bit gen_usable(int id, int s, longint c);
    if (live_index[id] < 0 || ord_pos[id][s] >= ord_len[id][s]) return 1'b0;
    if (offering[1 - s] && offered[1 - s].key == ord_key[id]) return 1'b0;
    if (!gen_safe(ord_key[id], c)) begin
      live_remove(id);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic event_t gen_emit(int id, int s);
    event_t ev;
    int p = ord_pos[id][s];
    logic [5:0] session = ord_session[id][s];
    bit advance = 1'b1;
    ev.reserved = 22'(rand64());
    ev.key = ord_key[id];
    ev.session = session;
    ev.kind = ord_kind[id][s][p];
    ev.qty = ord_qty[id][s][p];
    if (chance(gen_mutation)) begin
      case (rand_below(4))
        0: begin
          ev.kind = 4'(7 + rand_below(9));
          if (ev.kind == 4'd7 && chance(500)) ev.kind = 4'd0;
          advance = 1'b0;
        end
        1: begin
          if (p > 0 && (ord_kind[id][s][p - 1] == EV_NEW || ord_kind[id][s][p - 1] == EV_ACK)) begin
            ev.kind = ord_kind[id][s][p - 1];
            ev.qty = ord_qty[id][s][p - 1];
            advance = 1'b0;
          end
        end
        2: begin
          if (gen_seq_faults && seq_used[s][session]) begin
            ev.seq = last_seq[s][session] - 28'(rand_below(3));
            return ev;
          end
        end
        default: if (gen_seq_faults) next_seq[s][session] = next_seq[s][session] + 28'(1 + rand_below(40));
      endcase
    end
    ev.seq = take_seq(s, session);
    if (advance) ord_pos[id][s] = p + 1;
    if (ord_pos[id][0] >= ord_len[id][0] && ord_pos[id][1] >= ord_len[id][1]) live_remove(id);
    return ev;
  endfunction

  function automatic bit gen_new_order(int s, longint c, output event_t ev);
    logic [47:0] key;
    int slot;
    int id;
    if (ord_count >= MAX_ORDERS) return 1'b0;
    for (int i = 0; i < 64; i++) begin
      key = (gen_slice >= 0) ? key_in_slot(gen_slice * 256 + rand_below(256), active_seed) : 48'(rand64());
      slot = slot_of(key);
      if (slot_load(slot, c) <= 3) begin
        id = ord_count++;
        claim(key, slot);
        ord_key[id] = key;
        build_script(id);
        live_index[id] = live.size();
        live.push_back(id);
        ord_pos[id][s] = 0;
        ev = gen_emit(id, s);
        if (gen_abandon_left > 0 && gen_abandon_every > 0 && id % gen_abandon_every == 0 && ev.kind == EV_NEW) begin
          gen_abandon_left--;
          abandoned_keys.push_back(key);
          live_remove(id);
        end
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit gen_next(int s, longint c, output event_t ev);
    int id;
    int tries;
    if (gen_mode == 2) begin
      for (tries = 0; tries < 16; tries++) begin
        ev.key = hot_keys[rand_below(hot_keys.size())];
        if (!(offering[1 - s] && offered[1 - s].key == ev.key)) break;
      end
      if (tries == 16) return 1'b0;
      ev.reserved = 22'(rand64());
      ev.session = 6'(s * 9 + 1);
      case (rand_below(20))
        0, 1, 2: ev.kind = EV_NEW;
        3, 4, 5: ev.kind = EV_ACK;
        6, 7, 8, 9, 10, 11: ev.kind = EV_PARTIAL_FILL;
        12, 13, 14: ev.kind = EV_FILL;
        15, 16: ev.kind = EV_CANCEL;
        17: ev.kind = EV_REJECT;
        default: ev.kind = 4'(7 + rand_below(9));
      endcase
      ev.qty = 20'(1 + rand_below(60));
      ev.seq = take_seq(s, ev.session);
      return 1'b1;
    end

    while (urgent[s].size() > 0) begin
      id = urgent[s].pop_front();
      ord_queued[id][s] = 1'b0;
      if (gen_usable(id, s, c)) begin
        ev = gen_emit(id, s);
        return 1'b1;
      end
    end
    if (live.size() < gen_live_target && gen_new_order(s, c, ev)) return 1'b1;
    for (tries = 0; tries < 12 && live.size() > 0; tries++) begin
      id = live[rand_below(live.size())];
      if (gen_usable(id, s, c)) begin
        ev = gen_emit(id, s);
        return 1'b1;
      end
    end
    return gen_new_order(s, c, ev);
  endfunction

  // orders lagging for long get their lagging side served first
  function automatic void gen_scan(longint c);
    logic [47:0] key;
    entry_t e;
    int lag;
    int id;
    for (int i = live.size() - 1; i >= 0; i--) begin
      if (i >= live.size()) continue;
      id = live[i];
      key = ord_key[id];
      if (!entries.exists(key)) continue;
      e = entries[key];
      if (agree(e)) continue;
      if (!gen_safe(key, c)) begin
        live_remove(id);
        continue;
      end
      if (coarse_at(c) <= coarse_at(e.stamp_lo) + gen_urgent_ticks) continue;
      lag = dc_leads(e) ? 0 : 1;
      if (!ord_queued[id][lag] && ord_pos[id][lag] < ord_len[id][lag]) begin
        ord_queued[id][lag] = 1'b1;
        urgent[lag].push_back(id);
      end
    end
  endfunction

  function automatic void offer(int s, event_t ev, int id);
    offering[s] = 1'b1;
    offered[s] = ev;
    offered_id[s] = id;
    stream_valid[s] <= 1'b1;
    stream_data[s] <= ev;
  endfunction

  function automatic void drive_streams(longint c);
    send_t item;
    event_t ev;
    for (int s = 0; s < 2; s++) begin
      if (offering[s]) continue;
      if (send_queue[s].size() > 0) begin
        item = send_queue[s][0];
        if (item.gap > 0) begin
          send_queue[s][0].gap = item.gap - 1;
          continue;
        end
        if (item.after >= 0 && !accepted_id.exists(item.after)) continue;
        void'(send_queue[s].pop_front());
        offer(s, item.ev, item.id);
      end else if (gen_mode != 0 && gen_enable[s]) begin
        if (gen_next(s, c, ev)) offer(s, ev, -1);
      end
    end
  endfunction

  // alert port sampling
  bit alert_head = 1'b0;
  logic [127:0] alert_head_data = '0;
  longint alert_head_since = 0;
  int ready_mode = 0;
  int ready_permille = 500;

  function automatic void sample_alerts(longint c);
    if (alert_valid) begin
      if (!alert_head) begin
        alert_head = 1'b1;
        alert_head_data = alert_data;
        alert_head_since = c;
      end else if (alert_data != alert_head_data) begin
        fail($sformatf("alert_data changed while alert_valid waited: %s became %s", describe(alert_head_data), describe(alert_data)));
        alert_head_data = alert_data;
      end
      if (alert_ready) begin
        alert_seen(alert_data, alert_head_since, c);
        alert_head = 1'b0;
      end
    end else if (alert_head) begin
      fail($sformatf("alert_valid dropped before the transfer of %s", describe(alert_head_data)));
      alert_head = 1'b0;
    end
  endfunction

  longint stream_idle [2] = '{0, 0};
  longint stream_wait [2] = '{0, 0};

  function automatic void sample_events(longint c);
    bit take [2];
    take[0] = offering[0] && gw_ready;
    take[1] = offering[1] && dc_ready;
    for (int s = 0; s < 2; s++) begin
      if (!offering[s]) stream_idle[s]++;
      else if (!take[s] && last_accept[s] != c - 1) stream_wait[s]++;
    end
    for (int s = 0; s < 2; s++)
      if (take[s] && (!started || c <= start_cycle))
        fail($sformatf("stream %0d accepted an event before the start was written", s));
    if (take[0] && take[1] && offered[0].key == offered[1].key) model_pair(offered[0], offered[1], c);
    else
      for (int s = 0; s < 2; s++) if (take[s]) model_accept(s == 1, offered[s], c);
    for (int s = 0; s < 2; s++)
      if (take[s]) begin
        offering[s] = 1'b0;
        stream_valid[s] <= 1'b0;
        if (offered_id[s] >= 0) accepted_id[offered_id[s]] = c;
        last_accept[s] = c;
      end
  endfunction

  function automatic void check_core_outputs(longint c);
    bit ready [2];
    ready[0] = gw_ready;
    ready[1] = dc_ready;
    if (rst_edges >= 2) begin
      if (ready[0] || ready[1]) fail("event ready high during rst_n");
      if (alert_valid) fail("alert_valid high during rst_n");
      return;
    end
    if (rst_edges != 0) return;
    for (int s = 0; s < 2; s++)
      if (ready[s]) begin
        if (!started || c <= start_cycle) fail($sformatf("stream %0d ready before the start was written", s));
        if (last_accept[s] == c - 1) fail($sformatf("stream %0d ready in the cycle after an accepted event", s));
        if (ready_seen < 0) ready_seen = c;
      end
  endfunction

  // central clocked process: every port is sampled and driven here
  always @(posedge clk) begin
    longint c;
    c = tod_at.size();
    cycle = c;
    tod_at.push_back(tod);

    if (!rst_n) rst_edges++;
    else begin
      if (rst_edges > 0) begin
        core_release = c;
        ready_seen = -1;
      end
      rst_edges = 0;
    end

    if (core_armed) begin
      sample_alerts(c);
      sample_events(c);
      check_core_outputs(c);
    end
    if (rst_edges == 1) begin
      model_core_reset();
      alert_head = 1'b0;
    end
    // the first reset comes from an unknown start, so its outputs are judged from the fourth cycle
    if (rst_edges >= 4 && !core_armed) begin
      core_armed = 1'b1;
      check_core_outputs(c);
    end

    if (axi_clk) begin
      axi_step(c);
      -> axi_tick;
    end
    if (core_armed && c % 64 == 0) aging_watch(c);
    if (core_armed && gen_mode == 1 && c % 32 == 0) gen_scan(c);
    drive_streams(c);

    case (ready_mode)
      0: alert_ready <= 1'b1;
      1: alert_ready <= 1'b0;
      default: alert_ready <= chance(ready_permille);
    endcase

    hist.push_back('{cnt_gw, cnt_dc, cnt_xfer, cnt_seq_seen, cnt_tf_seen, cnt_aged, cnt_retired});
    tod <= tod + tod_step + tod_jump;
    tod_jump = 0;
    if (c >= max_cycles) begin
      fail($sformatf("watchdog: %0d cycles", c));
      finish_bench();
    end
    -> tick;
  end

  function automatic void finish_bench();
    $display("bench summary: test %s, %0d cycles, %0d events accepted, %0d alerts, %0d same-cycle pairs, %0d errors",
             test_name, cycle, accepted_total, alerts_total, pair_count, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  // test utilities
  task automatic cycles(int n);
    repeat (n) @(tick);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hf);
    axi_req_t r;
    int waited = 0;
    r.addr = addr;
    r.data = data;
    r.strb = strb;
    r.id = axi_ids++;
    write_queue.push_back(r);
    while (!write_done.exists(r.id) && waited < 2000) begin
      @(tick);
      waited++;
    end
    if (!write_done.exists(r.id)) fail($sformatf("write to %h never completed", addr));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    axi_req_t r;
    int waited = 0;
    r.addr = addr;
    r.data = 32'd0;
    r.strb = 4'd0;
    r.id = axi_ids++;
    read_queue.push_back(r);
    while (!read_done.exists(r.id) && waited < 2000) begin
      @(tick);
      waited++;
    end
    if (!read_done.exists(r.id)) fail($sformatf("read of %h never completed", addr));
    data = read_done.exists(r.id) ? read_result[r.id] : 32'd0;
  endtask

  task automatic read_all_counters();
    logic [31:0] value;
    for (int a = 12'h020; a <= 12'h038; a += 4) reg_read(12'(a), value);
  endtask

  task automatic read_all_registers();
    logic [31:0] value;
    for (int a = 12'h000; a <= 12'h038; a += 4) reg_read(12'(a), value);
  endtask

  task automatic configure(logic [47:0] seed, logic [5:0] scale, logic [15:0] thr);
    reg_write(REG_HASH_SEED_LO, seed[31:0]);
    reg_write(REG_HASH_SEED_HI, {16'd0, seed[47:32]});
    reg_write(REG_TIME_SCALE, {26'd0, scale});
    reg_write(REG_AGE_THRESHOLD, {16'd0, thr});
  endtask

  task automatic start_block();
    logic [31:0] status;
    reg_write(REG_CONTROL, 32'h1);
    for (int i = 0; i < 100; i++) begin
      reg_read(REG_STATUS, status);
      if (status[0]) return;
      cycles(16);
    end
    fail("STATUS.RUNNING never read 1 after the start");
  endtask

  task automatic release_resets();
    @(axi_tick);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    cycles(2);
  endtask

  task automatic boot(logic [47:0] seed, logic [5:0] scale, logic [15:0] thr);
    cycles(16);
    release_resets();
    configure(seed, scale, thr);
    start_block();
  endtask

  task automatic core_reset_pulse(int length = 8);
    @(tick);
    rst_n <= 1'b0;
    cycles(length);
    rst_n <= 1'b1;
  endtask

  task automatic axi_reset_pulse(int length = 4);
    @(axi_tick);
    axi_rst_n <= 1'b0;
    repeat (length) @(axi_tick);
    axi_rst_n <= 1'b1;
  endtask

  function automatic bit traffic_busy();
    return send_queue[0].size() != 0 || send_queue[1].size() != 0 || offering[0] || offering[1] || pending.size() != 0;
  endfunction

  task automatic settle(int extra = 40, int limit = 20000);
    int waited = 0;
    while (traffic_busy() && waited < limit) begin
      @(tick);
      waited++;
    end
    if (traffic_busy()) begin
      fail($sformatf("traffic did not drain: %0d alerts still expected, first %s", pending.size(),
                     (pending.size() > 0) ? describe(pending[0].data) : "none"));
      pending.delete();
    end
    cycles(extra);
  endtask

  // waits until no entry can still be flagged or retired by the scanner
  task automatic scan_quiet(int limit = 8000);
    int waited = 0;
    while ((aging_open(cycle) > 0 || retire_open(cycle) > 0) && waited < limit) begin
      cycles(64);
      waited += 64;
    end
    if (waited >= limit) fail("scanner work still open at the end of the wait");
  endtask

  task automatic wait_aged(logic [47:0] key, int count = 1, int limit = 4000);
    int waited = 0;
    while (!(aged_count_of.exists(key) && aged_count_of[key] >= count) && waited < limit) begin
      @(tick);
      waited++;
    end
    if (waited >= limit) fail($sformatf("no AGED for key %h after %0d cycles", key, limit));
  endtask

  task automatic wait_retired(logic [47:0] key, int limit = 4000);
    int waited = 0;
    while (entries.exists(key) && retire_status(key, cycle) != 2 && waited < limit) begin
      @(tick);
      waited++;
    end
    if (waited >= limit) fail($sformatf("key %h not surely retired after %0d cycles", key, limit));
  endtask

  function automatic logic [47:0] fresh_key();
    logic [47:0] key;
    int slot;
    for (int i = 0; i < 1000; i++) begin
      key = 48'(rand64());
      slot = slot_of(key);
      if (slot_load(slot, cycle) <= 3 && !entries.exists(key)) begin
        claim(key, slot);
        return key;
      end
    end
    fail("bench: no free slot for a fresh key");
    return key;
  endfunction

  function automatic logic [47:0] fresh_key_in_slice(int slice);
    logic [47:0] key;
    int slot;
    for (int i = 0; i < 1000; i++) begin
      slot = slice * 256 + rand_below(256);
      if (slot_load(slot, cycle) <= 3) begin
        key = key_in_slot(slot, active_seed);
        claim(key, slot);
        return key;
      end
    end
    fail("bench: no free slot in the slice");
    return key;
  endfunction

  function automatic int empty_slot(int slice = -1);
    int slot;
    for (int i = 0; i < 4000; i++) begin
      slot = rand_below(1024);
      if (slice >= 0) slot = slice * 256 + (slot % 256);
      if (slot_load(slot, cycle) == 0) return slot;
    end
    fail("bench: no empty slot");
    return 0;
  endfunction

  // keys of one slot from the inverse hash under a given seed
  function automatic logic [47:0] key_in_slot(int slot, logic [47:0] seed);
    logic [47:0] h;
    h[47:38] = 10'(slot);
    h[37:0] = 38'(rand64());
    return unhash48(h, seed);
  endfunction

  // both streams at full rate into one slice, ACKs of unknown keys and NEWs of the hot keys
  logic [47:0] flood_hot [$];
  int flood_count = 0;
  bit flood_on = 1'b0;

  function automatic logic [47:0] unknown_key(int slice);
    logic [47:0] key;
    do key = key_in_slot(slice * 256 + rand_below(256), active_seed);
    while (entries.exists(key) || claim_slot.exists(key));
    return key;
  endfunction

  task automatic flood(int slice, int length, int hot_permille = 0);
    logic [47:0] key;
    bit hot;
    repeat (length) begin
      for (int s = 0; s < 2; s++)
        if (send_queue[s].size() < 2) begin
          hot = flood_hot.size() > 0 && chance(hot_permille);
          key = hot ? flood_hot[rand_below(flood_hot.size())] : unknown_key(slice);
          flood_count++;
          void'(send(s == 1, key, hot ? EV_NEW : EV_ACK, 20'(flood_count)));
        end
      @(tick);
    end
  endtask

  function automatic logic [19:0] prep_side(bit side, logic [47:0] key, logic [3:0] state, logic [19:0] q);
    if (state == ST_NONE) return 20'd0;
    void'(send(side, key, EV_NEW, q));
    case (state)
      ST_OPEN: void'(send(side, key, EV_ACK));
      ST_PARTIAL: begin
        void'(send(side, key, EV_ACK));
        void'(send(side, key, EV_PARTIAL_FILL, 20'd10));
        return 20'd10;
      end
      ST_FILLED: begin
        void'(send(side, key, EV_ACK));
        void'(send(side, key, EV_FILL, q));
        return q;
      end
      ST_CANCELED: begin
        void'(send(side, key, EV_ACK));
        void'(send(side, key, EV_CANCEL));
      end
      ST_REJECTED: void'(send(side, key, EV_REJECT));
      default: ;
    endcase
    return 20'd0;
  endfunction

  // alerts of one key as seen at the port, in order
  function automatic int seen_count(logic [47:0] key);
    return seen_of.exists(key) ? seen_of[key].size() : 0;
  endfunction

  function automatic void check_seen(logic [47:0] key, int index, logic [3:0] code, bit side, logic [3:0] gw_state,
                                     logic [3:0] dc_state, logic [19:0] qty_a, logic [19:0] qty_b);
    logic [127:0] d;
    if (seen_count(key) <= index) begin
      fail($sformatf("key %h: alert %0d (code %0d) not seen", key, index, code));
      return;
    end
    d = seen_of[key][index];
    if (d[51:48] != code || d[52] != side || d[78:75] != gw_state || d[82:79] != dc_state || d[102:83] != qty_a ||
        d[122:103] != qty_b)
      fail($sformatf("key %h alert %0d: seen %s, expected code=%0d side=%0d gw_state=%0d dc_state=%0d qty_a=%0d qty_b=%0d",
                     key, index, describe(d), code, side, gw_state, dc_state, qty_a, qty_b));
  endfunction

  function automatic void check_seen_count(logic [47:0] key, int count);
    if (seen_count(key) != count) fail($sformatf("key %h: %0d alerts seen, expected %0d", key, seen_count(key), count));
  endfunction

  function automatic void print_figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  // the longest time, in the slice's own coarse ticks, from the instant at which the given orders are all old to the
  // first AGED in the last of their buckets
  function automatic longint longest_wait(logic [47:0] keys [$], logic [15:0] old_from);
    longint first [int];
    longint wait_ticks;
    longint worst = 0;
    logic [127:0] d;
    int slot;
    foreach (keys[i]) begin
      slot = slot_of(keys[i]);
      if (!seen_of.exists(keys[i])) continue;
      foreach (seen_of[keys[i]][j]) begin
        d = seen_of[keys[i]][j];
        if (d[51:48] != AL_AGED) continue;
        wait_ticks = longint'(16'(d[74:59] - old_from));
        if (!first.exists(slot) || wait_ticks < first[slot]) first[slot] = wait_ticks;
        break;
      end
    end
    foreach (first[slot]) if (first[slot] > worst) worst = first[slot];
    return worst;
  endfunction

  function automatic void print_sweep(longint sweep);
    note($sformatf("longest sweep %0d cycles, limit %0d", sweep, SCAN_ROUND));
    if (sweep > SCAN_ROUND) fail($sformatf("a sweep took %0d cycles, more than %0d", sweep, SCAN_ROUND));
    print_figure("longest_sweep_cycles", sweep);
  endfunction

  // Scanner visits, watched inside the slices. Only the sweep bench defines VISIT_MONITOR and compiles the monitor,
  // so that signoff's bench and the gate-level runs keep to the ports.
`ifdef VISIT_MONITOR
  longint visit_longest [4];
  int visit_longest_bucket [4];
  longint visit_longest_end [4];
  longint visit_intervals [4];
  longint visit_open [4];
  int visit_open_bucket [4];
  int visit_last_bucket [4];

  for (genvar s = 0; s < 4; s++) begin : visit_watch
    dcr_visit_monitor monitor (
      .clk            (clk),
      .rst_n          (dut.slice[s].core.scanner.rst_n),
      .clear_done     (dut.slice[s].core.scanner.clear_done),
      .grant          (dut.slice[s].core.scanner.grant),
      .bucket         (dut.slice[s].core.scanner.visit_bucket),
      .longest        (visit_longest[s]),
      .longest_bucket (visit_longest_bucket[s]),
      .longest_end    (visit_longest_end[s]),
      .intervals      (visit_intervals[s]),
      .open_longest   (visit_open[s]),
      .open_bucket    (visit_open_bucket[s])
    );

    always @(posedge clk)
      if (dut.slice[s].core.scanner.grant) visit_last_bucket[s] = int'(dut.slice[s].core.scanner.visit_bucket);
  end
`endif

  // the longest time between two visits of one bucket in each slice since the last reset, and the longest wait still
  // open, both held to SCAN_ROUND (+visit_limit=N) where the run claims the bound. +visit_claim=0 only prints them,
  // and +visit_claim=1 holds a run that would only print them. The slice holding the run's old orders (marked) gets a
  // figure of its own
  function automatic void report_visits(bit claimed, int marked = -1);
    int limit = SCAN_ROUND;
    int claim;
    void'($value$plusargs("visit_limit=%d", limit));
    if ($value$plusargs("visit_claim=%d", claim)) claimed = (claim != 0);
`ifdef VISIT_MONITOR
    for (int s = 0; s < 4; s++) begin
      if (visit_intervals[s] == 0) begin
        fail($sformatf("slice %0d: no bucket was visited twice, the visit interval was not measured", s));
        continue;
      end
      note($sformatf("slice %0d: %0d visit intervals, longest %0d cycles for bucket %0d ending at cycle %0d, longest open wait %0d cycles for bucket %0d%s",
                     s, visit_intervals[s], visit_longest[s], visit_longest_bucket[s], visit_longest_end[s],
                     visit_open[s], visit_open_bucket[s], claimed ? $sformatf(", limit %0d", limit) : ", not claimed"));
      print_figure($sformatf("visit_interval_slice%0d", s), visit_longest[s]);
      print_figure($sformatf("visit_interval_bucket_slice%0d", s), visit_longest_bucket[s]);
      if (s == marked) print_figure("visit_interval_marked", visit_longest[s]);
      if (claimed && visit_longest[s] > limit)
        fail($sformatf("slice %0d: bucket %0d went %0d cycles between two visits, more than %0d", s,
                       visit_longest_bucket[s], visit_longest[s], limit));
      if (claimed && visit_open[s] > limit)
        fail($sformatf("slice %0d: bucket %0d not visited for the last %0d cycles, more than %0d", s,
                       visit_open_bucket[s], visit_open[s], limit));
    end
`else
    if (claimed) fail("the visit bound cannot be checked in a bench built without VISIT_MONITOR");
    else note("no visit figures in a bench built without VISIT_MONITOR");
`endif
  endfunction

  // runs
  task automatic run_latency();
    logic [47:0] key;
    bit side;
    boot(48'(rand64()), 6'd10, 16'h0400);
    dir_session = '{3, 3};
    settle(64);
    measure_latency = 1'b1;
    for (int i = 0; i < 48; i++) begin
      key = fresh_key();
      side = i[0];
      cycles(i % 8);
      case ((i / 2) % 6)
        0: void'(send(side, key, EV_ACK, 20'd5));
        1: void'(send(side, key, 4'(7 + (i % 9)), 20'd5));
        2: begin
          void'(send(side, key, EV_NEW, 20'd10));
          settle(24);
          void'(send(side, key, EV_NEW, 20'd10));
        end
        3: begin
          void'(send(side, key, EV_NEW, 20'd10));
          settle(24);
          void'(send(!side, key, EV_NEW, 20'd12));
        end
        4: begin
          next_seq[side][3] = next_seq[side][3] + 28'd3;
          void'(send(side, key, EV_NEW, 20'd10));
        end
        default: begin
          next_seq[side][3] = next_seq[side][3] + 28'd7;
          void'(send(side, key, EV_FILL, 20'd10));
        end
      endcase
      settle(24);
    end
    measure_latency = 1'b0;
    note($sformatf("%0d alerts measured, largest latency %0d cycles", latency_samples, max_latency));
    for (int code = 1; code < 16; code++)
      if (latency_of_code[code] >= 0) note($sformatf("largest latency of code %0d: %0d cycles", code, latency_of_code[code]));
    if (latency_samples < 48) fail("too few latency samples");
    read_all_counters();
    print_figure("alert_latency_cycles", max_latency);
  endtask

  task automatic run_lifecycle();
    logic [47:0] key;
    logic [47:0] keys [$];
    logic [47:0] full_keys [5];
    logic [19:0] fill;
    logic [19:0] q = 20'd100;
    logic [19:0] probe;
    logic [3:0] state;
    logic [3:0] other;
    logic [47:0] carry_key;
    logic [47:0] wrap_key;
    logic [47:0] zero_key;
    logic [47:0] hidden;
    event_t ev;
    int slot;

    boot(48'(rand64()), 6'd10, 16'h4000);
    dir_session = '{5, 9};

    // every event type in every state of each side
    for (int side = 0; side < 2; side++)
      for (int variant = 0; variant < 8; variant++)
        for (int kind = 1; kind <= 6; kind++) begin
          key = fresh_key();
          keys.push_back(key);
          fill = 20'd0;
          state = (variant < 2) ? ST_NONE : 4'(variant - 1);
          if (variant == 1) void'(send(side == 0, key, EV_NEW, q));
          if (variant >= 2) begin
            other = 4'(rand_below(7));
            if (chance(500)) begin
              void'(prep_side(side == 0, key, other, q));
              fill = prep_side(side == 1, key, state, q);
            end else begin
              fill = prep_side(side == 1, key, state, q);
              void'(prep_side(side == 0, key, other, q));
            end
          end
          case (kind)
            1: probe = q;
            3: probe = chance(300) ? q - fill : 20'd5;
            4: probe = chance(300) ? 20'd7 : q - fill;
            default: probe = 20'd0;
          endcase
          void'(send(side == 1, key, 4'(kind), probe));
        end

    // reserved types, with and without an entry
    for (int code = 0; code < 16; code++) begin
      if (code >= 1 && code <= 6) continue;
      for (int side = 0; side < 2; side++) begin
        key = fresh_key();
        keys.push_back(key);
        if ((code + side) % 2 == 1) void'(prep_side(side == 1, key, 4'(1 + rand_below(6)), q));
        void'(send(side == 1, key, 4'(code), 20'd33));
      end
    end

    // quantity checks
    key = fresh_key();
    void'(send(0, key, EV_NEW, 100));
    void'(send(1, key, EV_NEW, 90));
    key = fresh_key();
    void'(send(1, key, EV_NEW, 100));
    void'(send(0, key, EV_NEW, 90));
    key = fresh_key();
    void'(send(0, key, EV_NEW, 100));
    void'(send(0, key, EV_ACK));
    void'(send(0, key, EV_PARTIAL_FILL, 60));
    void'(send(0, key, EV_PARTIAL_FILL, 40));
    key = fresh_key();
    void'(send(1, key, EV_NEW, 100));
    void'(send(1, key, EV_ACK));
    void'(send(1, key, EV_PARTIAL_FILL, 150));
    key = fresh_key();
    void'(send(0, key, EV_NEW, 100));
    void'(send(0, key, EV_ACK));
    void'(send(0, key, EV_PARTIAL_FILL, 30));
    void'(send(0, key, EV_FILL, 50));
    key = fresh_key();
    void'(send(1, key, EV_NEW, 100));
    void'(send(1, key, EV_ACK));
    void'(send(1, key, EV_FILL, 120));
    key = fresh_key();
    void'(send(0, key, EV_NEW, 100));
    void'(send(1, key, EV_NEW, 100));
    void'(send(0, key, EV_ACK));
    void'(send(1, key, EV_ACK));
    void'(send(0, key, EV_PARTIAL_FILL, 30));
    void'(send(1, key, EV_PARTIAL_FILL, 30));
    void'(send(0, key, EV_FILL, 70));
    void'(send(1, key, EV_FILL, 70));
    key = fresh_key();
    void'(send(0, key, EV_NEW, 100));
    void'(send(0, key, EV_ACK));
    void'(send(0, key, EV_FILL, 100));
    void'(send(1, key, EV_NEW, 100));
    void'(send(1, key, EV_ACK));
    void'(send(1, key, EV_CANCEL));
    key = fresh_key();
    void'(send(1, key, EV_NEW, 100));
    void'(send(1, key, EV_REJECT));
    void'(send(0, key, EV_NEW, 100));
    void'(send(0, key, EV_ACK));
    void'(send(0, key, EV_CANCEL));
    key = fresh_key();
    void'(send(0, key, EV_NEW, 100));
    void'(send(0, key, EV_ACK));
    void'(send(0, key, EV_FILL, 90));
    void'(send(1, key, EV_NEW, 100));
    void'(send(1, key, EV_ACK));
    void'(send(1, key, EV_FILL, 100));
    key = fresh_key();
    void'(send(0, key, EV_NEW, 100));
    void'(send(0, key, EV_ACK));
    void'(send(0, key, EV_PARTIAL_FILL, 10));
    void'(send(0, key, EV_CANCEL));
    void'(send(1, key, EV_NEW, 100));
    void'(send(1, key, EV_ACK));
    void'(send(1, key, EV_PARTIAL_FILL, 20));
    void'(send(1, key, EV_CANCEL));
    key = fresh_key();
    void'(send(0, key, EV_NEW, 100));
    void'(send(0, key, EV_ACK));
    void'(send(0, key, EV_FILL, 100));
    void'(send(1, key, EV_NEW, 100));
    void'(send(1, key, EV_FILL, 100));
    void'(send(1, key, EV_FILL, 100));
    key = fresh_key();
    void'(send(0, key, EV_NEW, 100));
    void'(send(0, key, EV_ACK));
    void'(send(0, key, EV_FILL, 100));
    void'(send(1, key, EV_CANCEL));
    key = fresh_key();
    void'(send(0, key, EV_NEW, 100));
    void'(send(0, key, EV_REJECT));
    void'(send(1, key, EV_NEW, 90));

    // fill carry: 999 + 1048076 is stored as 499 but still overfills
    carry_key = fresh_key();
    void'(send(0, carry_key, EV_NEW, 1000));
    void'(send(0, carry_key, EV_ACK));
    void'(send(0, carry_key, EV_PARTIAL_FILL, 999));
    void'(send(0, carry_key, EV_PARTIAL_FILL, 20'd1048076));
    void'(send(0, carry_key, EV_FILL, 501));
    void'(send(1, carry_key, EV_NEW, 1000));
    void'(send(1, carry_key, EV_ACK));
    void'(send(1, carry_key, EV_PARTIAL_FILL, 999));
    void'(send(1, carry_key, EV_FILL, 1));

    // a FILL whose sum wraps to exactly the order quantity
    wrap_key = fresh_key();
    void'(send(1, wrap_key, EV_NEW, 1000));
    void'(send(1, wrap_key, EV_ACK));
    void'(send(1, wrap_key, EV_PARTIAL_FILL, 999));
    void'(send(1, wrap_key, EV_PARTIAL_FILL, 2));
    void'(send(1, wrap_key, EV_FILL, 20'hfffff));
    zero_key = fresh_key();
    void'(send(0, zero_key, EV_NEW, 0));
    void'(send(0, zero_key, EV_ACK));
    void'(send(0, zero_key, EV_PARTIAL_FILL, 1));
    void'(send(0, zero_key, EV_FILL, 20'hfffff));

    // both sides FILLED with fills 0 and 1, but MISSING comes first
    hidden = fresh_key();
    void'(send(0, hidden, EV_NEW, 0));
    void'(send(0, hidden, EV_FILL, 0));
    void'(send(1, hidden, EV_FILL, 1));

    // table full
    slot = empty_slot();
    for (int i = 0; i < 5; i++) begin
      full_keys[i] = key_in_slot(slot, active_seed);
      claim(full_keys[i], slot);
    end
    for (int i = 0; i < 4; i++) void'(send(i % 2 == 1, full_keys[i], EV_NEW, 20'(10 + i)));
    settle(16);
    void'(send(0, full_keys[4], EV_NEW, 20'd44));
    void'(send(1, full_keys[4], EV_ACK));

    // sequence alerts
    key = fresh_key();
    next_seq[0][5] = next_seq[0][5] + 28'd4;
    void'(send(0, key, EV_NEW, 20'd10));
    ev = make_event(1, key, EV_NEW, 20'd10);
    ev.seq = last_seq[1][9] - 28'd1;
    void'(send_event(1, ev));
    settle(40);

    for (int side = 0; side < 2; side++) begin
      for (int st = 0; st < 7; st++)
        for (int kind = 1; kind <= 6; kind++)
          if (!cov_trans[side][st][kind]) fail($sformatf("transition not exercised: side %0d state %0d type %0d", side, st, kind));
      for (int kind = 1; kind <= 6; kind++)
        if (!cov_no_entry[side][kind]) fail($sformatf("type %0d without entry not exercised on side %0d", kind, side));
    end
    if (!cov_unknown[0] || !cov_unknown[1]) fail("reserved type not exercised with and without entry");
    for (int code = 1; code <= 11; code++) if (!cov_code[code]) fail($sformatf("alert code %0d not raised", code));

    check_seen_count(carry_key, 1);
    check_seen(carry_key, 0, AL_FILL_ERROR, 0, ST_PARTIAL, ST_NONE, 20'd1000, 20'd499);
    check_seen_count(wrap_key, 2);
    check_seen(wrap_key, 0, AL_FILL_ERROR, 1, ST_NONE, ST_PARTIAL, 20'd1000, 20'd1001);
    check_seen(wrap_key, 1, AL_FILL_ERROR, 1, ST_NONE, ST_FILLED, 20'd1000, 20'd1000);
    check_seen_count(zero_key, 2);
    check_seen(zero_key, 0, AL_FILL_ERROR, 0, ST_PARTIAL, ST_NONE, 20'd0, 20'd1);
    check_seen(zero_key, 1, AL_FILL_ERROR, 0, ST_FILLED, ST_NONE, 20'd0, 20'd0);
    check_seen_count(hidden, 2);
    check_seen(hidden, 0, AL_MISSING, 0, ST_FILLED, ST_NONE, 20'd0, 20'd0);
    check_seen(hidden, 1, AL_MISSING, 1, ST_FILLED, ST_FILLED, 20'd0, 20'd1);

    // lower the threshold and jump the clock: every disagreeing entry ages, closed ones retire
    reg_write(REG_AGE_THRESHOLD, 32'd16);
    settle(80);
    tod_jump = 64'd20 << 10;

    // the visit that flags the hidden mismatch also retires it, so a drop-copy event right after finds no entry.
    // It goes on its own session because the duplicate above left a gap on session 9.
    fork
      begin
        wait_aged(hidden, 1, 6000);
        void'(send_event(1, make_event(1, hidden, EV_ACK, 20'd0, 4)));
      end
    join_none
    cycles(200);
    scan_quiet(12000);
    if (!cov_code[AL_AGED]) fail("alert code 12 not raised");
    for (int i = 0; i < 40; i++) void'(send(i % 2 == 1, keys[rand_below(keys.size())], EV_ACK));
    settle(40);

    check_seen_count(carry_key, 1);
    check_seen_count(wrap_key, 3);
    check_seen(wrap_key, 2, AL_AGED, 1, ST_NONE, ST_FILLED, 20'd0, 20'd1000);
    check_seen_count(zero_key, 3);
    check_seen(zero_key, 2, AL_AGED, 0, ST_FILLED, ST_NONE, 20'd0, 20'd0);
    check_seen_count(hidden, 4);
    check_seen(hidden, 2, AL_AGED, 1, ST_FILLED, ST_FILLED, 20'd0, 20'd1);
    check_seen(hidden, 3, AL_MISSING, 1, ST_NONE, ST_NONE, 20'd0, 20'd0);
    if (seen_count(hidden) > 2 && (seen_of[hidden][2][58:53] != 6'd0 || seen_of[hidden][2][127:123] != 5'b00001))
      fail($sformatf("AGED of the hidden mismatch has session or flags wrong: %s", describe(seen_of[hidden][2])));
    read_all_counters();
  endtask

  task automatic run_bucket();
    logic [47:0] key;
    logic [47:0] keys [$];
    logic [47:0] group [5];
    logic [47:0] full_keys [5];
    logic [47:0] a_key;
    logic [47:0] b_key;
    logic [47:0] c_key;
    logic [47:0] d_key;
    logic [47:0] e_key;
    logic [47:0] bucket_a [5];
    logic [47:0] bucket_b [5];
    logic [19:0] q;
    int slot;
    int other;
    int first_id;
    int last_id;
    int fills;
    longint span;
    int waited;

    boot(48'(rand64()), 6'd0, 16'h7000);
    dir_session = '{11, 12};

    // random events on the four ways of one bucket, one a cycle
    slot = empty_slot();
    for (int i = 0; i < 4; i++) begin
      key = key_in_slot(slot, active_seed);
      claim(key, slot);
      hot_keys.push_back(key);
    end
    gen_mode = 2;
    gen_enable = '{1'b1, 1'b1};
    cycles(800);
    gen_enable = '{1'b0, 1'b0};
    settle(40);
    gen_mode = 0;

    // back to back on one key, alternating streams
    for (int i = 0; i < 6; i++) begin
      key = fresh_key();
      void'(send(0, key, EV_NEW, 50));
      void'(send(1, key, EV_NEW, (i == 3) ? 20'd40 : 20'd50));
      void'(send(0, key, EV_ACK));
      void'(send(1, key, EV_ACK));
      void'(send(0, key, EV_PARTIAL_FILL, (i == 4) ? 20'd50 : 20'd20));
      void'(send(1, key, EV_PARTIAL_FILL, 20));
      void'(send(0, key, EV_FILL, 30));
      void'(send(1, key, EV_FILL, 30));
    end
    settle(20);

    // pairs on one key, the second stream one cycle behind the first, into one slice faster than it drains.
    // Each ACK raises MISSING with the other side's state, which shows whether the NEW came first.
    keys.delete();
    while (keys.size() < 48) keys.push_back(fresh_key_in_slice(3));
    for (int i = 0; i < 48; i++) begin
      void'(send(i % 2 == 1, keys[i], EV_NEW, 20'(40 + i)));
      void'(send(i % 2 == 0, keys[i], EV_ACK));
    end
    settle(20);

    // back to back on three keys of one bucket
    slot = empty_slot();
    for (int i = 0; i < 3; i++) begin
      group[i] = key_in_slot(slot, active_seed);
      claim(group[i], slot);
    end
    for (int i = 0; i < 3; i++) void'(send(0, group[i], EV_NEW, 20'(30 + i)));
    for (int i = 0; i < 3; i++) void'(send(1, group[i], EV_NEW, 20'(30 + i)));
    for (int i = 0; i < 3; i++) void'(send(0, group[i], EV_ACK));
    for (int i = 0; i < 3; i++) void'(send(1, group[i], EV_ACK));
    for (int i = 0; i < 3; i++) void'(send(0, group[i], EV_FILL, 20'(30 + i)));
    for (int i = 0; i < 3; i++) void'(send(1, group[i], EV_FILL, 20'(31 - i)));
    settle(20);

    // both streams into one bucket in the same cycles, on two keys
    slot = empty_slot();
    group[0] = key_in_slot(slot, active_seed);
    group[1] = key_in_slot(slot, active_seed);
    claim(group[0], slot);
    claim(group[1], slot);
    void'(send(0, group[0], EV_NEW, 500));
    void'(send(1, group[1], EV_NEW, 500));
    void'(send(0, group[0], EV_ACK));
    void'(send(1, group[1], EV_ACK));
    for (int i = 0; i < 8; i++) begin
      void'(send(0, group[0], EV_PARTIAL_FILL, 20'(1 + i)));
      void'(send(1, group[1], EV_PARTIAL_FILL, 20'(1 + i)));
    end
    void'(send(0, group[1], EV_NEW, 500));
    void'(send(1, group[0], EV_NEW, 500));
    settle(20);

    // both streams on one key in one cycle: the order between them is free
    key = fresh_key();
    void'(send_event(0, make_event(0, key, EV_NEW, 100), 0, 1'b0));
    void'(send_event(1, make_event(1, key, EV_NEW, 90), 0, 1'b0));
    settle(20);
    void'(send(0, key, EV_ACK));
    void'(send(0, key, EV_FILL, 100));
    void'(send(1, key, EV_ACK));
    void'(send(1, key, EV_FILL, 90));
    settle(20);
    key = fresh_key();
    void'(send_event(0, make_event(0, key, EV_NEW, 70), 0, 1'b0));
    void'(send_event(1, make_event(1, key, EV_NEW, 70), 0, 1'b0));
    settle(20);
    void'(send_event(0, make_event(0, key, EV_ACK, 0), 0, 1'b0));
    void'(send_event(1, make_event(1, key, EV_ACK, 0), 0, 1'b0));
    settle(20);
    void'(send_event(0, make_event(0, key, EV_FILL, 70), 0, 1'b0));
    void'(send_event(1, make_event(1, key, EV_FILL, 70), 0, 1'b0));
    settle(20);
    note($sformatf("%0d same-cycle pairs on one key", pair_count));

    // a burst at one event every two cycles into slice 2
    keys.delete();
    while (keys.size() < 96) keys.push_back(fresh_key_in_slice(2));
    first_id = send(0, keys[0], EV_NEW, 5);
    for (int i = 1; i < 96; i++) last_id = send(0, keys[i], EV_NEW, 5);
    settle(20);
    span = accepted_id[last_id] - accepted_id[first_id];
    note($sformatf("burst of 96 events into one slice accepted in %0d cycles", span));
    if (span * 3 > 95 * 8) fail($sformatf("one-slice burst too slow: 96 events took %0d cycles", span));

    // both streams into slice 1, one event a cycle offered
    keys.delete();
    while (keys.size() < 128) keys.push_back(fresh_key_in_slice(1));
    first_id = send(0, keys[0], EV_NEW, 6);
    for (int i = 1; i < 128; i++) last_id = send(i % 2 == 1, keys[i], EV_NEW, 6);
    settle(20);
    note($sformatf("128 events from both streams into one slice accepted in %0d cycles",
                   accepted_id[last_id] - accepted_id[first_id]));

    // a fifth NEW into a full bucket
    slot = empty_slot();
    for (int i = 0; i < 5; i++) begin
      full_keys[i] = key_in_slot(slot, active_seed);
      claim(full_keys[i], slot);
    end
    for (int i = 0; i < 4; i++) void'(send(i % 2 == 1, full_keys[i], EV_NEW, 20'd10));
    settle(16);
    void'(send(0, full_keys[4], EV_NEW, 20'd11));
    void'(send(1, full_keys[4], EV_NEW, 20'd12));
    void'(send(0, full_keys[4], EV_ACK));
    settle(16);
    void'(send(1, full_keys[0], EV_NEW, 10));
    void'(send(0, full_keys[0], EV_ACK));
    void'(send(1, full_keys[0], EV_ACK));
    void'(send(0, full_keys[0], EV_FILL, 10));
    void'(send(1, full_keys[0], EV_FILL, 10));
    settle(16);

    // drop-copy NEW then gateway NEW of one key, one to three cycles apart at the ports
    for (int spacing = 1; spacing <= 3; spacing++) begin
      slot = empty_slot();
      key = key_in_slot(slot, active_seed);
      claim(key, slot);
      q = 20'(60 + spacing);
      first_id = send(1, key, EV_NEW, q);
      if (spacing == 1) last_id = send(0, key, EV_NEW, q);
      else begin
        while (!accepted_id.exists(first_id)) @(tick);
        last_id = send_event(0, make_event(0, key, EV_NEW, q), spacing - 2, 1'b0);
      end
      settle(16);
      if (accepted_id[last_id] - accepted_id[first_id] != longint'(spacing))
        fail($sformatf("bench stimulus: NEWs of key %h accepted %0d cycles apart, not %0d", key,
                       accepted_id[last_id] - accepted_id[first_id], spacing));
      void'(send(0, key, EV_NEW, 7));
      void'(send(1, key, EV_ACK));
      void'(send(0, key, EV_ACK));
      void'(send(1, key, EV_NEW, 8));
      for (int i = 0; i < 3; i++) begin
        group[i] = key_in_slot(slot, active_seed);
        claim(group[i], slot);
        void'(send(i % 2 == 1, group[i], EV_NEW, 20'd5));
      end
      settle(16);
      check_seen_count(key, 2);
      check_seen(key, 0, AL_DUPLICATE, 0, ST_PENDING, ST_PENDING, q, 20'd7);
      check_seen(key, 1, AL_DUPLICATE, 1, ST_OPEN, ST_OPEN, q, 20'd8);
      for (int i = 0; i < 3; i++) check_seen_count(group[i], 0);
    end

    // a NEW in bucket A with events on bucket B of the same slice right behind it
    slot = empty_slot();
    other = empty_slot(slot / 256);
    while (other == slot) other = empty_slot(slot / 256);
    for (int i = 0; i < 5; i++) begin
      bucket_a[i] = key_in_slot(slot, active_seed);
      bucket_b[i] = key_in_slot(other, active_seed);
      claim(bucket_a[i], slot);
      claim(bucket_b[i], other);
    end
    for (int step = 0; step < 4; step++) begin
      case (step)
        0: begin
          first_id = send(0, bucket_a[0], EV_NEW, 11);
          last_id = send(0, bucket_b[0], EV_NEW, 21);
        end
        1: begin
          first_id = send(0, bucket_a[1], EV_NEW, 12);
          last_id = send(0, bucket_b[0], EV_ACK);
        end
        2: begin
          first_id = send(0, bucket_a[2], EV_NEW, 13);
          last_id = send_event(1, make_event(1, bucket_b[1], EV_NEW, 22), 0, 1'b1, first_id);
        end
        default: begin
          first_id = send(1, bucket_a[3], EV_NEW, 14);
          last_id = send_event(0, make_event(0, bucket_b[2], EV_NEW, 23), 0, 1'b1, first_id);
        end
      endcase
      settle(16);
      if (accepted_id[last_id] - accepted_id[first_id] != ((step < 2) ? 2 : 1))
        fail($sformatf("bench stimulus: bucket A and B events accepted %0d cycles apart in step %0d",
                       accepted_id[last_id] - accepted_id[first_id], step));
    end
    void'(send(1, bucket_b[3], EV_NEW, 24));
    void'(send(0, bucket_b[0], EV_NEW, 25));
    void'(send(1, bucket_b[1], EV_NEW, 26));
    settle(16);
    void'(send(0, bucket_b[4], EV_NEW, 27));
    void'(send(1, bucket_a[4], EV_NEW, 15));
    settle(16);
    check_seen_count(bucket_b[0], 1);
    check_seen(bucket_b[0], 0, AL_DUPLICATE, 0, ST_OPEN, ST_NONE, 20'd21, 20'd25);
    check_seen_count(bucket_b[1], 1);
    check_seen(bucket_b[1], 0, AL_DUPLICATE, 1, ST_NONE, ST_PENDING, 20'd22, 20'd26);
    check_seen_count(bucket_b[2], 0);
    check_seen_count(bucket_b[3], 0);
    check_seen_count(bucket_b[4], 1);
    check_seen(bucket_b[4], 0, AL_TABLE_FULL, 0, ST_NONE, ST_NONE, 20'd0, 20'd27);
    for (int i = 0; i < 4; i++) check_seen_count(bucket_a[i], 0);
    check_seen_count(bucket_a[4], 1);
    check_seen(bucket_a[4], 0, AL_TABLE_FULL, 1, ST_NONE, ST_NONE, 20'd0, 20'd15);

    // scanner visits beside events on one bucket
    reg_write(REG_AGE_THRESHOLD, 32'h100);
    slot = empty_slot();
    a_key = key_in_slot(slot, active_seed);
    b_key = key_in_slot(slot, active_seed);
    c_key = key_in_slot(slot, active_seed);
    d_key = key_in_slot(slot, active_seed);
    e_key = key_in_slot(slot, active_seed);
    claim(a_key, slot);
    claim(b_key, slot);
    claim(c_key, slot);
    claim(d_key, slot);
    void'(send(0, a_key, EV_NEW, 10));
    void'(send(0, c_key, EV_NEW, 10));
    void'(send(1, c_key, EV_NEW, 10));
    void'(send(0, c_key, EV_ACK));
    void'(send(1, c_key, EV_ACK));
    void'(send(0, c_key, EV_FILL, 10));
    void'(send(1, c_key, EV_FILL, 10));
    void'(send(0, d_key, EV_NEW, 20));
    void'(send(1, d_key, EV_NEW, 20));
    void'(send(0, d_key, EV_ACK));
    void'(send(1, d_key, EV_ACK));
    void'(send(0, b_key, EV_NEW, 20'hfffff));
    void'(send(1, b_key, EV_NEW, 20'hfffff));
    void'(send(0, b_key, EV_ACK));
    void'(send(1, b_key, EV_ACK));
    settle(16);
    fills = 0;
    waited = 0;
    while (waited < 8000 && !(aged_count_of.exists(a_key) && !entries.exists(c_key) && !entries.exists(full_keys[0]))) begin
      if (send_queue[0].size() < 2) begin
        void'(send(0, b_key, EV_PARTIAL_FILL, 1));
        void'(send(1, b_key, EV_PARTIAL_FILL, 1));
        fills++;
      end
      @(tick);
      waited++;
      if (waited % 64 == 0) begin
        if (entries.exists(c_key) && retire_status(c_key, cycle) == 2) drop_entry(c_key);
        if (entries.exists(full_keys[0]) && retire_status(full_keys[0], cycle) == 2) drop_entry(full_keys[0]);
      end
    end
    if (waited >= 8000) fail("bucket visit case did not complete");
    settle(16);
    note($sformatf("%0d partial fills on each side beside the visits", fills));
    void'(send(0, b_key, EV_FILL, 20'hfffff - 20'(fills)));
    void'(send(1, b_key, EV_FILL, 20'hfffff - 20'(fills)));
    void'(send(0, d_key, EV_PARTIAL_FILL, 5));
    void'(send(1, d_key, EV_PARTIAL_FILL, 5));
    void'(send(1, a_key, EV_NEW, 10));
    void'(send(0, c_key, EV_CANCEL));
    void'(send(0, e_key, EV_NEW, 10));
    void'(send(0, full_keys[4], EV_NEW, 13));
    settle(40);
    read_all_counters();
  endtask

  task automatic run_aging();
    logic [47:0] one_gw [4];
    logic [47:0] one_dc [4];
    logic [47:0] runner [4];
    logic [47:0] rejected [4];
    logic [47:0] filled [4];
    logic [47:0] matched [4];
    logic [47:0] agreed [4];
    logic [47:0] aged_open [4];
    logic [47:0] split [4];
    logic [47:0] partial [4];
    logic [47:0] late [4];
    logic [47:0] rule_lag [4];
    logic [47:0] rule_lead [4];
    logic [47:0] rule_split [4];
    logic [47:0] quad [4][4];
    logic [47:0] held_quad [4][4];
    logic [47:0] fill_lag [4][2];
    logic [47:0] closed [4][4];
    logic [47:0] reuse [4][5];
    logic [47:0] beside [4][2];
    logic [47:0] watch [$];
    logic [127:0] d;
    longint first_aged;
    longint last_aged;
    int slot;
    int runner_fills = 0;
    bit runner_on = 1'b0;

    boot(48'(rand64()), 6'd0, 16'd512);
    dir_session = '{20, 21};

    // one-sided and lagging orders, the same set in every slice
    for (int s = 0; s < 4; s++) begin
      one_gw[s] = fresh_key_in_slice(s);
      void'(send(0, one_gw[s], EV_NEW, 10));
      one_dc[s] = fresh_key_in_slice(s);
      void'(send(1, one_dc[s], EV_NEW, 20));
      void'(send(1, one_dc[s], EV_ACK));
      runner[s] = fresh_key_in_slice(s);
      void'(send(0, runner[s], EV_NEW, 1000));
      void'(send(0, runner[s], EV_ACK));
      void'(send(0, runner[s], EV_PARTIAL_FILL, 1));
      slot = empty_slot(s);
      for (int i = 0; i < 4; i++) begin
        quad[s][i] = key_in_slot(slot, active_seed);
        claim(quad[s][i], slot);
      end
      void'(send(0, quad[s][0], EV_NEW, 1));
      void'(send(1, quad[s][1], EV_NEW, 2));
      void'(send(0, quad[s][2], EV_NEW, 3));
      void'(send(0, quad[s][2], EV_ACK));
      void'(send(1, quad[s][3], EV_NEW, 4));
      void'(send(1, quad[s][3], EV_REJECT));
      rejected[s] = fresh_key_in_slice(s);
      void'(send(0, rejected[s], EV_NEW, 10));
      void'(send(0, rejected[s], EV_REJECT));
      filled[s] = fresh_key_in_slice(s);
      void'(send(1, filled[s], EV_NEW, 30));
      void'(send(1, filled[s], EV_ACK));
      void'(send(1, filled[s], EV_FILL, 30));
      matched[s] = fresh_key_in_slice(s);
      void'(send(0, matched[s], EV_NEW, 40));
      void'(send(1, matched[s], EV_NEW, 40));
      void'(send(0, matched[s], EV_ACK));
      void'(send(1, matched[s], EV_ACK));
      void'(send(0, matched[s], EV_FILL, 40));
      void'(send(1, matched[s], EV_FILL, 40));
      agreed[s] = fresh_key_in_slice(s);
      void'(send(1, agreed[s], EV_NEW, 15));
      void'(send(0, agreed[s], EV_NEW, 15));
      aged_open[s] = fresh_key_in_slice(s);
      void'(send(0, aged_open[s], EV_NEW, 50));
      void'(send(0, aged_open[s], EV_ACK));
      split[s] = fresh_key_in_slice(s);
      void'(send(0, split[s], EV_NEW, 60));
      void'(send(0, split[s], EV_REJECT));
      void'(send(1, split[s], EV_NEW, 60));
      void'(send(1, split[s], EV_CANCEL));
      partial[s] = fresh_key_in_slice(s);
      void'(send(0, partial[s], EV_NEW, 100));
      void'(send(0, partial[s], EV_ACK));
      void'(send(0, partial[s], EV_PARTIAL_FILL, 30));
      void'(send(1, partial[s], EV_NEW, 100));
      void'(send(1, partial[s], EV_ACK));
      void'(send(1, partial[s], EV_PARTIAL_FILL, 20));
    end
    settle(80);

    // a closed order is still found before it is old
    for (int s = 0; s < 4; s++) void'(send(0, matched[s], EV_FILL, 40));
    settle(80);

    // the gateway keeps filling while the drop copy stays silent, and tod runs at its own pace,
    // so a stamp moved by the leading side would hold the order back past its window
    runner_on = 1'b1;
    fork
      while (runner_on) begin
        cycles(100);
        if (runner_on) begin
          for (int s = 0; s < 4; s++) void'(send(0, runner[s], EV_PARTIAL_FILL, 1));
          runner_fills++;
        end
      end
    join_none
    for (int s = 0; s < 4; s++) begin
      watch = '{one_gw[s], one_dc[s], runner[s], quad[s][0], quad[s][1], quad[s][2], quad[s][3], rejected[s], filled[s],
                aged_open[s], split[s], partial[s]};
      foreach (watch[i]) wait_aged(watch[i], 1, 3500);
    end
    cycles(200);
    runner_on = 1'b0;
    for (int s = 0; s < 4; s++) wait_retired(matched[s], 3500);
    settle(80);
    note($sformatf("%0d partial fills on each silent order", runner_fills));

    // stamp rules with tod held: only the order whose leader moved may age
    tod_step = 0;
    for (int s = 0; s < 4; s++) begin
      rule_lag[s] = fresh_key_in_slice(s);
      void'(send(0, rule_lag[s], EV_NEW, 10));
      void'(send(0, rule_lag[s], EV_ACK));
      void'(send(0, rule_lag[s], EV_PARTIAL_FILL, 5));
      void'(send(1, rule_lag[s], EV_NEW, 10));
      rule_lead[s] = fresh_key_in_slice(s);
      void'(send(0, rule_lead[s], EV_NEW, 10));
      rule_split[s] = fresh_key_in_slice(s);
      void'(send(0, rule_split[s], EV_NEW, 10));
      void'(send(1, rule_split[s], EV_NEW, 10));

      // both sides PARTIAL with fills of 130 and 100, then the lagging side moves and restarts the stamp
      for (int side = 0; side < 2; side++) begin
        fill_lag[s][side] = fresh_key_in_slice(s);
        void'(send(0, fill_lag[s][side], EV_NEW, 1000));
        void'(send(1, fill_lag[s][side], EV_NEW, 1000));
        void'(send(0, fill_lag[s][side], EV_ACK));
        void'(send(1, fill_lag[s][side], EV_ACK));
        void'(send(side == 0, fill_lag[s][side], EV_PARTIAL_FILL, 130));
        void'(send(side == 1, fill_lag[s][side], EV_PARTIAL_FILL, 100));
      end
    end
    settle(80);
    tod_jump = 64'd400;
    cycles(4);
    for (int s = 0; s < 4; s++) begin
      void'(send(1, rule_lag[s], EV_ACK));
      void'(send(0, rule_lead[s], EV_ACK));
      void'(send(0, rule_split[s], EV_ACK));
      for (int side = 0; side < 2; side++) void'(send(side == 1, fill_lag[s][side], EV_PARTIAL_FILL, 5));
    end
    settle(80);
    tod_jump = 64'd200;
    cycles(4);
    for (int s = 0; s < 4; s++) wait_aged(rule_lead[s], 1, 2600);
    cycles(SCAN_ROUND);
    for (int s = 0; s < 4; s++) begin
      if (aged_count_of.exists(rule_lag[s]) || aged_count_of.exists(rule_split[s]))
        fail($sformatf("AGED in slice %0d for an order whose stamp had moved", s));
      for (int side = 0; side < 2; side++)
        if (aged_count_of.exists(fill_lag[s][side]))
          fail($sformatf("AGED for key %h although its lagging side moved", fill_lag[s][side]));
    end

    // in every slice, four orders of one bucket become old at one instant, so revisits report them
    // before the scanner moves on, and four closed one-sided orders of another bucket are each flagged
    // before they are retired
    for (int s = 0; s < 4; s++) begin
      slot = empty_slot(s);
      for (int i = 0; i < 4; i++) begin
        held_quad[s][i] = key_in_slot(slot, active_seed);
        claim(held_quad[s][i], slot);
        void'(send(i % 2 == 1, held_quad[s][i], EV_NEW, 20'(5 + i)));
      end
      slot = empty_slot(s);
      for (int i = 0; i < 4; i++) begin
        closed[s][i] = key_in_slot(slot, active_seed);
        claim(closed[s][i], slot);
      end
      void'(send(0, closed[s][0], EV_NEW, 31));
      void'(send(0, closed[s][0], EV_CANCEL));
      void'(send(1, closed[s][1], EV_NEW, 32));
      void'(send(1, closed[s][1], EV_REJECT));
      void'(send(0, closed[s][2], EV_NEW, 33));
      void'(send(0, closed[s][2], EV_ACK));
      void'(send(0, closed[s][2], EV_FILL, 33));
      void'(send(1, closed[s][3], EV_NEW, 36));
      void'(send(1, closed[s][3], EV_ACK));
      void'(send(1, closed[s][3], EV_CANCEL));

      // way 0 agrees and way 1 does not, so the visit that flags way 1 writes the bucket with way 0 in it
      slot = empty_slot(s);
      for (int i = 0; i < 2; i++) begin
        beside[s][i] = key_in_slot(slot, active_seed);
        claim(beside[s][i], slot);
      end
      void'(send(0, beside[s][0], EV_NEW, 34));
      void'(send(1, beside[s][0], EV_NEW, 34));
      void'(send(0, beside[s][1], EV_NEW, 35));
    end
    settle(80);
    tod_jump = 64'd600;
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 4; i++) wait_aged(held_quad[s][i], 1, 2600);
      for (int i = 0; i < 4; i++) wait_aged(closed[s][i], 1, 2600);
      wait_aged(beside[s][1], 1, 2600);
    end

    // the agreeing way keeps its aged flag clear, which its DUPLICATE shows
    for (int s = 0; s < 4; s++) void'(send(0, beside[s][0], EV_NEW, 34));
    settle(40);
    for (int s = 0; s < 4; s++) begin
      check_seen_count(beside[s][0], 1);
      check_seen(beside[s][0], 0, AL_DUPLICATE, 0, ST_PENDING, ST_PENDING, 20'd34, 20'd34);
      if (seen_count(beside[s][0]) == 1 && seen_of[beside[s][0]][0][127:123] != 5'd0)
        fail($sformatf("slice %0d: way 0 flagged aged by the visit of way 1: %s", s, describe(seen_of[beside[s][0]][0])));
    end
    foreach (closed[s, i])
      if (entries.exists(closed[s][i])) fail($sformatf("closed order %h still held after its AGED", closed[s][i]));
    cycles(16);

    // the retired ways keep their tags, yet none of them is found, only a new order may take them, and the
    // bucket still holds four
    for (int s = 0; s < 4; s++) begin
      void'(send(1, closed[s][0], EV_ACK));
      void'(send(0, closed[s][1], EV_PARTIAL_FILL, 3));
      void'(send(0, closed[s][2], EV_ACK));
      void'(send(0, closed[s][3], EV_CANCEL));
      void'(send(0, closed[s][0], EV_NEW, 41));
    end
    settle(40);
    for (int s = 0; s < 4; s++) begin
      slot = slot_of(closed[s][0]);
      reuse[s][0] = closed[s][0];
      for (int i = 1; i < 5; i++) begin
        reuse[s][i] = key_in_slot(slot, active_seed);
        claim(reuse[s][i], slot);
      end
      for (int i = 1; i < 4; i++) void'(send(i % 2 == 1, reuse[s][i], EV_NEW, 20'(41 + i)));
    end
    settle(40);
    for (int s = 0; s < 4; s++) begin
      void'(send(1, reuse[s][4], EV_NEW, 45));
      void'(send(0, closed[s][2], EV_FILL, 33));
    end
    settle(40);
    for (int s = 0; s < 4; s++) begin
      check_seen(closed[s][0], 1, AL_MISSING, 1, ST_NONE, ST_NONE, 20'd0, 20'd0);
      check_seen(closed[s][1], 1, AL_MISSING, 0, ST_NONE, ST_NONE, 20'd0, 20'd3);
      check_seen(closed[s][2], 1, AL_MISSING, 0, ST_NONE, ST_NONE, 20'd0, 20'd0);
      check_seen(closed[s][2], 2, AL_MISSING, 0, ST_NONE, ST_NONE, 20'd0, 20'd33);
      check_seen_count(closed[s][3], 2);
      check_seen(closed[s][3], 1, AL_MISSING, 0, ST_NONE, ST_NONE, 20'd0, 20'd0);
      check_seen_count(closed[s][0], 2);
      check_seen_count(reuse[s][4], 1);
      check_seen(reuse[s][4], 0, AL_TABLE_FULL, 1, ST_NONE, ST_NONE, 20'd0, 20'd45);
      first_aged = cycle;
      last_aged = 0;
      for (int i = 0; i < 4; i++)
        if (aged_at.exists(held_quad[s][i])) begin
          if (aged_at[held_quad[s][i]] < first_aged) first_aged = aged_at[held_quad[s][i]];
          if (aged_at[held_quad[s][i]] > last_aged) last_aged = aged_at[held_quad[s][i]];
        end
      note($sformatf("slice %0d: four AGED alerts of one bucket within %0d cycles", s, last_aged - first_aged));
      if (last_aged - first_aged > longint'(SCAN_ROUND / 8))
        fail($sformatf("four old orders of one bucket in slice %0d flagged over %0d cycles, not by revisits", s,
                       last_aged - first_aged));
    end
    tod_step = 1;

    // retired orders answer MISSING, an aged open order retires once terminal. Agreement in PENDING clears
    // the flag, which the DUPLICATE shows, and the next disagreement is flagged again
    for (int s = 0; s < 4; s++) begin
      void'(send(0, aged_open[s], EV_CANCEL));
      void'(send(1, one_gw[s], EV_NEW, 10));
      void'(send(0, one_gw[s], EV_NEW, 12));
      void'(send(1, one_gw[s], EV_ACK));
      void'(send(0, matched[s], EV_CANCEL));
      void'(send(1, rejected[s], EV_ACK));
      void'(send(0, filled[s], EV_ACK));
      void'(send(0, quad[s][3], EV_ACK));
      void'(send(1, split[s], EV_ACK));
      void'(send(0, runner[s], EV_PARTIAL_FILL, 1));
      void'(send(0, beside[s][0], EV_ACK));
    end
    settle(80);
    tod_jump = 64'd520;
    for (int s = 0; s < 4; s++) wait_aged(one_gw[s], 2, 3500);
    for (int s = 0; s < 4; s++) wait_aged(beside[s][0], 1, 3500);
    for (int s = 0; s < 4; s++) wait_retired(aged_open[s], 3500);
    settle(80);
    for (int s = 0; s < 4; s++) begin
      check_seen_count(one_gw[s], 3);
      check_seen(one_gw[s], 0, AL_AGED, 0, ST_PENDING, ST_NONE, 20'd0, 20'd0);
      check_seen(one_gw[s], 1, AL_DUPLICATE, 0, ST_PENDING, ST_PENDING, 20'd10, 20'd12);
      check_seen(one_gw[s], 2, AL_AGED, 1, ST_PENDING, ST_OPEN, 20'd0, 20'd0);
      check_seen_count(beside[s][0], 2);
      check_seen(beside[s][0], 1, AL_AGED, 0, ST_OPEN, ST_PENDING, 20'd0, 20'd0);
      if (seen_count(one_gw[s]) == 3) begin
        d = seen_of[one_gw[s]][1];
        if (d[127:123] != 5'd0) fail($sformatf("slice %0d: flags after agreement should be clear: %s", s, describe(d)));
        d = seen_of[one_gw[s]][2];
        if (d[127:123] != 5'b00001) fail($sformatf("slice %0d: second AGED flags wrong: %s", s, describe(d)));
      end
      if (aged_count_of.exists(agreed[s])) fail($sformatf("slice %0d: AGED for an order agreeing in PENDING", s));
      void'(send(1, aged_open[s], EV_ACK));
    end
    settle(40);

    // a threshold written while running applies to later visits
    reg_write(REG_AGE_THRESHOLD, 32'h7000);
    for (int s = 0; s < 4; s++) begin
      late[s] = fresh_key_in_slice(s);
      void'(send(1, late[s], EV_NEW, 7));
    end
    settle(80);
    tod_jump = 64'h1000;
    cycles(600);
    foreach (late[s]) if (aged_count_of.exists(late[s])) fail("AGED raised below the threshold");
    reg_write(REG_AGE_THRESHOLD, 32'h0400);
    foreach (late[s]) wait_aged(late[s], 1, 3000);
    settle(40);
    sweep_case();
    read_all_counters();
    report_visits(1'b0);
  endtask

  // one sweep of a slice under full event load after a long alert stall, with an old order in every bucket that has
  // room and a second one in 90 of them. Revisits come on top of the visits due, so an order alone in its bucket keeps
  // its bound
  task automatic sweep_case();
    int slice = rand_below(4);
    int order [256];
    int swap;
    int slot;
    int load;
    int doubles = 0;
    int pairs = 0;
    int between = 0;
    int last_slot = -1;
    int step;
    int owed;
    int ticks;
    int ticks_seen;
    int visit_time;
    int first_time;
    logic [47:0] key;
    logic [47:0] singles [$];
    logic [47:0] marks [$];
    logic [15:0] old_from;
    logic [127:0] d;
    longint taken;
    longint stall_from;
    longint idle_from;
    longint sweep;
    longint worst;
    bit all_seen;
    bit flooding = 1'b1;

    tod_step = 0;
    foreach (order[i]) order[i] = i;
    for (int i = 255; i > 0; i--) begin
      swap = rand_below(i + 1);
      {order[i], order[swap]} = {order[swap], order[i]};
    end
    foreach (order[i]) begin
      slot = slice * 256 + order[i];
      load = slot_load(slot, cycle);
      if (load > 3) continue;
      if (load == 0 && doubles < 90) begin
        doubles++;
        key = key_in_slot(slot, active_seed);
        claim(key, slot);
        marks.push_back(key);
        void'(send(i % 2 == 0, key, EV_NEW, 20'(400 + i)));
        load = 1;
      end
      key = key_in_slot(slot, active_seed);
      claim(key, slot);
      marks.push_back(key);
      if (load == 0) singles.push_back(key);
      void'(send(i % 2 == 1, key, EV_NEW, 20'(100 + i)));
    end
    settle(80);

    flood_on = 1'b1;
    fork
      begin
        while (flood_on) flood(slice, 16);
        flooding = 1'b0;
      end
    join_none
    cycles(100);

    // the stall lasts until the slice has taken no event for 200 cycles, so that its scanner owes all the visits it
    // can count, and every order turns old before the stall ends
    ready_mode = 1;
    taken = accepted_total;
    stall_from = cycle;
    idle_from = cycle;
    while (cycle - idle_from < 200 && cycle - stall_from < 3000) begin
      @(tick);
      if (accepted_total != taken) begin
        taken = accepted_total;
        idle_from = cycle;
      end
    end
    if (cycle - idle_from < 200) fail($sformatf("slice %0d still took events 3000 cycles into an alert stall", slice));
    port_log.delete();
    port_log_on = 1'b1;
    old_from = 16'(coarse_at(cycle) + 64'(age_thr) + 64'd3);
    tod_jump = 64'(age_thr) + 64'd2;
    tod_step = 1;
    cycles(16);
    ready_mode = 0;
    for (int waited = 0; waited < 2400; waited += 8) begin
      all_seen = 1'b1;
      foreach (marks[i]) if (!aged_at.exists(marks[i])) all_seen = 1'b0;
      if (all_seen) break;
      cycles(8);
    end
    flood_on = 1'b0;
    while (flooding) @(tick);
    settle(80);
    port_log_on = 1'b0;

    // a visit falls due every seven cycles, and while the scanner owes four or more it takes every slot that it can
    // use, one visit every four cycles. The count kept here starts from twelve owed after the stall, gains the dues
    // up to fifteen and pays one for each bucket passed, so it never exceeds what the scanner owes. While it is six
    // or more, at most one event's alert comes between the alerts of two visits to one bucket or to neighbouring
    // buckets
    foreach (port_log[i]) begin
      d = port_log[i];
      slot = slot_of(d[47:0]);
      visit_time = 16'(d[74:59] - old_from);
      if (slot / 256 != slice || visit_time >= 16'h8000) continue;
      if (d[51:48] != AL_AGED) begin
        between++;
        continue;
      end
      step = 1;
      if (last_slot < 0) begin
        first_time = visit_time;
        ticks_seen = 0;
        owed = 12;
      end else begin
        step = (slot - last_slot + 256) % 256;
        ticks = (visit_time - first_time) / 7;
        owed = (owed + ticks - ticks_seen > 15) ? 15 : owed + ticks - ticks_seen;
        ticks_seen = ticks;
        if (step > 1) owed = owed - (step - 1);
        if (owed >= 6 && step <= 1) begin
          pairs++;
          if (between > 1)
            fail($sformatf("slice %0d after the stall: %0d events issued between the visits of buckets %0d and %0d, while its scanner owed %0d or more",
                           slice, between, last_slot % 256, slot % 256, owed - 1));
        end
      end
      if (step >= 1) owed--;
      last_slot = slot;
      between = 0;
    end
    if (pairs < 16) fail($sformatf("bench stimulus: only %0d pairs of neighbouring visits seen while the scanner owed visits", pairs));
    note($sformatf("slice %0d after the stall: %0d pairs of visits checked for priority", slice, pairs));

    foreach (marks[i]) if (!aged_at.exists(marks[i])) fail($sformatf("old order %h in slice %0d never flagged", marks[i], slice));
    worst = longest_wait(singles, old_from);
    sweep = longest_wait(marks, old_from);
    note($sformatf("slice %0d under full load, %0d buckets with two old orders: last lone order flagged %0d cycles and last bucket visited %0d cycles after they became old",
                   slice, doubles, worst, sweep));
    print_sweep(sweep);
    tod_step = 1;
  endtask

  // sweep bound runs, each after a reset of eight cycles
  task automatic sweep_boot(logic [5:0] scale, logic [15:0] thr);
    cycles(8);
    release_resets();
    configure(48'(rand64()), scale, thr);
    start_block();
  endtask

  // both streams refused at once
  bit refusal_on = 1'b0;
  longint refusal_span = 0;
  longint refusal_longest = 0;

  always @(posedge clk)
    if (refusal_on) begin
      refusal_span = (gw_valid && !gw_ready && dc_valid && !dc_ready) ? refusal_span + 1 : 0;
      if (refusal_span > refusal_longest) refusal_longest = refusal_span;
    end

  // tod, held while the orders were stamped, moves to the first coarse tick at which they are old and then runs on by
  // step a cycle. The tick is returned
  function automatic longint unsigned release_tod(longint unsigned step);
    int shift = scale_eff();
    longint unsigned old_tick = (tod >> shift) + 64'(age_thr) + 64'd1;
    tod_jump = (old_tick << shift) - tod - step;
    tod_step = step;
    return old_tick;
  endfunction

  function automatic longint first_cycle_at(longint unsigned tick, longint from);
    for (longint c = from; c < tod_at.size(); c++) if (coarse_at(c) >= tick) return c;
    return -1;
  endfunction

  // a NEW on one stream for each order, per_bucket orders in each of the first crowded buckets of the slice and one in
  // each other bucket
  task automatic place_marks(int slice, int crowded, int per_bucket, output logic [47:0] marks [$]);
    logic [47:0] key;
    int slot;
    marks.delete();
    for (int bucket = 0; bucket < 256; bucket++)
      for (int i = 0; i < ((bucket < crowded) ? per_bucket : 1); i++) begin
        slot = slice * 256 + bucket;
        key = key_in_slot(slot, active_seed);
        claim(key, slot);
        marks.push_back(key);
        void'(send(marks.size() % 2 == 1, key, EV_NEW, 20'd10));
      end
    settle(80);
  endtask

  function automatic bit all_flagged(logic [47:0] keys [$]);
    foreach (keys[i]) if (!aged_at.exists(keys[i])) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_flagged(logic [47:0] keys [$], int limit);
    int missed = 0;
    for (int waited = 0; waited < limit && !all_flagged(keys); waited += 8) cycles(8);
    foreach (keys[i]) if (!aged_at.exists(keys[i])) missed++;
    if (missed > 0) fail($sformatf("%0d old orders never flagged within %0d cycles", missed, limit));
  endtask

  // cycles from the tod sample of a visit to the transfer of its AGED. The sample is found from the alert's time, so
  // the coarse time must move on every cycle
  function automatic longint alert_path(logic [47:0] key);
    logic [127:0] d;
    if (!aged_at.exists(key)) return -1;
    foreach (seen_of[key][i]) begin
      d = seen_of[key][i];
      if (d[51:48] != AL_AGED) continue;
      for (longint c = aged_at[key]; c >= 0 && c > aged_at[key] - 256; c--)
        if (16'(coarse_at(c)) == d[74:59]) return aged_at[key] - c;
    end
    return -1;
  endfunction

  // A coarse tick of 4,096 cycles cannot time a visit, so the way of a scanner alert to the port is measured first,
  // on eight closed one-sided orders that their visits flag and retire while the coarse time moves on every cycle.
  // Visits two cycles apart can each raise an alert, and these wait for each other at the key restore, so the
  // shortest way seen is taken as that of an alert that waited for none
  task automatic time_alert_path(int slice, output longint path);
    logic [47:0] keys [$];
    longint low = -1;
    longint high = -1;
    longint found;
    int slot;
    int measured = 0;
    int spread_limit;
    tod_step = 0;
    cycles(16);
    for (int i = 0; i < 8; i++) begin
      slot = empty_slot(slice);
      keys.push_back(key_in_slot(slot, active_seed));
      claim(keys[i], slot);
      void'(send(0, keys[i], EV_NEW, 20'd10));
      void'(send(0, keys[i], EV_REJECT));
    end
    settle(80);
    void'(release_tod(64'd1 << scale_eff()));
    wait_flagged(keys, 2600);
    tod_step = 0;
    cycles(16);
    foreach (keys[i]) begin
      found = alert_path(keys[i]);
      if (found < 0) begin
        fail($sformatf("slice %0d: no AGED of order %h matches the tod sample of a visit, so its way to the port was not measured",
                       slice, keys[i]));
        continue;
      end
      if (low < 0 || found < low) low = found;
      if (found > high) high = found;
      measured++;
    end

    // The key restore takes a scanner alert every fourth cycle and the pipeline issues a visit every second cycle at
    // most, so each alert queued ahead adds two cycles at most. A spread beyond two cycles for each of the other
    // alerts means they waited on something else.
    spread_limit = 2 * (keys.size() - 1);
    if (low >= 0) begin
      note($sformatf("slice %0d: an AGED leaves the port %0d cycles after the tod sample of its visit, %0d to %0d over %0d alerts, spread %0d, limit %0d",
                     slice, low, low, high, measured, high - low, spread_limit));
      if (high - low > spread_limit)
        fail($sformatf("scanner alerts of slice %0d took %0d to %0d cycles to the port, a spread over %0d", slice, low, high,
                       spread_limit));
    end
    path = low;
  endtask

  // the first AGED of the last bucket, placed at its visit by the shortest way measured before and counted from the
  // edge at which every bucket holds an old order. An alert that queued behind others places its visit late, so the
  // figure is an upper bound of the sweep. Each alert must carry the coarse time of the cycle so found
  function automatic longint port_sweep(logic [47:0] keys [$], longint path, longint edge_at);
    longint first [int];
    longint visit;
    longint worst = 0;
    logic [127:0] d;
    int slot;
    foreach (keys[i]) begin
      if (!aged_at.exists(keys[i])) continue;
      visit = aged_at[keys[i]] - path;
      foreach (seen_of[keys[i]][j]) begin
        d = seen_of[keys[i]][j];
        if (d[51:48] == AL_AGED && d[74:59] != 16'(coarse_at(visit)))
          fail($sformatf("AGED for %h carries time %h, not that of a visit %0d cycles before the port", keys[i], d[74:59], path));
      end
      slot = slot_of(keys[i]);
      if (!first.exists(slot) || visit < first[slot]) first[slot] = visit;
    end
    foreach (first[slot]) if (first[slot] - edge_at > worst) worst = first[slot] - edge_at;
    return worst;
  endfunction

  // four old orders in each of buckets 0 to 44 of a slice and one in each other (135 revisits), then random order
  // lifecycles without faults at one event a cycle. None of them ages, since a coarse tick is 4,096 cycles.
  // With hot set, every key of the traffic falls in that slice, which then has an event waiting for nearly every slot
  // over 4,096 cycles. The bound is not claimed there
  task automatic run_sweep_load(bit hot);
    int slice;
    logic [47:0] marks [$];
    longint path;
    longint from;
    longint taken;
    longint figure;
    longint sweep;
    longint unsigned old_tick;
    int window = hot ? 4096 : 2048;

    sweep_boot(6'd12, 16'd1);
    if (hot) dir_session = '{32, 33};
    else dir_session = '{26, 27};
    slice = rand_below(4);
    time_alert_path(slice, path);
    place_marks(slice, sweep_crowded(45), 4, marks);

    gen_seq_faults = 1'b0;
    gen_spare_ticks = 0;
    if (hot) gen_slice = slice;
    sweep_wait(slice);
    from = cycle;
    old_tick = release_tod(64'd1);
    taken = accepted_total;
    traffic(hot ? 200 : 1000, 0, 1);
    cycles(window - 1);
    figure = ((accepted_total - taken) * 1000 + window / 2) / window;
    wait_flagged(marks, hot ? 6000 : 3000);
    traffic_stop();
    gen_slice = -1;

    sweep = port_sweep(marks, path, first_cycle_at(old_tick, from));
    note($sformatf("slice %0d: %0d old orders in 256 buckets under %s, last bucket visited %0d cycles after they became old",
                   slice, marks.size(), hot ? "traffic into this slice alone" : "full load", sweep));
    // visits go ahead of a waiting event only while four are owed, and the pace (one slot in 3.5) with the revisits
    // (about one in 13 here) leaves events well over one slot in two; a scanner that is always urgent holds them to
    // exactly one in two, 250 events per 1,000 cycles
    if (hot && figure < 280) fail($sformatf("the slice took %0d events per 1,000 cycles under traffic into it alone, fewer than 280", figure));
    if (hot) begin
      print_figure("hot_events_per_kcycle", figure);
      print_figure("longest_sweep_cycles", sweep);
    end else begin
      print_figure("load_events_per_kcycle", figure);
      print_sweep(sweep);
    end
    read_all_counters();
    report_visits(!hot, slice);
  endtask

  // cycles to wait before the orders turn old (+phase=N), which moves the scanner's position at that moment
  function automatic int sweep_phase();
    int phase = 0;
    void'($value$plusargs("phase=%d", phase));
    return phase;
  endfunction

  // +phase_bucket=N waits first for the slice's scanner to issue a visit of bucket N, which fixes the position
  task automatic sweep_wait(int slice);
    int bucket;
    if ($value$plusargs("phase_bucket=%d", bucket)) begin
`ifdef VISIT_MONITOR
      visit_last_bucket[slice] = -1;
      while (visit_last_bucket[slice] != bucket) @(tick);
      note($sformatf("slice %0d: scanner issued a visit of bucket %0d", slice, bucket));
`else
      fail("+phase_bucket needs a bench built with VISIT_MONITOR");
`endif
    end
    cycles(sweep_phase());
  endtask

  // number of buckets with more than one old order (+crowded=N)
  function automatic int sweep_crowded(int crowded);
    void'($value$plusargs("crowded=%d", crowded));
    return crowded;
  endfunction

  // per_bucket old orders in each of the first crowded buckets of a slice and one in each other, without traffic: three
  // in buckets 0 to 89 (180 revisits) for sweep_runs, four in buckets 0 to 44 (135 revisits) for sweep_full. The coarse
  // time moves on every cycle once they are old, so each AGED carries the cycle of its visit
  task automatic run_sweep_runs(int crowded, int per_bucket);
    int slice;
    logic [47:0] marks [$];
    longint low = -1;
    longint high = -1;
    longint found;
    longint sweep;
    longint unsigned old_tick;

    sweep_boot(6'd12, 16'd1);
    if (per_bucket == 3) dir_session = '{28, 29};
    else dir_session = '{34, 35};
    slice = rand_below(4);
    tod_step = 0;
    cycles(16);
    place_marks(slice, sweep_crowded(crowded), per_bucket, marks);
    sweep_wait(slice);
    old_tick = release_tod(64'd1 << scale_eff());
    wait_flagged(marks, 3000);
    tod_step = 0;
    settle(40);

    foreach (marks[i]) begin
      found = alert_path(marks[i]);
      if (i == 0 || found < low) low = found;
      if (i == 0 || found > high) high = found;
    end
    sweep = longest_wait(marks, 16'(old_tick));
    note($sformatf("slice %0d: %0d old orders in 256 buckets without traffic, last bucket visited %0d cycles after they became old, AGED at the port %0d to %0d cycles after the visit",
                   slice, marks.size(), sweep, low, high));
    print_sweep(sweep);
    read_all_counters();
    report_visits(1'b1, slice);
  endtask

  // two old, disagreeing orders in every bucket of every slice, then full load on all four for 8,192 cycles. TIME_SCALE
  // 0 gives each AGED the cycle of its visit, and with a threshold of 8,000 no order of the traffic ages in that time
  task automatic run_dense_aging();
    logic [47:0] marks [$];
    logic [47:0] slice_marks [$];
    logic [47:0] key;
    logic [15:0] old_from;
    longint taken;
    longint figure;
    int slot;

    sweep_boot(6'd0, 16'd8000);
    dir_session = '{30, 31};
    tod_step = 0;
    cycles(16);
    for (int i = 0; i < 2048; i++) begin
      slot = (i % 4) * 256 + (i / 4) % 256;
      key = key_in_slot(slot, active_seed);
      claim(key, slot);
      marks.push_back(key);
      void'(send(i % 2 == 1, key, EV_NEW, 20'd10));
    end
    settle(200);

    gen_seq_faults = 1'b0;
    old_from = 16'(release_tod(64'd1));
    taken = accepted_total;
    refusal_on = 1'b1;
    traffic(800, 0, 1);
    cycles(8191);
    figure = ((accepted_total - taken) * 1000 + 4096) / 8192;
    wait_flagged(marks, 8000);
    traffic_stop();
    refusal_on = 1'b0;

    note($sformatf("streams idle %0d/%0d cycles, held beyond the cycle after a transfer %0d/%0d cycles over the run",
                   stream_idle[0], stream_idle[1], stream_wait[0], stream_wait[1]));
    print_figure("dense_events_per_kcycle", figure);
    for (int s = 0; s < 4; s++) begin
      slice_marks.delete();
      foreach (marks[i]) if (slot_of(marks[i]) / 256 == s) slice_marks.push_back(marks[i]);
      print_figure($sformatf("sweep_cycles_slice%0d", s), longest_wait(slice_marks, old_from));
    end
    print_figure("longest_refusal_cycles", refusal_longest);
    read_all_counters();
    report_visits(1'b0);
  endtask

  // Four one-sided orders in every bucket of one slice, stamped with tod held under AGE_THRESHOLD 1,000, then a write
  // of AGE_THRESHOLD 0 under full load on all slices, so that all 1,024 turn old at once. TIME_SCALE 16 gives a coarse
  // tick of 65,536 cycles, which the run does not leave once tod moves on. The bound is not claimed here, because the
  // slice's 1,024 AGED alerts alone take about 4,100 cycles at the alert port
  task automatic run_retune();
    int slice;
    logic [47:0] marks [$];
    logic [47:0] key;
    longint written;
    longint taken;
    longint figure;
    longint last = 0;
    longint mark_cycle;
    int slot;
    int shift;

    sweep_boot(6'd16, 16'd1000);
    dir_session = '{36, 37};
    slice = rand_below(4);
    tod_step = 0;
    cycles(16);
    for (int i = 0; i < 1024; i++) begin
      slot = slice * 256 + i % 256;
      key = key_in_slot(slot, active_seed);
      claim(key, slot);
      marks.push_back(key);
      void'(send(i % 2 == 1, key, EV_NEW, 20'd10));
    end
    settle(80);

    // tod to the start of the next coarse tick
    shift = scale_eff();
    tod_jump = (((tod >> shift) + 64'd1) << shift) - tod;
    tod_step = 1;
    cycles(64);

    // The generator keeps a tick of margin before an order could turn old, which under a threshold of 0 would end
    // every order at its first event. None can turn old within this tick, so the margin is taken back.
    gen_seq_faults = 1'b0;
    gen_spare_ticks = -1;
    traffic(1000, 0, 1);
    cycles(511);

    mark_cycle = cycle;
    fork
      reg_write(REG_AGE_THRESHOLD, 32'd0);
    join_none
    while (thr_change < mark_cycle) @(tick);
    written = thr_change;
    taken = accepted_total;
    refusal_span = 0;
    refusal_longest = 0;
    refusal_on = 1'b1;
    cycles(8192);
    figure = ((accepted_total - taken) * 1000 + 4096) / 8192;
    refusal_on = 1'b0;
    wait_flagged(marks, 4000);
    traffic_stop();

    foreach (marks[i]) begin
      if (!aged_count_of.exists(marks[i]) || aged_count_of[marks[i]] != 1)
        fail($sformatf("order %h raised %0d AGED alerts, not exactly one", marks[i],
                       aged_count_of.exists(marks[i]) ? aged_count_of[marks[i]] : 0));
      else if (aged_at[marks[i]] - written > last) last = aged_at[marks[i]] - written;
    end
    note($sformatf("slice %0d: 1024 one-sided orders turned old by the threshold write at cycle %0d, the last AGED left the port %0d cycles later",
                   slice, written, last));
    note($sformatf("streams idle %0d/%0d cycles, held beyond the cycle after a transfer %0d/%0d cycles over the run",
                   stream_idle[0], stream_idle[1], stream_wait[0], stream_wait[1]));
    print_figure("retune_events_per_kcycle", figure);
    print_figure("longest_refusal_cycles", refusal_longest);
    print_figure("last_aged_cycles", last);
    read_all_counters();
    report_visits(1'b0, slice);
  endtask

  function automatic event_t raw_event(logic [47:0] key, logic [3:0] kind, logic [19:0] qty, int session, logic [27:0] seq);
    event_t ev;
    ev.reserved = 22'(rand64());
    ev.qty = qty;
    ev.kind = kind;
    ev.key = key;
    ev.session = 6'(session);
    ev.seq = seq;
    return ev;
  endfunction

  task automatic run_sequence();
    logic [27:0] last [2][64];
    logic [27:0] seq;
    logic [27:0] distance;
    logic [47:0] key;
    int session;
    int window_sessions [2] = '{8, 10};
    logic [27:0] window_base [$];
    logic [47:0] window_dup [$];
    logic [47:0] window_gap [$];
    bit gap_seen;
    bit missing_seen;
    bit side;

    boot(48'(rand64()), 6'd10, 16'h0400);

    // first event of every session on both streams, then the next in order
    for (int s = 0; s < 64; s++)
      for (int k = 0; k < 2; k++) begin
        case (s % 4)
          0: seq = 28'hfff_ffff;
          1: seq = 28'h000_0000;
          2: seq = 28'h800_0000;
          default: seq = 28'(rand64());
        endcase
        last[k][s] = seq;
        void'(send_event(k == 1, raw_event(fresh_key(), EV_NEW, 20'd10, s, seq)));
      end
    for (int s = 0; s < 64; s++)
      for (int k = 0; k < 2; k++) begin
        last[k][s] = last[k][s] + 28'd1;
        void'(send_event(k == 1, raw_event(fresh_key(), EV_NEW, 20'd10, s, last[k][s])));
      end
    settle(20);

    // gaps, duplicates and the wrap on session 7 of each stream
    for (int k = 0; k < 2; k++) begin
      side = k == 1;
      last[k][7] = last[k][7] + 28'd2;
      void'(send_event(side, raw_event(fresh_key(), EV_NEW, 20'd10, 7, last[k][7])));
      last[k][7] = last[k][7] + 28'h800_0000;
      void'(send_event(side, raw_event(fresh_key(), EV_NEW, 20'd10, 7, last[k][7])));
      key = fresh_key();
      void'(send_event(side, raw_event(key, EV_NEW, 20'd10, 7, last[k][7] + 28'h800_0001)));
      void'(send_event(side, raw_event(key, EV_ACK, 20'd0, 7, last[k][7] + 28'd1)));
      last[k][7] = last[k][7] + 28'd1;
      void'(send_event(side, raw_event(fresh_key(), EV_NEW, 20'd10, 7, last[k][7])));
      void'(send_event(side, raw_event(fresh_key(), EV_NEW, 20'd10, 7, last[k][7] - 28'd5)));
      last[k][7] = 28'hfff_fffe;
      void'(send_event(side, raw_event(fresh_key(), EV_NEW, 20'd10, 7, last[k][7])));
      for (int i = 0; i < 3; i++) begin
        last[k][7] = last[k][7] + 28'd1;
        void'(send_event(side, raw_event(fresh_key(), EV_NEW, 20'd10, 7, last[k][7])));
      end
      last[k][7] = 28'habc_def0;
      key = fresh_key();
      void'(send_event(side, raw_event(key, EV_NEW, 20'd10, 7, last[k][7])));
      last[k][7] = last[k][7] + 28'd1;
      void'(send_event(side, raw_event(key, EV_ACK, 20'd0, 7, last[k][7])));
      void'(send_event(side, raw_event(key, EV_ACK, 20'd0, 7, last[k][7])));
    end
    settle(20);

    // the window edge from one accepted number n: n + 1 + 2^27 is discarded, n + 2^27 is forwarded.
    // ACKs of unknown keys show which of them reached the table. Session 10 puts the edge across the wrap.
    for (int k = 0; k < 2; k++) begin
      side = k == 1;
      foreach (window_sessions[i]) begin
        session = window_sessions[i];
        last[k][session] = last[k][session] + 28'd1;
        window_base.push_back(last[k][session]);
        void'(send_event(side, raw_event(fresh_key(), EV_NEW, 20'd10, session, last[k][session])));
        window_dup.push_back(fresh_key());
        void'(send_event(side, raw_event(window_dup[$], EV_ACK, 20'd3, session, last[k][session] + 28'h800_0001)));
        window_gap.push_back(fresh_key());
        void'(send_event(side, raw_event(window_gap[$], EV_ACK, 20'd4, session, last[k][session] + 28'h800_0000)));
        last[k][session] = last[k][session] + 28'h800_0000;
        last[k][session] = last[k][session] + 28'd1;
        void'(send_event(side, raw_event(fresh_key(), EV_ACK, 20'd5, session, last[k][session])));
      end
    end
    settle(20);
    foreach (window_dup[i]) begin
      seq = window_base[i] + 28'd1;
      check_seen_count(window_dup[i], 1);
      if (seen_count(window_dup[i]) > 0 && (seen_of[window_dup[i]][0][51:48] != AL_SEQ_DUPLICATE ||
          seen_of[window_dup[i]][0][102:75] != seq + 28'h800_0000 || seen_of[window_dup[i]][0][127:103] != seq[24:0]))
        fail($sformatf("n + 1 + 2^27 after n = %h: seen %s", window_base[i], describe(seen_of[window_dup[i]][0])));
      check_seen_count(window_gap[i], 2);
      if (seen_count(window_gap[i]) == 2) begin
        key = window_gap[i];
        gap_seen = 1'b0;
        missing_seen = 1'b0;
        for (int j = 0; j < 2; j++) begin
          if (seen_of[key][j][51:48] == AL_SEQ_GAP && seen_of[key][j][102:75] == seq + 28'h7ff_ffff &&
              seen_of[key][j][127:103] == seq[24:0]) gap_seen = 1'b1;
          if (seen_of[key][j][51:48] == AL_MISSING) missing_seen = 1'b1;
        end
        if (!gap_seen || !missing_seen)
          fail($sformatf("n + 2^27 after n = %h: seen %s and %s", window_base[i], describe(seen_of[key][0]),
                         describe(seen_of[key][1])));
      end
    end

    // random perturbations, both streams on the same few sessions at full rate
    for (int i = 0; i < 400; i++) begin
      side = i[0];
      session = rand_below(4);
      case (rand_below(12))
        0: distance = 28'(1 + rand_below(1000));
        1: distance = 28'h7ff_ffff - 28'(rand_below(2));
        2: distance = 28'h800_0000 + 28'(rand_below(2));
        3: distance = 28'hfff_ffff - 28'(rand_below(20));
        default: distance = 28'd0;
      endcase
      seq = last[side][session] + 28'd1 + distance;
      if (distance < 28'h800_0000) last[side][session] = seq;
      void'(send_event(side, raw_event(fresh_key(), chance(100) ? EV_ACK : EV_NEW, 20'd10, session, seq)));
    end
    settle(20);
    read_all_counters();

    // after rst_n every session starts again, whatever its number
    core_reset_pulse(8);
    cycles(4);
    configure(48'(rand64()), 6'd10, 16'h0400);
    start_block();
    for (int s = 0; s < 64; s++)
      for (int k = 0; k < 2; k++)
        void'(send_event(k == 1, raw_event(fresh_key(), EV_NEW, 20'd10, s, last[k][s])));
    for (int s = 0; s < 64; s += 9)
      for (int k = 0; k < 2; k++)
        void'(send_event(k == 1, raw_event(fresh_key(), EV_NEW, 20'd10, s, last[k][s] + 28'd9)));
    settle(20);
    read_all_counters();
  endtask

  task automatic table_full_case(logic [47:0] seed, bit expect_full);
    logic [47:0] keys [5];
    int slot = empty_slot();
    for (int i = 0; i < 5; i++) begin
      keys[i] = key_in_slot(slot, seed);
      if (slot_of(keys[i]) == slot) claim(keys[i], slot);
    end
    for (int i = 0; i < 4; i++) void'(send(i % 2 == 1, keys[i], EV_NEW, 20'(20 + i)));
    settle(16);
    void'(send(0, keys[4], EV_NEW, 20'd25));
    settle(16);
    if (expect_full && cov_code[AL_TABLE_FULL] == 1'b0) fail("no TABLE_FULL for a fifth key of one bucket");
  endtask

  task automatic run_axi();
    logic [31:0] value;
    logic [47:0] seed_a = 48'(rand64());
    logic [47:0] seed_b = 48'(rand64());
    logic [47:0] key;
    logic [11:0] unmapped [8] = '{12'h03c, 12'h040, 12'h07c, 12'h100, 12'h400, 12'h800, 12'hffc, 12'hfff};
    logic [11:0] read_only [10] = '{REG_ID, REG_STATUS, REG_GEOMETRY, REG_GW_EVENTS, REG_DC_EVENTS, REG_ALERTS,
                                     REG_SEQ_ALERTS, REG_TABLE_FULL, REG_AGED, REG_RETIRED};
    axi_req_t r;
    int id;
    int tf_before;
    logic [15:0] thr_old;

    cycles(16);
    release_resets();

    // reset values and access
    read_all_registers();
    reg_write(REG_AGE_THRESHOLD, 32'hffff_ffff);
    reg_write(REG_TIME_SCALE, 32'hffff_ffff);
    reg_write(REG_HASH_SEED_LO, 32'hffff_ffff);
    reg_write(REG_HASH_SEED_HI, 32'hffff_ffff);
    read_all_registers();
    foreach (read_only[i]) reg_write(read_only[i], 32'hffff_ffff);
    reg_write(REG_CONTROL, 32'h0);
    read_all_registers();
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'h0000_0001);
      reg_read(unmapped[i], value);
    end
    read_all_registers();

    // address bits 1:0 are ignored
    reg_read(12'h001, value);
    reg_read(12'h002, value);
    reg_read(12'h003, value);
    reg_write(12'h00e, 32'h0000_0777);
    reg_read(REG_AGE_THRESHOLD, value);

    // byte strobes
    reg_write(REG_HASH_SEED_LO, 32'h0, 4'hf);
    reg_write(REG_HASH_SEED_LO, 32'h1122_3344, 4'b0001);
    reg_read(REG_HASH_SEED_LO, value);
    reg_write(REG_HASH_SEED_LO, 32'h5566_7788, 4'b0110);
    reg_read(REG_HASH_SEED_LO, value);
    reg_write(REG_HASH_SEED_LO, 32'h99aa_bbcc, 4'b1000);
    reg_read(REG_HASH_SEED_LO, value);
    reg_write(REG_AGE_THRESHOLD, 32'h0000_ab00, 4'b0010);
    reg_read(REG_AGE_THRESHOLD, value);
    reg_write(REG_AGE_THRESHOLD, 32'h00cd_00ef, 4'b0100);
    reg_read(REG_AGE_THRESHOLD, value);
    reg_write(REG_TIME_SCALE, 32'h0000_0300, 4'b1110);
    reg_read(REG_TIME_SCALE, value);
    reg_write(REG_HASH_SEED_HI, 32'h5566_7788, 4'b0011);
    reg_write(REG_HASH_SEED_HI, 32'hffff_0000, 4'b1100);
    reg_read(REG_HASH_SEED_HI, value);
    reg_write(REG_CONTROL, 32'hffff_fffc);
    reg_read(REG_STATUS, value);

    // a seed programmed before the start takes effect
    configure(seed_a, 6'd0, 16'h7000);
    start_block();
    read_all_registers();
    table_full_case(seed_a, 1'b1);
    table_full_case(48'd0, 1'b0);

    // seed and time scale written while running stay inactive
    reg_write(REG_HASH_SEED_LO, seed_b[31:0]);
    reg_write(REG_HASH_SEED_HI, {16'd0, seed_b[47:32]});
    reg_write(REG_TIME_SCALE, 32'd7);
    read_all_registers();
    tf_before = cnt_tf_pred;
    table_full_case(seed_a, 1'b1);
    if (cnt_tf_pred == tf_before) fail("bench: table full case under the active seed produced no TABLE_FULL");
    for (int i = 0; i < 8; i++) void'(send(i % 2 == 1, fresh_key(), EV_CANCEL));
    settle(16);

    // a start written while running does nothing
    key = fresh_key();
    void'(send(0, key, EV_NEW, 9));
    settle(16);
    reg_write(REG_CONTROL, 32'h1);
    reg_read(REG_STATUS, value);
    void'(send(0, key, EV_NEW, 9));
    settle(16);

    // counters against traffic, read while it runs
    gen_mode = 1;
    gen_live_target = 200;
    gen_mutation = 100;
    gen_enable = '{1'b1, 1'b1};
    cycles(600);
    read_all_counters();

    // a read and a write taken in one cycle: the read sees the old value
    @(axi_tick);
    r.addr = REG_AGE_THRESHOLD;
    r.data = 32'h0000_6000;
    r.strb = 4'hf;
    r.id = axi_ids++;
    write_queue.push_back(r);
    id = axi_ids++;
    read_queue.push_back('{REG_AGE_THRESHOLD, 32'd0, 4'd0, id});
    while (!read_done.exists(id) || !write_done.exists(r.id)) @(tick);
    if (same_cycle_rw == 0) fail("bench: the read and the write were not taken in one cycle");

    // axi_rst_n alone during a read and during a write, with traffic running
    id = axi_ids++;
    read_queue.push_back('{REG_GW_EVENTS, 32'd0, 4'd0, id});
    while (read_state != 2 && !read_done.exists(id)) @(tick);
    axi_reset_pulse(4);
    cycles(8);
    thr_old = reg_thr;
    r.addr = REG_AGE_THRESHOLD;
    r.data = 32'h0000_5000;
    r.id = axi_ids++;
    write_queue.push_back(r);
    while (write_state != 2 && !write_done.exists(r.id)) @(tick);
    axi_reset_pulse(4);
    cycles(8);
    read_alt_valid = 1'b1;
    read_alt_word = REG_AGE_THRESHOLD[11:2];
    read_alt_value = {16'd0, thr_old};
    read_alt_seen = 1'b0;
    reg_read(REG_AGE_THRESHOLD, value);
    read_alt_valid = 1'b0;
    if (read_alt_seen) begin
      note("write abandoned by axi_rst_n did not act");
      reg_thr = thr_old;
      age_thr = thr_old;
    end
    read_all_registers();
    cycles(400);
    gen_enable = '{1'b0, 1'b0};
    settle(40);
    gen_mode = 0;
    read_all_counters();

    // CLEAR_COUNTERS clears once, then counting goes on
    reg_write(REG_CONTROL, 32'h2);
    read_all_counters();
    for (int i = 0; i < 6; i++) void'(send(i % 2 == 1, fresh_key(), (i < 3) ? EV_ACK : EV_NEW, 20'd4));
    settle(16);
    read_all_counters();
    reg_write(REG_CONTROL, 32'h3);
    read_all_counters();

    // a time scale above 48 acts as 48, after a fresh start with a new seed
    core_reset_pulse(8);
    cycles(4);
    tod_jump = 64'h0123 << 48;
    read_all_registers();
    reg_write(REG_TIME_SCALE, 32'd63);
    reg_write(REG_HASH_SEED_LO, seed_b[31:0]);
    reg_write(REG_HASH_SEED_HI, {16'd0, seed_b[47:32]});
    start_block();
    read_all_registers();
    for (int i = 0; i < 6; i++) void'(send(i % 2 == 1, fresh_key(), EV_PARTIAL_FILL, 20'd4));
    table_full_case(seed_b, 1'b1);
    settle(16);
    read_all_counters();
  endtask

  // the drop copy starts one cycle after the gateway, so the streams interleave
  task automatic traffic(int live_target, int mutation, int length);
    gen_mode = 1;
    gen_live_target = live_target;
    gen_mutation = mutation;
    gen_enable[0] = 1'b1;
    @(tick);
    gen_enable[1] = 1'b1;
    cycles(length - 1);
  endtask

  task automatic traffic_stop();
    gen_enable = '{1'b0, 1'b0};
    settle(40);
    gen_mode = 0;
  endtask

  task automatic run_reset();
    logic [31:0] value;
    logic [47:0] early [2];
    logic [47:0] key;
    logic [47:0] seed;
    axi_req_t r;
    int previous;
    int id;

    // an access in the first cycle after both resets end
    cycles(16);
    @(axi_tick);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    read_queue.push_back('{REG_ID, 32'd0, 4'd0, axi_ids++});
    early[0] = fresh_key();
    early[1] = fresh_key();
    void'(send(0, early[0], EV_NEW, 20'd5));
    void'(send(1, early[1], EV_NEW, 20'd6));
    cycles(40);
    configure(48'(rand64()), 6'd0, 16'h7000);
    reg_write(REG_CONTROL, 32'h1);
    for (int i = 0; i < 200; i++) begin
      reg_read(REG_STATUS, value);
      if (value[0]) break;
    end
    settle(20);

    // the first entries were written after the table clear, so their ACKs find them
    void'(send(0, early[0], EV_ACK));
    void'(send(1, early[1], EV_ACK));
    settle(20);
    check_seen_count(early[0], 0);
    check_seen_count(early[1], 0);

    // rst_n alone in mid-traffic, with reads and events waiting during the reset
    traffic(300, 50, 700);
    gen_enable = '{1'b0, 1'b0};
    fork
      core_reset_pulse(8);
      begin
        cycles(3);
        read_queue.push_back('{REG_ID, 32'd0, 4'd0, axi_ids++});
        read_queue.push_back('{REG_GEOMETRY, 32'd0, 4'd0, axi_ids++});
        early[0] = fresh_key();
        early[1] = fresh_key();
        void'(send(0, early[0], EV_NEW, 20'd7));
        void'(send(1, early[1], EV_NEW, 20'd8));
      end
    join
    cycles(30);
    gen_reset();
    read_all_registers();
    configure(48'(rand64()), 6'd0, 16'h7000);
    start_block();
    traffic(300, 50, 600);
    traffic_stop();
    void'(send(0, early[0], EV_ACK));
    void'(send(1, early[1], EV_ACK));
    settle(20);
    check_seen_count(early[0], 0);
    check_seen_count(early[1], 0);
    read_all_counters();

    // both resets together at their minimum lengths, a write in flight
    traffic(300, 50, 500);
    gen_enable = '{1'b0, 1'b0};
    r.addr = REG_AGE_THRESHOLD;
    r.data = 32'h0000_0123;
    r.strb = 4'hf;
    r.id = axi_ids++;
    write_queue.push_back(r);
    @(axi_tick);
    rst_n <= 1'b0;
    axi_rst_n <= 1'b0;
    repeat (4) @(axi_tick);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    read_queue.push_back('{REG_AGE_THRESHOLD, 32'd0, 4'd0, axi_ids++});
    cycles(30);
    gen_reset();
    read_all_registers();

    // rst_n in each cycle of a write's crossing into clk
    for (int k = 0; k < 12; k++) begin
      previous = writes_taken;
      r.data = 32'h0000_1000 + k;
      r.id = axi_ids++;
      write_queue.push_back(r);
      while (writes_taken == previous) @(tick);
      cycles(k);
      rst_n <= 1'b0;
      cycles(8);
      rst_n <= 1'b1;
      while (!write_done.exists(r.id)) @(tick);
      cycles(12);
      read_alt_valid = 1'b1;
      read_alt_word = REG_AGE_THRESHOLD[11:2];
      read_alt_value = r.data;
      read_alt_seen = 1'b0;
      reg_read(REG_AGE_THRESHOLD, value);
      read_alt_valid = 1'b0;
      if (read_alt_seen) begin
        note($sformatf("write crossing at offset %0d acted after the reset", k));
        reg_thr = r.data[15:0];
        age_thr = r.data[15:0];
      end
    end

    // axi_rst_n in each cycle of a write's crossing
    for (int k = 0; k < 6; k++) begin
      previous = writes_taken;
      value = {16'd0, reg_thr};
      r.data = 32'h0000_2000 + k;
      r.id = axi_ids++;
      write_queue.push_back(r);
      while (writes_taken == previous) @(tick);
      repeat (k) @(axi_tick);
      axi_rst_n <= 1'b0;
      repeat (4) @(axi_tick);
      axi_rst_n <= 1'b1;
      cycles(12);
      read_alt_valid = 1'b1;
      read_alt_word = REG_AGE_THRESHOLD[11:2];
      read_alt_value = value;
      read_alt_seen = 1'b0;
      reg_read(REG_AGE_THRESHOLD, value);
      read_alt_valid = 1'b0;
      if (read_alt_seen) begin
        note($sformatf("write abandoned at axi offset %0d did not act", k));
        reg_thr = read_alt_value[15:0];
        age_thr = read_alt_value[15:0];
      end
    end

    // rst_n k cycles after an event is taken meets it at each stage on its way. Neither the event
    // nor its alert may come back after the reset
    for (int k = 0; k < 10; k++) begin
      seed = 48'(rand64());
      configure(seed, 6'd0, 16'h7000);
      start_block();
      traffic(200, 50, 150);
      gen_enable = '{1'b0, 1'b0};
      key = fresh_key();
      id = send(k % 2 == 1, key, (k < 5) ? EV_ACK : EV_NEW, 20'(k + 1));
      while (!accepted_id.exists(id)) @(tick);
      cycles(k);
      core_reset_pulse(8);
      cycles(30);
      gen_reset();
      configure(seed, 6'd0, 16'h7000);
      start_block();
      void'(send(k % 2 == 0, key, EV_ACK, 20'(k + 1)));
      settle(20);
      check_seen_count(key, 1);
      check_seen(key, 0, AL_MISSING, k % 2 == 0, ST_NONE, ST_NONE, 20'd0, 20'(k + 1));
      core_reset_pulse(8);
      cycles(30);
      gen_reset();
    end

    // the block runs again
    configure(48'(rand64()), 6'd0, 16'h7000);
    start_block();
    traffic(300, 50, 600);
    traffic_stop();
    read_all_counters();
  endtask

  // ACKs of unknown keys into one slice from the gateway while alert_ready is low
  task automatic missing_stall(int slice, int count, output int taken);
    logic [47:0] key;
    logic [31:0] value;
    longint base;
    longint mark;
    reg_write(REG_CONTROL, 32'h2);
    ready_mode = 1;
    cycles(4);
    base = accepted_total;
    for (int i = 0; i < count; i++) begin
      do key = key_in_slot(slice * 256 + rand_below(256), active_seed);
      while (entries.exists(key));
      void'(send(0, key, EV_ACK, 20'(i)));
    end
    cycles(1000);
    mark = accepted_total;
    cycles(400);
    taken = int'(accepted_total - base);
    note($sformatf("alert stall on slice %0d: %0d of %0d events taken", slice, taken, count));
    if (accepted_total != mark) fail("events still taken 1000 cycles into an alert stall");
    if (taken >= count || !offering[0] || gw_ready)
      fail($sformatf("alert stall: %0d of %0d MISSING events taken, the block did not stop", taken, count));
    ready_mode = 0;
    settle(40);
    reg_read(REG_ALERTS, value);
    if (value != 32'(count)) fail($sformatf("ALERTS reads %0d after %0d MISSING events", value, count));
    reg_read(REG_GW_EVENTS, value);
    if (value != 32'(count)) fail($sformatf("GW_EVENTS reads %0d after %0d events", value, count));
  endtask

  task automatic run_backpressure();
    longint accepted_mark;
    longint stall_start;
    longint released;
    int slice;
    int held;
    int taken;
    boot(48'(rand64()), 6'd10, 16'h0400);
    traffic(300, 500, 300);
    for (int round = 0; round < 2; round++) begin
      ready_mode = 1;
      stall_start = accepted_total;
      cycles(1700);
      accepted_mark = accepted_total;
      cycles(300);
      note($sformatf("stall %0d: %0d events accepted, %0d in its last 300 cycles", round,
                     accepted_total - stall_start, accepted_total - accepted_mark));
      if (accepted_total != accepted_mark) fail("events still accepted after a long alert stall");
      ready_mode = 2;
      ready_permille = (round == 0) ? 500 : 150;
      cycles(600);
    end
    ready_mode = 0;
    traffic_stop();
    read_all_counters();

    // random alert_ready against each slice in turn at full rate, repeated DUPLICATEs on a few keys keep their order.
    // Every slice's queue then stores alerts and takes a push in the cycle that its output loads a stored one
    for (slice = 0; slice < 4; slice++) begin
      flood_hot.delete();
      for (int i = 0; i < 3; i++) begin
        flood_hot.push_back(fresh_key_in_slice(slice));
        void'(send(0, flood_hot[i], EV_NEW, 20'd50));
        void'(send(1, flood_hot[i], EV_NEW, 20'd50));
      end
      settle(40);

      // a stall long enough to fill the merge queue, so random ready reaches the slice queue
      for (int round = 0; round < 3; round++) begin
        ready_mode = 1;
        flood(slice, 400, 400);
        ready_mode = 2;
        ready_permille = 350 + 150 * round;
        flood(slice, 600, 400);
      end
      ready_mode = 0;
      settle(40);
      flood_hot.delete();
      read_all_counters();
    end

    // the first stall finds how many events one slice holds, the second sends one more than that
    slice = rand_below(4);
    missing_stall(slice, 256, held);
    missing_stall(slice, held + 1, taken);
    if (taken != held) note($sformatf("second stall took %0d events, the first %0d", taken, held));
    read_all_counters();

    // a short stall on each slice in turn leaves its alerts waiting behind its station, and every one
    // of them must leave once alert_ready is high again
    for (slice = 0; slice < 4; slice++) begin
      ready_mode = 1;
      for (int i = 0; i < 24; i++) void'(send(i % 2 == 1, unknown_key(slice), EV_ACK, 20'(i)));
      cycles(160);
      ready_mode = 0;
      released = cycle;
      settle(0, 400);
      note($sformatf("slice %0d: alerts of a stall drained %0d cycles after alert_ready rose", slice, cycle - released));
    end
    read_all_counters();
  endtask

  // one order in every bucket, closed on its side and stamped with tod held, so that every bucket of a slice holds an
  // old order from one instant on and the visits that flag and retire them show the slice's sweep at the alert port.
  // The two slices of one alert bus turn old 2,500 cycles apart (+age_stagger=N, 0 ages all four at once), because its
  // key restore passes one scanner alert in about four cycles, fewer than two slices' visits
  task automatic mark_buckets(output logic [47:0] marks [1024], output logic [15:0] old_from [4]);
    int slot;
    int stagger = 2500;
    void'($value$plusargs("age_stagger=%d", stagger));
    tod_step = 0;
    for (int half = 0; half < 2; half++) begin
      cycles(16);
      for (int i = 0; i < 512; i++) begin
        slot = (half + 2 * (i % 2)) * 256 + i / 2;
        marks[slot] = key_in_slot(slot, active_seed);
        claim(marks[slot], slot);
        void'(send(slot % 2 == 1, marks[slot], EV_NEW, 20'(slot + 1)));
      end
      settle(200);
      old_from[half] = 16'(coarse_at(cycle) + 64'(age_thr) + 64'd1);
      old_from[half + 2] = old_from[half];
      tod_jump = 64'(stagger);
    end
    tod_step = 1;
    for (int i = 0; i < 1024; i++) begin
      slot = (i % 4) * 256 + i / 4;
      void'(send(slot % 2 == 1, marks[slot], EV_CANCEL));
    end
    settle(40);
  endtask

  task automatic run_workload();
    longint window_start;
    longint window_end;
    longint window_events;
    longint figure;
    longint sweep = 0;
    longint slice_sweep;
    int live_at_start;
    logic [47:0] marks [1024];
    logic [47:0] slice_marks [$];
    logic [15:0] old_from [4];
    boot(48'(rand64()), 6'd0, 16'd8000);
    mark_buckets(marks, old_from);
    gen_urgent_ticks = 3000;
    gen_abandon_every = 91;
    gen_abandon_left = 12;
    gen_seq_faults = 1'b1;
    traffic(1100, 20, 1500);
    live_at_start = live.size();
    window_start = accepted_total;
    window_end = cycle + 16384;
    cycles(5000);
    read_all_counters();
    while (cycle < window_end) @(tick);
    window_events = accepted_total - window_start;
    note($sformatf("streams idle %0d/%0d cycles, held beyond the cycle after a transfer %0d/%0d cycles over the run", stream_idle[0], stream_idle[1],
                   stream_wait[0], stream_wait[1]));
    figure = (window_events * 1000 + 8192) / 16384;
    note($sformatf("%0d live orders at the window start, %0d orders in all, %0d events in 16384 cycles",
                   live_at_start, ord_count, window_events));
    tod_step = 0;
    traffic_stop();
    cycles(SCAN_ROUND + 400);
    foreach (abandoned_keys[i])
      if (!aged_count_of.exists(abandoned_keys[i])) fail($sformatf("abandoned order %h never flagged", abandoned_keys[i]));
    note($sformatf("%0d abandoned orders flagged", abandoned_keys.size()));
    for (int s = 0; s < 4; s++) begin
      slice_marks.delete();
      for (int b = 0; b < 256; b++) slice_marks.push_back(marks[256 * s + b]);
      foreach (slice_marks[i]) if (!aged_at.exists(slice_marks[i])) fail($sformatf("order %h never flagged", slice_marks[i]));
      slice_sweep = longest_wait(slice_marks, old_from[s]);
      note($sformatf("slice %0d: last bucket visited %0d cycles after every bucket held an old order", s, slice_sweep));
      if (slice_sweep > sweep) sweep = slice_sweep;
    end
    read_all_counters();
    print_figure("events_per_kcycle", figure);
    print_sweep(sweep);
    report_visits(1'b0);
  endtask

  // test selection
  longint unsigned run_seed = 1;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", run_seed)) run_seed = 1;
    rng = (run_seed + 64'd1) * 64'h9e37_79b9_7f4a_7c15;
    if (rng == 0) rng = 64'd1;
    case (test_name)
      "workload": max_cycles = 40000;
      "latency": max_cycles = 12000;
      default: max_cycles = 30000;
    endcase
    void'($value$plusargs("max_cycles=%d", max_cycles));
    for (int s = 0; s < 2; s++)
      for (int i = 0; i < 64; i++) begin
        next_seq[s][i] = 28'(rand64());
        last_seq[s][i] = 28'd0;
        seq_used[s][i] = 1'b0;
      end
    for (int s = 0; s < 2; s++) begin
      cov_unknown[s] = 1'b0;
      for (int i = 0; i < 8; i++) begin
        cov_no_entry[s][i] = 1'b0;
        for (int j = 0; j < 8; j++) cov_trans[s][i][j] = 1'b0;
      end
    end
    for (int i = 0; i < 16; i++) begin
      cov_code[i] = 1'b0;
      latency_of_code[i] = -1;
    end
    for (int i = 0; i < MAX_ORDERS; i++) live_index[i] = -1;
    @(tick);
    tod_jump = rand64() >> 8;
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, run_seed, period_ns));
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "lifecycle": run_lifecycle();
      "bucket": run_bucket();
      "aging": run_aging();
      "sweep_load": run_sweep_load(1'b0);
      "sweep_runs": run_sweep_runs(90, 3);
      "dense_aging": run_dense_aging();
      "sweep_full": run_sweep_runs(45, 4);
      "hot_slice": run_sweep_load(1'b1);
      "retune": run_retune();
      "sequence": run_sequence();
      "axi": run_axi();
      "reset": run_reset();
      "backpressure": run_backpressure();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (pending.size() != 0) fail($sformatf("%0d alerts never arrived", pending.size()));
    finish_bench();
  end

endmodule
