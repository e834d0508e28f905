name,figure,value
vqm,bench_latency_cycles,7
vqm,bench_line_rate_pct,100
vqm,bench_resend_all_ports_cycles,97
vqm,bench_resend_port_off_start_ns,125
vqm,bench_resend_step_back_start_ns,125
vqm,bench_resend_twice_start_ns,127
vqm,cell_area_um2,1.50695e+06
vqm,core_area_um2,5.12001e+06
vqm,die_area_um2,5.18973e+06
vqm,excepted_endpoints,8172
vqm,exceptions,16
vqm,hold_slack_ns,0.058294
vqm,max_delays_ns,51.111
vqm,period_ns,11.111
vqm,power_mw,60.2932
vqm,setup_slack_ns,0.354469
vqm,synth_cells,53509
vqm,timed_endpoints,68884
vqm,wire_length_um,6.78647e+06
vqm_respin,bench_latency_cycles,7
vqm_respin,bench_line_rate_pct,100
vqm_respin,bench_resend_all_ports_cycles,97
vqm_respin,bench_resend_port_off_start_ns,124
vqm_respin,bench_resend_step_back_start_ns,124
vqm_respin,bench_resend_twice_start_ns,126
vqm_respin,cell_area_um2,1.50695e+06
vqm_respin,core_area_um2,5.12001e+06
vqm_respin,die_area_um2,5.18973e+06
vqm_respin,excepted_endpoints,8174
vqm_respin,exceptions,16
vqm_respin,hold_slack_ns,0.058294
vqm_respin,max_delays_ns,51.111
vqm_respin,period_ns,11.111
vqm_respin,power_mw,60.282
vqm_respin,setup_slack_ns,0.354469
vqm_respin,synth_cells,53809
vqm_respin,timed_endpoints,68888
vqm_respin,wire_length_um,6.78878e+06
