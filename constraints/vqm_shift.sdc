# Vigevano-QM scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.200 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 0.050 [get_clocks {clk reg_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# Hold scan_mode high: clock gates open, reset ports reach every register, macros disabled
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en high: every scan flop loads its chain input
set_case_analysis 1 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
# Limit every output's edge to 1.0 ns with that load
# The chip's wire to the receivers comes on top of this edge, and the kit's inputs allow 2.51 ns at the
# slow corner, so the block keeps more than half of that for the chip.
set_max_transition 1.0 [all_outputs]
set_max_fanout 8 [current_design]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival reg_clk]

# Functional ports at their functional budgets
# The tester holds them while it shifts, and the chip's logic around the block runs at the shift clock.
set parser_in [get_ports {in_valid in_data[*] in_sop in_eop in_bytes[*] in_stream[*] in_dest[*] in_tc[*]}]
set_input_delay {*}$core_edge -max 5.0 $parser_in
set_input_delay {*}$core_edge -min 0.0 $parser_in
set_output_delay {*}$core_edge -max 5.0 [get_ports in_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports in_ready]
set egress_out [get_ports {out_valid out_data[*] out_port[*] out_sop out_eop out_bytes[*]}]
set_output_delay {*}$core_edge -max 5.5 $egress_out
set_output_delay {*}$core_edge -min 0.0 $egress_out
set_input_delay {*}$core_edge -max 5.5 [get_ports out_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports out_ready]
set mac_in [get_ports {credit_return[*] tod_ns[*]}]
set_input_delay {*}$core_edge -max 4.4 $mac_in
set_input_delay {*}$core_edge -min 0.0 $mac_in
set bist_in [get_ports {bist_enable bist_select[*] bist_port_b bist_addr[*] bist_wdata[*] bist_write bist_read}]
set_input_delay {*}$core_edge -max 5.0 $bist_in
set_input_delay {*}$core_edge -min 0.0 $bist_in
set_output_delay {*}$core_edge -max 5.0 [get_ports {bist_rdata[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {bist_rdata[*]}]
set host_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_edge -max 16.0 $host_in
set_input_delay {*}$register_edge -min 0.0 $host_in
set host_out [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_edge -max 16.0 $host_out
set_output_delay {*}$register_edge -min 0.0 $host_out

# Chains 0 to 7 on clk
set core_chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 10.0 $core_chain_in
set_input_delay {*}$core_edge -min 0.0 $core_chain_in
set_output_delay {*}$core_edge -max 10.0 $core_chain_out
set_output_delay {*}$core_edge -min 0.0 $core_chain_out

# Chain 8 on reg_clk
set_input_delay {*}$register_edge -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$register_edge -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$register_edge -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$register_edge -min 0.0 [get_ports {scan_out[8]}]

# Resets
# Bound both reset ports to a shift period: in scan mode they reach every register past the bypassed
# synchronizers, and the tester holds them while it shifts
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Drop their removal checks, since the tester releases them apart from the shift clocks
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
