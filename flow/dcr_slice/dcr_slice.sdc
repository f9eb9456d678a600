source /opt/signoff/sdc.tcl

set mode func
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
if {$mode eq "shift"} {
  # shift mode holds the scan enable high, so that only the shift paths are timed
  set_case_analysis 1 [get_ports scan_en]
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

  # scan
  set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
  set_input_delay {*}$outside -max [expr {0.30 * $period}] [get_ports {scan_in[*]}]
  # scan_en comes unregistered from the top's west pin, so the strip takes 447 ps of its period after the
  # pin's 353 ps, and the slice's own enable tree gets what is left
  set_input_delay {*}$outside -max 800 [get_ports scan_en]
  set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -max [expr {0.30 * $period}] [get_ports {scan_out[*]}]
}
