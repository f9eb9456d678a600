# trial global route of a placed top, with ideal clocks, and its timing
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_SOURCE).odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE

# a second global_route in one session leaves estimate_parasitics without some routes
# (EST-0026), so the first pass alone, with -congestion_iterations 0, is a run of its own
set iterations 50
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set iterations $::env(ROUTE_ITERATIONS)
}
set start [clock seconds]
global_route -congestion_iterations $iterations -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(CHECK_SOURCE)_$iterations.rpt
puts "global route in [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scene slow -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1

