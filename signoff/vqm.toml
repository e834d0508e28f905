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
