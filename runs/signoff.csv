name,figure,value
vqm,bench_latency_cycles,7
vqm,bench_line_rate_pct,100
vqm,cell_area_um2,1.48567e+06
vqm,core_area_um2,5.13931e+06
vqm,die_area_um2,5.20916e+06
vqm,excepted_endpoints,8124
vqm,exceptions,16
vqm,hold_slack_ns,0.095665
vqm,max_delays_ns,51.111
vqm,period_ns,11.111
vqm,power_mw,59.0537
vqm,setup_slack_ns,0.533316
vqm,synth_cells,52878
vqm,timed_endpoints,68210
vqm,wire_length_um,6.52271e+06
