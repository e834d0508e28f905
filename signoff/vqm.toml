# Vigevano-QM sign-off configuration
include = "signoff/vqm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/vqm/base/1_synth.v"
def = "build/flow/results/vqm/base/6_final.def"
gds = "build/flow/results/vqm/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vqm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vqm_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after synthesis, so the RTL and the synthesized netlist leave scan_in unread and scan_out at 0"

# BIST ports, registered at the north edge
[[timing.port]]
name = ["bist_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan chain ends at 40 ns
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Functional ports keep their budgets in shift
[[timing.port]]
name = ["in_*", "bist_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["credit_*", "tod_*"]
modes = ["shift"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Register port handshake: request into clk, done back into reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.access_request", "u_regfile.access_done"]
reason = "the four-phase request and done levels of the register port, each received by a two-flop synchronizer"

# Register port address, data and direction, held while the request is up
[[crossing]]
scheme = "qualified"
from = ["u_regport.access_addr", "u_regport.access_wdata", "u_regport.access_write"]
to = ["u_regfile.addr", "u_regfile.wdata", "u_regfile.write"]
reason = "loaded in reg_clk only while the handshake is idle and held until done returns; clk takes them only after the synchronized request"

# Register read data, held while done is up
[[crossing]]
scheme = "qualified"
from = ["u_regfile.access_rdata"]
to = ["u_regport.read_data"]
reason = "loaded in clk before done rises and held until the request falls; reg_clk takes it only after the synchronized done"

# Raw resets into their own synchronizers
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "reg_rst_n"]
to = ["u_core_reset.first", "u_core_reset.second", "u_side_reset.first", "u_side_reset.second"]
reason = "each raw reset clears both stages of its reset synchronizer at once and is released into its clock through them; in func mode it reaches no other register, and the clock gates' reset enables come from the synchronized reset"

# Each domain's reset clearing the other side's handshake synchronizer
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset.second", "u_side_reset.second"]
reason = "a reset of either domain clears, through its reset synchronizer, the synchronizer on the other side that receives its handshake, so that neither side acts on a level from a domain in reset"
