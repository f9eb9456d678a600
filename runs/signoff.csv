name,figure,value
dcr_slice,bench_alert_latency_cycles,15
dcr_slice,bench_events_per_kcycle,1000
dcr_slice,bench_longest_sweep_cycles,1167
dcr_slice,cell_area_um2,4285.75
dcr_slice,core_area_um2,13060.1
dcr_slice,die_area_um2,13319.6
dcr_slice,excepted_endpoints,4
dcr_slice,exceptions,2
dcr_slice,hold_slack_ns,0.008018
dcr_slice,period_ns,1.176
dcr_slice,power_mw,30.7689
dcr_slice,setup_slack_ns,0.023883
dcr_slice,synth_cells,29163
dcr_slice,timed_endpoints,25645
dcr_slice,wire_length_um,228534
