// Vigevano-QM bench sources for Verilator and the simulator
+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v
tests/models/kit_cells.sv
rtl/eco_const.sv
rtl/clock_gate.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/bank_ram.sv
rtl/stream_ram.sv
rtl/gate_ram.sv
rtl/link_ram.sv
rtl/count_ram.sv
rtl/ingress_write.sv
rtl/stream_filter.sv
rtl/queue_engine.sv
rtl/gate_control.sv
rtl/egress_pick.sv
rtl/egress_read.sv
rtl/register_port.sv
rtl/register_file.sv
rtl/bist_access.sv
rtl/vqm.sv
tb/vqm_model.sv
tb/vqm_tb.sv
tb/gate_update_monitor.sv
