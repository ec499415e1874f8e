name,figure,value
nat_slice,bench_verdict_latency_cycles,15
nat_slice,bench_verdicts_per_kcycle,1949
nat_slice,cell_area_um2,2450.1
nat_slice,core_area_um2,27063.1
nat_slice,die_area_um2,27429.4
nat_slice,excepted_endpoints,0
nat_slice,exceptions,4
nat_slice,hold_slack_ns,0.01372
nat_slice,period_ns,0.833
nat_slice,power_mw,46.633
nat_slice,setup_slack_ns,0.056421
nat_slice,synth_cells,12143
nat_slice,timed_endpoints,17620
nat_slice,wire_length_um,281717
nat_top,bench_verdict_latency_cycles,15
nat_top,bench_verdicts_per_kcycle,1949
nat_top,cell_area_um2,28350.2
nat_top,core_area_um2,214074
nat_top,die_area_um2,334983
nat_top,excepted_endpoints,124
nat_top,exceptions,14
nat_top,hold_slack_ns,0.011787
nat_top,max_delays_ns,5.499
nat_top,period_ns,0.833
nat_top,power_mw,418.719
nat_top,setup_slack_ns,0.015711
nat_top,synth_cells,100461
nat_top,timed_endpoints,199208
nat_top,wire_length_um,3.19561e+06
