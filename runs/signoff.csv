name,figure,value
metal_change,bench_cycles,135700
metal_change,bench_latency_cycles,33800
metal_change,bench_samples_per_cycle,1
metal_change,cell_area_um2,507372
metal_change,core_area_um2,3.44179e+06
metal_change,die_area_um2,3.58461e+06
metal_change,excepted_endpoints,8564
metal_change,exceptions,6
metal_change,hold_slack_ns,0.052043
metal_change,max_delays_ns,29.1948
metal_change,period_ns,8.658
metal_change,power_mw,48.5775
metal_change,setup_slack_ns,0.252266
metal_change,synth_cells,21497
metal_change,timed_endpoints,28220
metal_change,wire_length_um,1.85269e+06
replace_off,bench_cycles,135700
replace_off,bench_latency_cycles,33800
replace_off,bench_samples_per_cycle,1
replace_off,cell_area_um2,505929
replace_off,core_area_um2,3.44179e+06
replace_off,die_area_um2,3.58461e+06
replace_off,excepted_endpoints,8554
replace_off,exceptions,6
replace_off,hold_slack_ns,0.066571
replace_off,max_delays_ns,29.1948
replace_off,period_ns,8.658
replace_off,power_mw,48.7538
replace_off,setup_slack_ns,0.821892
replace_off,synth_cells,21497
replace_off,timed_endpoints,28190
replace_off,wire_length_um,1.85691e+06
sk_flagger,bench_cycles,135700
sk_flagger,bench_latency_cycles,33800
sk_flagger,bench_samples_per_cycle,1
sk_flagger,cell_area_um2,515591
sk_flagger,core_area_um2,3.44179e+06
sk_flagger,die_area_um2,3.58461e+06
sk_flagger,excepted_endpoints,8562
sk_flagger,exceptions,6
sk_flagger,hold_slack_ns,0.05338
sk_flagger,max_delays_ns,29.1948
sk_flagger,period_ns,8.658
sk_flagger,power_mw,48.5539
sk_flagger,setup_slack_ns,0.227969
sk_flagger,synth_cells,21497
sk_flagger,timed_endpoints,28194
sk_flagger,wire_length_um,1.85757e+06
