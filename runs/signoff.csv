name,figure,value
dcr_slice,bench_alert_latency_cycles,15
dcr_slice,bench_events_per_kcycle,1000
dcr_slice,cell_area_um2,4302.67
dcr_slice,core_area_um2,13060.1
dcr_slice,die_area_um2,13319.6
dcr_slice,excepted_endpoints,0
dcr_slice,exceptions,1
dcr_slice,hold_slack_ns,0.008101
dcr_slice,period_ns,1.176
dcr_slice,power_mw,30.2571
dcr_slice,setup_slack_ns,-0.02795
dcr_slice,synth_cells,29123
dcr_slice,timed_endpoints,25434
dcr_slice,wire_length_um,228887
