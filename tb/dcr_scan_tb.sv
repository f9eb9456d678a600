`timescale 1ns / 1ps

module dcr_scan_tb;
  localparam int CHAINS = 4;
  `include "scan_shift.svh"

  dcr_slice dut (
    .clk(clk),
    .rst_n(1'b0),
    .ev_valid(1'b0),
    .ev_side(1'b0),
    .ev_type('0),
    .ev_session('0),
    .ev_qty('0),
    .ev_key('0),
    .ev_bucket('0),
    .ev_tag('0),
    .ev_credit(),
    .time_now('0),
    .age_threshold('0),
    .clear_done(),
    .retired(),
    .retired_count(),
    .al_valid(),
    .al_ready(1'b0),
    .al_restore(),
    .al_data(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
endmodule
