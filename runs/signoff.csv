name,figure,value
matcher,bench_full_end_ns,7286.71
matcher,bench_full_start_ns,6238.89
matcher,bench_idle_end_ns,7928.23
matcher,bench_idle_start_ns,7379.37
matcher,bench_isolated_end_ns,6181.87
matcher,bench_isolated_start_ns,5882.49
matcher,bench_muon_latency_cycles,34
matcher,bench_pair_cycles,7
matcher,cell_area_um2,10156.6
matcher,core_area_um2,30384.3
matcher,die_area_um2,31909
matcher,excepted_endpoints,1528
matcher,exceptions,22
matcher,hold_slack_ns,0.014962
matcher,max_delays_ns,0.891
matcher,period_ns,0.891
matcher,power_mw,62.9449
matcher,setup_slack_ns,0.01641
matcher,synth_cells,76397
matcher,timed_endpoints,31042
matcher,wire_length_um,401651
