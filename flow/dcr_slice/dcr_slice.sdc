source /opt/signoff/sdc.tcl

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clk
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1176
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable
if {$mode eq "func"} {
  # functional operation holds scan_en at 0, its functional value, so no scan flop takes its scan input and the
  # enable is timed only in shift mode, at the scan clock
  set_case_analysis 0 [get_ports scan_en]
  # no scan flop selects SI there, so scan_in carries no data in func and its setup is timed in shift alone. The
  # kit's scan flop checks SI without a condition, which would otherwise time it at the functional period. Hold
  # stays, as for every clocked port
  set_false_path -setup -from [get_ports {scan_in[*]}]
} elseif {$mode eq "flow" && ![info exists ::env(DCR_VIEW)]} {
  # the flow times func alone, with scan_en free so that its hold is repaired as shift mode needs it; its setup
  # belongs to shift mode, at the scan clock
  set_false_path -setup -from [get_ports scan_en]
}

# drivers and loads
# the timing views are written without the driving cell, which would otherwise be counted into every arc
if {![info exists ::env(DCR_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

set outside [at_mean_arrival clk]

# every port in shift mode
if {$mode eq "shift"} {
  set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
  set_input_delay {*}$outside -max [expr {0.30 * $period}] [all_inputs -no_clocks]
  set_output_delay {*}$outside -min 0 [all_outputs]
  set_output_delay {*}$outside -max [expr {0.30 * $period}] [all_outputs]
} else {
  # event bus, from the steering registers
  set event_inputs [get_ports {ev_valid ev_side ev_type[*] ev_session[*] ev_qty[*] ev_key[*] ev_bucket[*] ev_tag[*]}]
  set_input_delay {*}$outside -min 0 $event_inputs
  set_input_delay {*}$outside -max 470 $event_inputs
  set_output_delay {*}$outside -min 0 [get_ports ev_credit]
  set_output_delay {*}$outside -max 700 [get_ports ev_credit]

  # time and configuration
  set config_inputs [get_ports {rst_n time_now[*] age_threshold[*]}]
  set_input_delay {*}$outside -min 0 $config_inputs
  set_input_delay {*}$outside -max 470 $config_inputs

  # status
  set status_outputs [get_ports {clear_done retired retired_count[*]}]
  set_output_delay {*}$outside -min 0 $status_outputs
  set_output_delay {*}$outside -max 700 $status_outputs

  # alert stream, towards the merge at the west end of the top
  set_input_delay {*}$outside -min 0 [get_ports al_ready]
  set_input_delay {*}$outside -max 470 [get_ports al_ready]
  set alert_outputs [get_ports {al_valid al_restore al_data[*]}]
  set_output_delay {*}$outside -min 0 $alert_outputs
  set_output_delay {*}$outside -max 700 $alert_outputs

  # scan; the flow keeps scan_in's budget, which func does not time
  set scan_inputs [get_ports {scan_en scan_in[*]}]
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_input_delay {*}$outside -max [expr {0.30 * $period}] $scan_inputs
  set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -max [expr {0.30 * $period}] [get_ports {scan_out[*]}]
}
