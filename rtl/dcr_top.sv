module dcr_top
  import dcr_pkg::*;
(
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         gw_valid,
  output logic         gw_ready,
  // verilator lint_off UNUSEDSIGNAL
  // event bits 127:106 are reserved and ignored
  input  logic [127:0] gw_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         dc_valid,
  output logic         dc_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] dc_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         alert_valid,
  input  logic         alert_ready,
  output logic [127:0] alert_data,
  input  logic [63:0]  tod,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // scan_in[19:16] feed the top's own chains, which are stitched after synthesis
  input  logic [19:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out
);

  logic                               rst_core_n;
  logic                               rst_axi_n;
  logic                               rst_spine_n;
  logic [SLICES-1:0]                  rst_slice_n;
  logic                               rst_centre_n;

  logic [TIME_BITS-1:0]               age_threshold;
  logic [KEY_BITS-1:0]                seed;
  logic [KEY_BITS-1:0]                seed_centre;
  logic [5:0]                         time_scale;
  logic [5:0]                         time_scale_east;
  logic                               accept_enable;
  logic [TIME_BITS-1:0]               time_now;

  logic [1:0]                         event_valid;
  logic [1:0]                         event_queued;
  logic [1:0]                         event_ready;
  logic [1:0][KEY_BITS-1:0]           event_key;
  logic [1:0][3:0]                    event_type;
  logic [1:0][SESSION_BITS-1:0]       event_session;
  logic [1:0][QTY_BITS-1:0]           event_qty;
  logic [1:0][KEY_BITS-1:0]           event_hash;
  logic [1:0]                         ingress_al_valid;
  logic [1:0]                         ingress_al_ready;
  logic [1:0][127:0]                  ingress_al_data;
  logic                               gw_accepted;
  logic                               dc_accepted;

  logic [SLICES-1:0]                  ev_valid;
  logic                               ev_side;
  logic [3:0]                         ev_type;
  logic [SESSION_BITS-1:0]            ev_session;
  logic [QTY_BITS-1:0]                ev_qty;
  logic [KEY_BITS-1:0]                ev_key;
  logic [BUCKET_BITS-1:0]             ev_bucket;
  logic [TAG_BITS-1:0]                ev_tag;
  logic [SLICES-1:0]                  ev_credit;
  logic [SLICES-1:0]                  clear_done;
  logic [SLICES-1:0]                  retired;
  logic [SLICES-1:0][2:0]             retired_count;
  logic [SLICES-1:0]                  spine_retired;
  logic [SLICES-1:0][2:0]             spine_retired_count;
  logic [SLICES-1:0]                  west_retired;
  logic [SLICES-1:0][2:0]             west_retired_count;
  logic [SLICES-1:0]                  al_valid;
  logic [SLICES-1:0]                  al_ready;
  logic [SLICES-1:0]                  al_restore;
  logic [SLICES-1:0][127:0]           al_data;

  logic [SLICES-1:0]                  station_valid;
  // verilator lint_off UNUSEDSIGNAL
  // a station that feeds another station has no data select behind it
  logic [SLICES-1:0]                  station_select;
  // verilator lint_on UNUSEDSIGNAL
  logic [SLICES-1:0]                  station_ready;
  logic [SLICES-1:0][127:0]           station_data;
  logic [SLICES-1:0]                  station_restore;
  logic                               ingress_station_valid;
  logic                               ingress_station_select;
  logic                               ingress_station_ready;
  logic [127:0]                       ingress_station_data;
  logic                               ingress_station_restore;

  // verilator lint_off UNUSEDSIGNAL
  // the station at the head of each bus has no upstream to hold back
  logic [1:0]                         head_ready;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]                         bus_valid;
  logic [1:0]                         bus_select;
  logic [1:0]                         bus_ready;
  logic [1:0][127:0]                  bus_data;
  logic                               alert_sent;
  logic                               seq_alert;
  logic                               table_full_alert;
  logic                               aged_alert;

  // resets, synchronized at the west end and piped three stages to the slices and ingress
  dcr_reset_sync core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_core_n)
  );

  dcr_reset_sync axi_reset (
    .clk        (axi_clk),
    .rst_n      (axi_rst_n),
    .rst_sync_n (rst_axi_n)
  );

  dcr_pipe #(.WIDTH(1), .DEPTH(2)) reset_spine (
    .clk (clk),
    .d   (rst_core_n),
    .q   (rst_spine_n)
  );

  // the last stage is a register for each slice with its station and one for the centre (ingress, steering and the
  // ingress station), so that each can be placed beside its loads. All of them leave reset in the same cycle. keep
  // goes on every process, because synthesis merges equal registers unless each of them carries it
  for (genvar i = 0; i < SLICES; i++) begin : slice_reset
    logic stage_n;

    (* keep *) always_ff @(posedge clk) begin
      stage_n <= rst_spine_n;
    end

    assign rst_slice_n[i] = stage_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    rst_centre_n <= rst_spine_n;
  end

  // registers and counters
  dcr_regs regs (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .axi_clk          (axi_clk),
    .axi_rst_n        (rst_axi_n),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .clear_done       (clear_done),
    .gw_accepted      (gw_accepted),
    .dc_accepted      (dc_accepted),
    .alert_sent       (alert_sent),
    .seq_alert        (seq_alert),
    .table_full_alert (table_full_alert),
    .aged_alert       (aged_alert),
    .retired          (west_retired),
    .retired_count    (west_retired_count),
    .age_threshold    (age_threshold),
    .seed             (seed),
    .time_scale       (time_scale),
    .accept_enable    (accept_enable)
  );

  // active settings only change at start, so one stage on their way along the spine is enough
  dcr_pipe #(.WIDTH(KEY_BITS), .DEPTH(1)) seed_stage (
    .clk (clk),
    .d   (seed),
    .q   (seed_centre)
  );

  dcr_pipe #(.WIDTH(6), .DEPTH(1)) scale_stage (
    .clk (clk),
    .d   (time_scale),
    .q   (time_scale_east)
  );

  dcr_time timer (
    .clk        (clk),
    .tod        (tod),
    .time_scale (time_scale_east),
    .time_now   (time_now)
  );

  // ingress
  dcr_ingress #(.SIDE(1'b0)) gw_ingress (
    .clk           (clk),
    .rst_n         (rst_centre_n),
    .accept_enable (accept_enable),
    .in_valid      (gw_valid),
    .in_ready      (gw_ready),
    .in_data       (gw_data[105:0]),
    .seed          (seed_centre),
    .time_now      (time_now),
    .out_valid     (event_valid[0]),
    .out_ready     (event_ready[0]),
    .out_key       (event_key[0]),
    .out_type      (event_type[0]),
    .out_session   (event_session[0]),
    .out_qty       (event_qty[0]),
    .out_hash      (event_hash[0]),
    .al_valid      (ingress_al_valid[0]),
    .al_ready      (ingress_al_ready[0]),
    .al_data       (ingress_al_data[0]),
    .accepted      (gw_accepted),
    .queued        (event_queued[0])
  );

  dcr_ingress #(.SIDE(1'b1)) dc_ingress (
    .clk           (clk),
    .rst_n         (rst_centre_n),
    .accept_enable (accept_enable),
    .in_valid      (dc_valid),
    .in_ready      (dc_ready),
    .in_data       (dc_data[105:0]),
    .seed          (seed_centre),
    .time_now      (time_now),
    .out_valid     (event_valid[1]),
    .out_ready     (event_ready[1]),
    .out_key       (event_key[1]),
    .out_type      (event_type[1]),
    .out_session   (event_session[1]),
    .out_qty       (event_qty[1]),
    .out_hash      (event_hash[1]),
    .al_valid      (ingress_al_valid[1]),
    .al_ready      (ingress_al_ready[1]),
    .al_data       (ingress_al_data[1]),
    .accepted      (dc_accepted),
    .queued        (event_queued[1])
  );

  // steering and the event bus
  dcr_steer steer (
    .clk        (clk),
    .rst_n      (rst_centre_n),
    .in_valid   (event_valid),
    .in_queued  (event_queued),
    .in_ready   (event_ready),
    .in_key     (event_key),
    .in_type    (event_type),
    .in_session (event_session),
    .in_qty     (event_qty),
    .in_hash    (event_hash),
    .ev_credit  (ev_credit),
    .ev_valid   (ev_valid),
    .ev_side    (ev_side),
    .ev_type    (ev_type),
    .ev_session (ev_session),
    .ev_qty     (ev_qty),
    .ev_key     (ev_key),
    .ev_bucket  (ev_bucket),
    .ev_tag     (ev_tag)
  );

  // slices, west to east
  for (genvar i = 0; i < SLICES; i++) begin : slice
    dcr_slice core (
      .clk           (clk),
      .rst_n         (rst_slice_n[i]),
      .ev_valid      (ev_valid[i]),
      .ev_side       (ev_side),
      .ev_type       (ev_type),
      .ev_session    (ev_session),
      .ev_qty        (ev_qty),
      .ev_key        (ev_key),
      .ev_bucket     (ev_bucket),
      .ev_tag        (ev_tag),
      .ev_credit     (ev_credit[i]),
      .time_now      (time_now),
      .age_threshold (age_threshold),
      .clear_done    (clear_done[i]),
      .retired       (retired[i]),
      .retired_count (retired_count[i]),
      .al_valid      (al_valid[i]),
      .al_ready      (al_ready[i]),
      .al_restore    (al_restore[i]),
      .al_data       (al_data[i]),
      .scan_en       (scan_en),
      .scan_in       (scan_in[4*i +: 4]),
      .scan_out      (scan_out[4*i +: 4])
    );
  end

  assign scan_out[19:16] = 4'd0;

  // retire outputs cross the strip in two register stages, one beside the slices and one at the west end, ahead of
  // the counter's adder, because the strip alone takes most of a cycle
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      spine_retired <= '0;
      spine_retired_count <= '0;
      west_retired <= '0;
      west_retired_count <= '0;
    end else begin
      spine_retired <= retired;
      spine_retired_count <= retired_count;
      west_retired <= spine_retired;
      west_retired_count <= spine_retired_count;
    end
  end

  // west alert bus: slice 1, then slice 0
  dcr_alert_station #(.LOCALS(1), .PATCH(1'b1), .SLICE(2'd1)) station_1 (
    .clk           (clk),
    .rst_n         (rst_slice_n[1]),
    .up_valid      (1'b0),
    .up_ready      (head_ready[0]),
    .up_data       ('0),
    .up_restore    (1'b0),
    .local_valid   (al_valid[1]),
    .local_ready   (al_ready[1]),
    .local_data    (al_data[1]),
    .local_restore (al_restore[1]),
    .out_valid     (station_valid[1]),
    .out_select    (station_select[1]),
    .out_ready     (station_ready[1]),
    .out_data      (station_data[1]),
    .out_restore   (station_restore[1])
  );

  dcr_alert_station #(.LOCALS(1), .PATCH(1'b1), .SLICE(2'd0)) station_0 (
    .clk           (clk),
    .rst_n         (rst_slice_n[0]),
    .up_valid      (station_valid[1]),
    .up_ready      (station_ready[1]),
    .up_data       (station_data[1]),
    .up_restore    (station_restore[1]),
    .local_valid   (al_valid[0]),
    .local_ready   (al_ready[0]),
    .local_data    (al_data[0]),
    .local_restore (al_restore[0]),
    .out_valid     (station_valid[0]),
    .out_select    (station_select[0]),
    .out_ready     (station_ready[0]),
    .out_data      (station_data[0]),
    .out_restore   (station_restore[0])
  );

  // east alert bus: slice 3, slice 2, then both ingress units at the centre
  dcr_alert_station #(.LOCALS(1), .PATCH(1'b1), .SLICE(2'd3)) station_3 (
    .clk           (clk),
    .rst_n         (rst_slice_n[3]),
    .up_valid      (1'b0),
    .up_ready      (head_ready[1]),
    .up_data       ('0),
    .up_restore    (1'b0),
    .local_valid   (al_valid[3]),
    .local_ready   (al_ready[3]),
    .local_data    (al_data[3]),
    .local_restore (al_restore[3]),
    .out_valid     (station_valid[3]),
    .out_select    (station_select[3]),
    .out_ready     (station_ready[3]),
    .out_data      (station_data[3]),
    .out_restore   (station_restore[3])
  );

  dcr_alert_station #(.LOCALS(1), .PATCH(1'b1), .SLICE(2'd2)) station_2 (
    .clk           (clk),
    .rst_n         (rst_slice_n[2]),
    .up_valid      (station_valid[3]),
    .up_ready      (station_ready[3]),
    .up_data       (station_data[3]),
    .up_restore    (station_restore[3]),
    .local_valid   (al_valid[2]),
    .local_ready   (al_ready[2]),
    .local_data    (al_data[2]),
    .local_restore (al_restore[2]),
    .out_valid     (station_valid[2]),
    .out_select    (station_select[2]),
    .out_ready     (station_ready[2]),
    .out_data      (station_data[2]),
    .out_restore   (station_restore[2])
  );

  // one station takes both ingress units, to keep slice 3 three stations from the west end
  dcr_alert_station #(.LOCALS(2), .PATCH(1'b0), .SLICE(2'd0), .SELECT_COPY(1'b1)) station_ingress (
    .clk           (clk),
    .rst_n         (rst_centre_n),
    .up_valid      (station_valid[2]),
    .up_ready      (station_ready[2]),
    .up_data       (station_data[2]),
    .up_restore    (station_restore[2]),
    .local_valid   (ingress_al_valid),
    .local_ready   (ingress_al_ready),
    .local_data    (ingress_al_data),
    .local_restore (2'b00),
    .out_valid     (ingress_station_valid),
    .out_select    (ingress_station_select),
    .out_ready     (ingress_station_ready),
    .out_data      (ingress_station_data),
    .out_restore   (ingress_station_restore)
  );

  // key restore at the west end, one per bus
  dcr_key_restore west_restore (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .seed       (seed),
    .in_valid   (station_valid[0]),
    .in_select  (station_select[0]),
    .in_ready   (station_ready[0]),
    .in_data    (station_data[0]),
    .in_restore (station_restore[0]),
    .out_valid  (bus_valid[0]),
    .out_select (bus_select[0]),
    .out_ready  (bus_ready[0]),
    .out_data   (bus_data[0])
  );

  dcr_key_restore east_restore (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .seed       (seed),
    .in_valid   (ingress_station_valid),
    .in_select  (ingress_station_select),
    .in_ready   (ingress_station_ready),
    .in_data    (ingress_station_data),
    .in_restore (ingress_station_restore),
    .out_valid  (bus_valid[1]),
    .out_select (bus_select[1]),
    .out_ready  (bus_ready[1]),
    .out_data   (bus_data[1])
  );

  dcr_alert_merge merge (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .in_valid         (bus_valid),
    .in_select        (bus_select),
    .in_ready         (bus_ready),
    .in_data          (bus_data),
    .alert_valid      (alert_valid),
    .alert_ready      (alert_ready),
    .alert_data       (alert_data),
    .alert_sent       (alert_sent),
    .seq_alert        (seq_alert),
    .table_full_alert (table_full_alert),
    .aged_alert       (aged_alert)
  );

endmodule
