name,figure,value
nat_slice,bench_verdict_latency_cycles,15
nat_slice,bench_verdicts_per_kcycle,1949
nat_slice,cell_area_um2,2409.84
nat_slice,core_area_um2,27063.1
nat_slice,die_area_um2,27429.4
nat_slice,excepted_endpoints,0
nat_slice,exceptions,4
nat_slice,hold_slack_ns,0.006988
nat_slice,period_ns,0.833
nat_slice,power_mw,46.7171
nat_slice,setup_slack_ns,0.059869
nat_slice,synth_cells,12103
nat_slice,timed_endpoints,17620
nat_slice,wire_length_um,281279
nat_top,bench_verdict_latency_cycles,15
nat_top,bench_verdicts_per_kcycle,1949
nat_top,cell_area_um2,23405.7
nat_top,core_area_um2,214074
nat_top,die_area_um2,334983
nat_top,excepted_endpoints,124
nat_top,exceptions,14
nat_top,hold_slack_ns,0.011985
nat_top,max_delays_ns,5.499
nat_top,period_ns,0.833
nat_top,power_mw,415.658
nat_top,setup_slack_ns,0.044888
nat_top,synth_cells,82085
nat_top,timed_endpoints,165708
nat_top,wire_length_um,2.76791e+06
