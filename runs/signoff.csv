name,figure,value
sk_flagger,bench_cycles,135700
sk_flagger,bench_latency_cycles,33800
sk_flagger,bench_samples_per_cycle,1
sk_flagger,cell_area_um2,489209
sk_flagger,core_area_um2,3.44179e+06
sk_flagger,die_area_um2,3.58461e+06
sk_flagger,excepted_endpoints,8500
sk_flagger,exceptions,6
sk_flagger,hold_slack_ns,0.055072
sk_flagger,max_delays_ns,29.1948
sk_flagger,period_ns,8.658
sk_flagger,power_mw,48.367
sk_flagger,setup_slack_ns,0.478567
sk_flagger,synth_cells,21501
sk_flagger,timed_endpoints,28125
sk_flagger,wire_length_um,1.83994e+06
