source /opt/signoff/sdc.tcl

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks: axi_clk is clk divided by two, rising with it, and both are timed as one synchronous system
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
  create_clock -name axi_clk -period 10000 [get_ports axi_clk]
} else {
  create_clock -name clk -period 1176 [get_ports clk]
  create_clock -name axi_clk -period 2352 [get_ports axi_clk]
}
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -setup 70 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# scan enable
if {$mode eq "func"} {
  # functional operation holds scan_en at 0, its functional value, so no scan flop takes its scan input and the
  # enable is timed only in shift mode, at the scan clock
  set_case_analysis 0 [get_ports scan_en]
  # no scan flop selects SI there, so scan_in carries no data in func and its setup is timed in shift alone. The
  # kit's scan flop checks SI without a condition, which would otherwise time it at the functional period. Hold
  # stays, as for every clocked port
  set_false_path -setup -from [get_ports {scan_in[*]}]
} elseif {$mode eq "flow"} {
  # the flow times func alone, with scan_en free so that its hold is repaired as shift mode needs it; its setup
  # belongs to shift mode, at the scan clock
  set_false_path -setup -from [get_ports scan_en]
  # so does the setup of scan_in, as in func. Timed at the functional period, the scan line into slice 3 read
  # -49.1 ps after detailed routing in top trial 9, the repair after routing upsized its repeaters, and the rerouting
  # of that repair overflowed in the spine; sign-off times it in shift alone. Hold stays
  set_false_path -setup -from [get_ports {scan_in[*]}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 20 [get_ports {alert_valid alert_data[*]}]
set_load 10 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_load 10 [get_ports {scan_out[*]}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach macro {fakeram7_64x28 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

set outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

set event_inputs [get_ports {gw_valid gw_data[*] dc_valid dc_data[*]}]
set event_outputs [get_ports {gw_ready dc_ready}]
set alert_outputs [get_ports {alert_valid alert_data[*]}]
# chain 19 runs on axi_clk, so its ports are budgeted against that clock
set clk_scan_inputs {scan_en}
set clk_scan_outputs {}
for {set bit 0} {$bit < 19} {incr bit} {
  lappend clk_scan_inputs "scan_in\[$bit\]"
  lappend clk_scan_outputs "scan_out\[$bit\]"
}
set scan_inputs [get_ports $clk_scan_inputs]
set scan_outputs [get_ports $clk_scan_outputs]
set axi_scan_inputs [get_ports {scan_in[19]}]
set axi_scan_outputs [get_ports {scan_out[19]}]
set clk_inputs [concat $event_inputs [get_ports {alert_ready tod[*]}] $scan_inputs]
set clk_outputs [concat $event_outputs $alert_outputs $scan_outputs]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

# resets: both are asynchronous and reach only their synchronizers, so they are bounded
# by a maximum delay instead of a clocked budget
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n axi_rst_n}]
# asynchronous resets carry no hold requirement against either clock
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# every port in shift mode
if {$mode eq "shift"} {
  set_input_delay {*}$outside -min 0 $clk_inputs
  set_input_delay {*}$outside -max 3000 $clk_inputs
  set_output_delay {*}$outside -min 0 $clk_outputs
  set_output_delay {*}$outside -max 3000 $clk_outputs
  set_input_delay {*}$axi_outside -min 0 $axi_inputs
  set_input_delay {*}$axi_outside -max 3000 $axi_inputs
  set_output_delay {*}$axi_outside -min 0 $axi_outputs
  set_output_delay {*}$axi_outside -max 3000 $axi_outputs
  set_input_delay {*}$axi_outside -min 0 $axi_scan_inputs
  set_input_delay {*}$axi_outside -max 3000 $axi_scan_inputs
  set_output_delay {*}$axi_outside -min 0 $axi_scan_outputs
  set_output_delay {*}$axi_outside -max 3000 $axi_scan_outputs
} else {
  # clk: gateway and drop-copy event streams
  set_input_delay {*}$outside -min 0 $event_inputs
  set_input_delay {*}$outside -max 530 $event_inputs
  set_output_delay {*}$outside -min 0 $event_outputs
  set_output_delay {*}$outside -max 530 $event_outputs

  # clk: alert stream
  set_input_delay {*}$outside -min 0 [get_ports alert_ready]
  set_input_delay {*}$outside -max 640 [get_ports alert_ready]
  set_output_delay {*}$outside -min 0 $alert_outputs
  set_output_delay {*}$outside -max 640 $alert_outputs

  # clk: time of day
  set_input_delay {*}$outside -min 0 [get_ports {tod[*]}]
  set_input_delay {*}$outside -max 470 [get_ports {tod[*]}]

  # clk: scan; the flow keeps scan_in's budget, which func does not time
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_input_delay {*}$outside -max 353 $scan_inputs
  set_output_delay {*}$outside -min 0 $scan_outputs
  set_output_delay {*}$outside -max 353 $scan_outputs

  # axi_clk: scan
  set_input_delay {*}$axi_outside -min 0 $axi_scan_inputs
  set_input_delay {*}$axi_outside -max 706 $axi_scan_inputs
  set_output_delay {*}$axi_outside -min 0 $axi_scan_outputs
  set_output_delay {*}$axi_outside -max 706 $axi_scan_outputs

  # axi_clk: AXI4-Lite
  set_input_delay {*}$axi_outside -min 0 $axi_inputs
  set_input_delay {*}$axi_outside -max 1180 $axi_inputs
  set_output_delay {*}$axi_outside -min 0 $axi_outputs
  set_output_delay {*}$axi_outside -max 1180 $axi_outputs
}
