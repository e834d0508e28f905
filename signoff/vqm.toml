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
