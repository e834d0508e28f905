# Vigevano-QM functional mode

# Core clock
create_clock -name clk -period 11.111 [get_ports clk]
set_clock_uncertainty -setup 0.334 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.200 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.050 [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# Hold scan_mode low: clock gates follow their enables, reset synchronizers and macros act
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en low: every scan flop loads its functional input
set_case_analysis 0 [get_ports scan_en]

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

# Parser bus, west edge
set parser_in [get_ports {in_valid in_data[*] in_sop in_eop in_bytes[*] in_stream[*] in_dest[*] in_tc[*]}]
set_input_delay {*}$core_edge -max 5.0 $parser_in
set_input_delay {*}$core_edge -min 0.0 $parser_in
set_output_delay {*}$core_edge -max 5.0 [get_ports in_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports in_ready]

# Egress bus, east edge
set egress_out [get_ports {out_valid out_data[*] out_port[*] out_sop out_eop out_bytes[*]}]
set_output_delay {*}$core_edge -max 5.5 $egress_out
set_output_delay {*}$core_edge -min 0.0 $egress_out
set_input_delay {*}$core_edge -max 5.5 [get_ports out_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports out_ready]

# MAC credits and time of day
set mac_in [get_ports {credit_return[*] tod_ns[*]}]
set_input_delay {*}$core_edge -max 4.4 $mac_in
set_input_delay {*}$core_edge -min 0.0 $mac_in

# BIST, north edge
set bist_in [get_ports {bist_enable bist_select[*] bist_port_b bist_addr[*] bist_wdata[*] bist_write bist_read}]
set_input_delay {*}$core_edge -max 5.0 $bist_in
set_input_delay {*}$core_edge -min 0.0 $bist_in
set_output_delay {*}$core_edge -max 5.0 [get_ports {bist_rdata[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {bist_rdata[*]}]

# Register port, north edge
set host_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_edge -max 16.0 $host_in
set_input_delay {*}$register_edge -min 0.0 $host_in
set host_out [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_edge -max 16.0 $host_out
set_output_delay {*}$register_edge -min 0.0 $host_out

# Resets
# Bound rst_n to one core period: it asserts at any time and reaches the registers only through the
# reset synchronizer, whose release is timed inside the block
set_max_delay 11.111 -ignore_clock_latency -from [get_ports rst_n]
# Drop the removal check of rst_n, which is asynchronous to clk
set_false_path -hold -from [get_ports rst_n]
# Bound reg_rst_n to one register port period, for the same reason
set_max_delay 40.0 -ignore_clock_latency -from [get_ports reg_rst_n]
# Drop the removal check of reg_rst_n, which is asynchronous to reg_clk
set_false_path -hold -from [get_ports reg_rst_n]

# Register port crossings
# Bound paths from reg_clk into clk to one core period: they end on two-flop synchronizers or on held
# address and data that the core reads two cycles after the synchronized request
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Drop the hold checks from reg_clk into clk, which has no fixed phase to it
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Bound paths from clk into reg_clk alike: the done level is synchronized, and the read data is held
# until the register side has seen it
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Drop the hold checks from clk into reg_clk, which has no fixed phase to it
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Scan chains
set core_chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 10.0 $core_chain_in
set_input_delay {*}$core_edge -min 0.0 $core_chain_in
set_output_delay {*}$core_edge -max 10.0 $core_chain_out
set_output_delay {*}$core_edge -min 0.0 $core_chain_out
set_input_delay {*}$register_edge -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$register_edge -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$register_edge -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$register_edge -min 0.0 [get_ports {scan_out[8]}]
# Drop the setup checks from scan_in and keep the hold checks: with scan_en low nothing shifts, and
# the shift mode times the chains at their own clock
set_false_path -setup -from [get_ports {scan_in[*]}]
# Drop the setup checks to scan_out alike, since the chip reads it only while shifting
set_false_path -setup -to [get_ports {scan_out[*]}]
