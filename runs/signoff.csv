name,figure,value
nat_slice,bench_verdict_latency_cycles,15
nat_slice,bench_verdicts_per_kcycle,1949
nat_slice,cell_area_um2,2386.16
nat_slice,core_area_um2,27063.1
nat_slice,die_area_um2,27429.4
nat_slice,excepted_endpoints,0
nat_slice,exceptions,4
nat_slice,hold_slack_ns,0.003283
nat_slice,period_ns,0.833
nat_slice,power_mw,46.6885
nat_slice,setup_slack_ns,0.051934
nat_slice,synth_cells,12103
nat_slice,timed_endpoints,17620
nat_slice,wire_length_um,280834
