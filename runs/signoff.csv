name,figure,value
vqm,bench_latency_cycles,7
vqm,bench_line_rate_pct,100
vqm,cell_area_um2,1.49627e+06
vqm,core_area_um2,5.12001e+06
vqm,die_area_um2,5.18973e+06
vqm,excepted_endpoints,15696
vqm,exceptions,16
vqm,hold_slack_ns,-1.30592
vqm,max_delays_ns,51.111
vqm,period_ns,11.111
vqm,power_mw,60.009
vqm,setup_slack_ns,-5.82512
vqm,synth_cells,51965
vqm,timed_endpoints,67194
vqm,wire_length_um,8.11183e+06
