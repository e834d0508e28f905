name,figure,value
vqm,bench_latency_cycles,7
vqm,bench_line_rate_pct,100
vqm,cell_area_um2,1.49815e+06
vqm,core_area_um2,5.12001e+06
vqm,die_area_um2,5.18973e+06
vqm,excepted_endpoints,8124
vqm,exceptions,16
vqm,hold_slack_ns,0.021874
vqm,max_delays_ns,51.111
vqm,period_ns,11.111
vqm,power_mw,59.7652
vqm,setup_slack_ns,0.390871
vqm,synth_cells,52878
vqm,timed_endpoints,68206
vqm,wire_length_um,6.54454e+06
vqm_respin,bench_latency_cycles,7
vqm_respin,bench_line_rate_pct,100
vqm_respin,cell_area_um2,1.49815e+06
vqm_respin,core_area_um2,5.12001e+06
vqm_respin,die_area_um2,5.18973e+06
vqm_respin,excepted_endpoints,8126
vqm_respin,exceptions,16
vqm_respin,hold_slack_ns,0.021874
vqm_respin,max_delays_ns,51.111
vqm_respin,period_ns,11.111
vqm_respin,power_mw,59.7477
vqm_respin,setup_slack_ns,0.390481
vqm_respin,synth_cells,52877
vqm_respin,timed_endpoints,68210
vqm_respin,wire_length_um,6.54548e+06
vqm_rev3,bench_latency_cycles,7
vqm_rev3,bench_line_rate_pct,100
vqm_rev3,bench_resend_all_ports_cycles,96
vqm_rev3,bench_resend_port_off_start_ns,135
vqm_rev3,bench_resend_step_back_start_ns,135
vqm_rev3,bench_resend_twice_start_ns,136
vqm_rev3,cell_area_um2,1.49815e+06
vqm_rev3,core_area_um2,5.12001e+06
vqm_rev3,die_area_um2,5.18973e+06
vqm_rev3,excepted_endpoints,8126
vqm_rev3,exceptions,16
vqm_rev3,hold_slack_ns,0.021863
vqm_rev3,max_delays_ns,51.111
vqm_rev3,period_ns,11.111
vqm_rev3,power_mw,59.7506
vqm_rev3,setup_slack_ns,0.390478
vqm_rev3,synth_cells,52958
vqm_rev3,timed_endpoints,68210
vqm_rev3,wire_length_um,6.54998e+06
