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
dcr_slice-eco,bench_alert_latency_cycles,15
dcr_slice-eco,bench_events_per_kcycle,1000
dcr_slice-eco,bench_longest_sweep_cycles,1564
dcr_slice-eco,cell_area_um2,4328.55
dcr_slice-eco,core_area_um2,13060.1
dcr_slice-eco,die_area_um2,13319.6
dcr_slice-eco,excepted_endpoints,4
dcr_slice-eco,exceptions,2
dcr_slice-eco,hold_slack_ns,0.007265
dcr_slice-eco,period_ns,1.176
dcr_slice-eco,power_mw,30.8595
dcr_slice-eco,setup_slack_ns,0.031786
dcr_slice-eco,synth_cells,29432
dcr_slice-eco,timed_endpoints,25645
dcr_slice-eco,wire_length_um,231884
dcr_top,bench_alert_latency_cycles,15
dcr_top,bench_events_per_kcycle,1000
dcr_top,bench_hot_events_per_kcycle,330
dcr_top,bench_longest_sweep_cycles,1167
dcr_top,cell_area_um2,4774.41
dcr_top,core_area_um2,75431.1
dcr_top,die_area_um2,76303.2
dcr_top,excepted_endpoints,36
dcr_top,exceptions,4
dcr_top,hold_slack_ns,0.003166
dcr_top,max_delays_ns,1
dcr_top,period_ns,1.176
dcr_top,power_mw,155.153
dcr_top,setup_slack_ns,0.012236
dcr_top,strip_aspect,6.41287
dcr_top,synth_cells,26170
dcr_top,timed_endpoints,26492
dcr_top,wire_length_um,413527
dcr_top-eco,bench_alert_latency_cycles,15
dcr_top-eco,bench_events_per_kcycle,1000
dcr_top-eco,bench_hot_events_per_kcycle,330
dcr_top-eco,bench_longest_sweep_cycles,1564
dcr_top-eco,cell_area_um2,4781.54
dcr_top-eco,core_area_um2,75431.1
dcr_top-eco,die_area_um2,76303.2
dcr_top-eco,excepted_endpoints,36
dcr_top-eco,exceptions,4
dcr_top-eco,hold_slack_ns,0.005149
dcr_top-eco,max_delays_ns,1
dcr_top-eco,period_ns,1.176
dcr_top-eco,power_mw,155.655
dcr_top-eco,setup_slack_ns,0.007785
dcr_top-eco,strip_aspect,6.41287
dcr_top-eco,synth_cells,25964
dcr_top-eco,timed_endpoints,26492
dcr_top-eco,wire_length_um,419243
