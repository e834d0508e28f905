# Vigevano-QM respin sign-off configuration
include = "signoff/vqm.limits.toml"
design = "build/respin/design.json"
patience = 4

# The respin's layout, and the patched RTL synthesized as the reference of the equivalence checks
[files]
synth = "build/flow/results/vqm/respin/1_synth.v"
def = "build/flow/results/vqm/respin/6_final.def"
gds = "build/flow/results/vqm/respin/6_final.gds"

# Metal-only change of the base layout
[frozen]
start = "build/flow/results/vqm/base/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1", "TopMetal2"]
reason = "the respin rewires ties and spare cells in metal only: every cell keeps its master and place, so active, poly, implants, wells and contacts stay as in the base, and the grid's top layers stay as they are"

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

# The core reset withdrawing the done level that the acknowledge takes
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset.second"]
to = ["u_regport.u_valid_done_sync.first", "u_regport.u_valid_done_sync.q"]
reason = "the core reset clears this second synchronizer of the done level at once, so that no acknowledge rises once rst_n has fallen; its output is read only by reg_ack, and the request level, the read data capture and the hold registers follow reg_ack or the first synchronizer of the done level, which only reg_rst_n resets, so a reset that meets a reg_clk edge decides the acknowledge in one register and no two registers can take different values of it"

# The kit's density rules are the chip's, so the block is signed off without them
# They set minima over the whole die and over any 800 um area of the chip. Judged on the block alone
# they count the PLL keep-out, which the block leaves empty on every layer, and TopMetal2, which is the
# chip's, as empty area, so TopMetal2 reads 0% however the block is filled. The kit's main and extra
# rules still run on the filled GDS, and make density holds every 800 um window over the block's own
# area to the kit's window limits, since the no-fill marks keep the chip's fill off the block.
[decks]
density = false

# Supply feeds where the chip's TopMetal2 straps cross the TopMetal1 straps (doc/integration.rst)
# The sources below are written by flow/feed_points.tcl (make feed-points) from the floorplan.
[power]
sources.VDD = [
  ["TopMetal1", 30.36, 150.00], ["TopMetal1", 60.60, 150.00], ["TopMetal1", 90.84, 150.00], ["TopMetal1", 121.08, 150.00], ["TopMetal1", 151.32, 150.00], ["TopMetal1", 181.56, 150.00], ["TopMetal1", 211.80, 150.00], ["TopMetal1", 242.04, 150.00], ["TopMetal1", 272.28, 150.00], ["TopMetal1", 302.52, 150.00], ["TopMetal1", 332.76, 150.00], ["TopMetal1", 363.00, 150.00], ["TopMetal1", 393.24, 150.00], ["TopMetal1", 423.48, 150.00], ["TopMetal1", 453.72, 150.00], ["TopMetal1", 483.96, 150.00], ["TopMetal1", 514.20, 150.00], ["TopMetal1", 544.44, 150.00], ["TopMetal1", 574.68, 150.00], ["TopMetal1", 604.92, 150.00], ["TopMetal1", 635.16, 150.00], ["TopMetal1", 665.40, 150.00], ["TopMetal1", 695.64, 150.00], ["TopMetal1", 725.88, 150.00], ["TopMetal1", 756.12, 150.00], ["TopMetal1", 786.36, 150.00], ["TopMetal1", 816.60, 150.00], ["TopMetal1", 846.84, 150.00], ["TopMetal1", 877.08, 150.00], ["TopMetal1", 907.32, 150.00], ["TopMetal1", 937.56, 150.00], ["TopMetal1", 967.80, 150.00], ["TopMetal1", 998.04, 150.00], ["TopMetal1", 1028.28, 150.00], ["TopMetal1", 1058.52, 150.00], ["TopMetal1", 1088.76, 150.00], ["TopMetal1", 1119.00, 150.00], ["TopMetal1", 1149.24, 150.00], ["TopMetal1", 1179.48, 150.00], ["TopMetal1", 1209.72, 150.00], ["TopMetal1", 1239.96, 150.00], ["TopMetal1", 1270.20, 150.00], ["TopMetal1", 1300.44, 150.00], ["TopMetal1", 1330.68, 150.00], ["TopMetal1", 1360.92, 150.00], ["TopMetal1", 1391.16, 150.00], ["TopMetal1", 1421.40, 150.00], ["TopMetal1", 1451.64, 150.00], ["TopMetal1", 1481.88, 150.00], ["TopMetal1", 1512.12, 150.00], ["TopMetal1", 1542.36, 150.00], ["TopMetal1", 1572.60, 150.00], ["TopMetal1", 1602.84, 150.00], ["TopMetal1", 1633.08, 150.00], ["TopMetal1", 1663.32, 150.00], ["TopMetal1", 1693.56, 150.00], ["TopMetal1", 1723.80, 150.00], ["TopMetal1", 1754.04, 150.00], ["TopMetal1", 1784.28, 150.00], ["TopMetal1", 1814.52, 150.00], ["TopMetal1", 1844.76, 150.00], ["TopMetal1", 1875.00, 150.00], ["TopMetal1", 1905.24, 150.00], ["TopMetal1", 1935.48, 150.00], ["TopMetal1", 1965.72, 150.00], ["TopMetal1", 1995.96, 150.00], ["TopMetal1", 2026.20, 150.00], ["TopMetal1", 2056.44, 150.00], ["TopMetal1", 2086.68, 150.00], ["TopMetal1", 2116.92, 150.00], ["TopMetal1", 2147.16, 150.00], ["TopMetal1", 2177.40, 150.00],
  ["TopMetal1", 30.36, 450.00], ["TopMetal1", 60.60, 450.00], ["TopMetal1", 90.84, 450.00], ["TopMetal1", 121.08, 450.00], ["TopMetal1", 151.32, 450.00], ["TopMetal1", 181.56, 450.00], ["TopMetal1", 211.80, 450.00], ["TopMetal1", 242.04, 450.00], ["TopMetal1", 272.28, 450.00], ["TopMetal1", 302.52, 450.00], ["TopMetal1", 332.76, 450.00], ["TopMetal1", 363.00, 450.00], ["TopMetal1", 393.24, 450.00], ["TopMetal1", 423.48, 450.00], ["TopMetal1", 453.72, 450.00], ["TopMetal1", 483.96, 450.00], ["TopMetal1", 514.20, 450.00], ["TopMetal1", 544.44, 450.00], ["TopMetal1", 574.68, 450.00], ["TopMetal1", 604.92, 450.00], ["TopMetal1", 635.16, 450.00], ["TopMetal1", 665.40, 450.00], ["TopMetal1", 695.64, 450.00], ["TopMetal1", 725.88, 450.00], ["TopMetal1", 756.12, 450.00], ["TopMetal1", 786.36, 450.00], ["TopMetal1", 816.60, 450.00], ["TopMetal1", 846.84, 450.00], ["TopMetal1", 877.08, 450.00], ["TopMetal1", 907.32, 450.00], ["TopMetal1", 937.56, 450.00], ["TopMetal1", 967.80, 450.00], ["TopMetal1", 998.04, 450.00], ["TopMetal1", 1028.28, 450.00], ["TopMetal1", 1058.52, 450.00], ["TopMetal1", 1088.76, 450.00], ["TopMetal1", 1119.00, 450.00], ["TopMetal1", 1149.24, 450.00], ["TopMetal1", 1179.48, 450.00], ["TopMetal1", 1209.72, 450.00], ["TopMetal1", 1239.96, 450.00], ["TopMetal1", 1270.20, 450.00], ["TopMetal1", 1300.44, 450.00], ["TopMetal1", 1330.68, 450.00], ["TopMetal1", 1360.92, 450.00], ["TopMetal1", 1391.16, 450.00], ["TopMetal1", 1421.40, 450.00], ["TopMetal1", 1451.64, 450.00], ["TopMetal1", 1481.88, 450.00], ["TopMetal1", 1512.12, 450.00], ["TopMetal1", 1542.36, 450.00], ["TopMetal1", 1572.60, 450.00], ["TopMetal1", 1602.84, 450.00], ["TopMetal1", 1633.08, 450.00], ["TopMetal1", 1663.32, 450.00], ["TopMetal1", 1693.56, 450.00], ["TopMetal1", 1723.80, 450.00], ["TopMetal1", 1754.04, 450.00], ["TopMetal1", 1784.28, 450.00], ["TopMetal1", 1814.52, 450.00], ["TopMetal1", 1844.76, 450.00], ["TopMetal1", 1875.00, 450.00], ["TopMetal1", 1905.24, 450.00], ["TopMetal1", 1935.48, 450.00], ["TopMetal1", 1965.72, 450.00], ["TopMetal1", 1995.96, 450.00], ["TopMetal1", 2026.20, 450.00], ["TopMetal1", 2056.44, 450.00], ["TopMetal1", 2086.68, 450.00], ["TopMetal1", 2116.92, 450.00], ["TopMetal1", 2147.16, 450.00], ["TopMetal1", 2177.40, 450.00], ["TopMetal1", 2207.64, 450.00], ["TopMetal1", 2237.88, 450.00], ["TopMetal1", 2268.12, 450.00], ["TopMetal1", 2298.36, 450.00], ["TopMetal1", 2328.60, 450.00], ["TopMetal1", 2358.84, 450.00], ["TopMetal1", 2389.08, 450.00], ["TopMetal1", 2419.32, 450.00], ["TopMetal1", 2449.56, 450.00], ["TopMetal1", 2479.80, 450.00], ["TopMetal1", 2510.04, 450.00], ["TopMetal1", 2540.28, 450.00], ["TopMetal1", 2570.52, 450.00],
  ["TopMetal1", 30.36, 750.00], ["TopMetal1", 60.60, 750.00], ["TopMetal1", 90.84, 750.00], ["TopMetal1", 121.08, 750.00], ["TopMetal1", 151.32, 750.00], ["TopMetal1", 181.56, 750.00], ["TopMetal1", 211.80, 750.00], ["TopMetal1", 242.04, 750.00], ["TopMetal1", 272.28, 750.00], ["TopMetal1", 302.52, 750.00], ["TopMetal1", 332.76, 750.00], ["TopMetal1", 363.00, 750.00], ["TopMetal1", 393.24, 750.00], ["TopMetal1", 423.48, 750.00], ["TopMetal1", 453.72, 750.00], ["TopMetal1", 483.96, 750.00], ["TopMetal1", 514.20, 750.00], ["TopMetal1", 544.44, 750.00], ["TopMetal1", 574.68, 750.00], ["TopMetal1", 604.92, 750.00], ["TopMetal1", 635.16, 750.00], ["TopMetal1", 665.40, 750.00], ["TopMetal1", 695.64, 750.00], ["TopMetal1", 725.88, 750.00], ["TopMetal1", 756.12, 750.00], ["TopMetal1", 786.36, 750.00], ["TopMetal1", 816.60, 750.00], ["TopMetal1", 846.84, 750.00], ["TopMetal1", 877.08, 750.00], ["TopMetal1", 907.32, 750.00], ["TopMetal1", 937.56, 750.00], ["TopMetal1", 967.80, 750.00], ["TopMetal1", 998.04, 750.00], ["TopMetal1", 1028.28, 750.00], ["TopMetal1", 1058.52, 750.00], ["TopMetal1", 1088.76, 750.00], ["TopMetal1", 1119.00, 750.00], ["TopMetal1", 1149.24, 750.00], ["TopMetal1", 1179.48, 750.00], ["TopMetal1", 1209.72, 750.00], ["TopMetal1", 1239.96, 750.00], ["TopMetal1", 1270.20, 750.00], ["TopMetal1", 1300.44, 750.00], ["TopMetal1", 1330.68, 750.00], ["TopMetal1", 1360.92, 750.00], ["TopMetal1", 1391.16, 750.00], ["TopMetal1", 1421.40, 750.00], ["TopMetal1", 1451.64, 750.00], ["TopMetal1", 1481.88, 750.00], ["TopMetal1", 1512.12, 750.00], ["TopMetal1", 1542.36, 750.00], ["TopMetal1", 1572.60, 750.00], ["TopMetal1", 1602.84, 750.00], ["TopMetal1", 1633.08, 750.00], ["TopMetal1", 1663.32, 750.00], ["TopMetal1", 1693.56, 750.00], ["TopMetal1", 1723.80, 750.00], ["TopMetal1", 1754.04, 750.00], ["TopMetal1", 1784.28, 750.00], ["TopMetal1", 1814.52, 750.00], ["TopMetal1", 1844.76, 750.00], ["TopMetal1", 1875.00, 750.00], ["TopMetal1", 1905.24, 750.00], ["TopMetal1", 1935.48, 750.00], ["TopMetal1", 1965.72, 750.00], ["TopMetal1", 1995.96, 750.00], ["TopMetal1", 2026.20, 750.00], ["TopMetal1", 2056.44, 750.00], ["TopMetal1", 2086.68, 750.00], ["TopMetal1", 2116.92, 750.00], ["TopMetal1", 2147.16, 750.00], ["TopMetal1", 2177.40, 750.00], ["TopMetal1", 2207.64, 750.00], ["TopMetal1", 2237.88, 750.00], ["TopMetal1", 2268.12, 750.00], ["TopMetal1", 2298.36, 750.00], ["TopMetal1", 2328.60, 750.00], ["TopMetal1", 2358.84, 750.00], ["TopMetal1", 2389.08, 750.00], ["TopMetal1", 2419.32, 750.00], ["TopMetal1", 2449.56, 750.00], ["TopMetal1", 2479.80, 750.00], ["TopMetal1", 2510.04, 750.00], ["TopMetal1", 2540.28, 750.00], ["TopMetal1", 2570.52, 750.00],
  ["TopMetal1", 30.36, 1050.00], ["TopMetal1", 60.60, 1050.00], ["TopMetal1", 90.84, 1050.00], ["TopMetal1", 121.08, 1050.00], ["TopMetal1", 151.32, 1050.00], ["TopMetal1", 181.56, 1050.00], ["TopMetal1", 211.80, 1050.00], ["TopMetal1", 242.04, 1050.00], ["TopMetal1", 272.28, 1050.00], ["TopMetal1", 302.52, 1050.00], ["TopMetal1", 332.76, 1050.00], ["TopMetal1", 363.00, 1050.00], ["TopMetal1", 393.24, 1050.00], ["TopMetal1", 423.48, 1050.00], ["TopMetal1", 453.72, 1050.00], ["TopMetal1", 483.96, 1050.00], ["TopMetal1", 514.20, 1050.00], ["TopMetal1", 544.44, 1050.00], ["TopMetal1", 574.68, 1050.00], ["TopMetal1", 604.92, 1050.00], ["TopMetal1", 635.16, 1050.00], ["TopMetal1", 665.40, 1050.00], ["TopMetal1", 695.64, 1050.00], ["TopMetal1", 725.88, 1050.00], ["TopMetal1", 756.12, 1050.00], ["TopMetal1", 786.36, 1050.00], ["TopMetal1", 816.60, 1050.00], ["TopMetal1", 846.84, 1050.00], ["TopMetal1", 877.08, 1050.00], ["TopMetal1", 907.32, 1050.00], ["TopMetal1", 937.56, 1050.00], ["TopMetal1", 967.80, 1050.00], ["TopMetal1", 998.04, 1050.00], ["TopMetal1", 1028.28, 1050.00], ["TopMetal1", 1058.52, 1050.00], ["TopMetal1", 1088.76, 1050.00], ["TopMetal1", 1119.00, 1050.00], ["TopMetal1", 1149.24, 1050.00], ["TopMetal1", 1179.48, 1050.00], ["TopMetal1", 1209.72, 1050.00], ["TopMetal1", 1239.96, 1050.00], ["TopMetal1", 1270.20, 1050.00], ["TopMetal1", 1300.44, 1050.00], ["TopMetal1", 1330.68, 1050.00], ["TopMetal1", 1360.92, 1050.00], ["TopMetal1", 1391.16, 1050.00], ["TopMetal1", 1421.40, 1050.00], ["TopMetal1", 1451.64, 1050.00], ["TopMetal1", 1481.88, 1050.00], ["TopMetal1", 1512.12, 1050.00], ["TopMetal1", 1542.36, 1050.00], ["TopMetal1", 1572.60, 1050.00], ["TopMetal1", 1602.84, 1050.00], ["TopMetal1", 1633.08, 1050.00], ["TopMetal1", 1663.32, 1050.00], ["TopMetal1", 1693.56, 1050.00], ["TopMetal1", 1723.80, 1050.00], ["TopMetal1", 1754.04, 1050.00], ["TopMetal1", 1784.28, 1050.00], ["TopMetal1", 1814.52, 1050.00], ["TopMetal1", 1844.76, 1050.00], ["TopMetal1", 1875.00, 1050.00], ["TopMetal1", 1905.24, 1050.00], ["TopMetal1", 1935.48, 1050.00], ["TopMetal1", 1965.72, 1050.00], ["TopMetal1", 1995.96, 1050.00], ["TopMetal1", 2026.20, 1050.00], ["TopMetal1", 2056.44, 1050.00], ["TopMetal1", 2086.68, 1050.00], ["TopMetal1", 2116.92, 1050.00], ["TopMetal1", 2147.16, 1050.00], ["TopMetal1", 2177.40, 1050.00], ["TopMetal1", 2207.64, 1050.00], ["TopMetal1", 2237.88, 1050.00], ["TopMetal1", 2268.12, 1050.00], ["TopMetal1", 2298.36, 1050.00], ["TopMetal1", 2328.60, 1050.00], ["TopMetal1", 2358.84, 1050.00], ["TopMetal1", 2389.08, 1050.00], ["TopMetal1", 2419.32, 1050.00], ["TopMetal1", 2449.56, 1050.00], ["TopMetal1", 2479.80, 1050.00], ["TopMetal1", 2510.04, 1050.00], ["TopMetal1", 2540.28, 1050.00], ["TopMetal1", 2570.52, 1050.00],
  ["TopMetal1", 30.36, 1350.00], ["TopMetal1", 60.60, 1350.00], ["TopMetal1", 90.84, 1350.00], ["TopMetal1", 121.08, 1350.00], ["TopMetal1", 151.32, 1350.00], ["TopMetal1", 181.56, 1350.00], ["TopMetal1", 211.80, 1350.00], ["TopMetal1", 242.04, 1350.00], ["TopMetal1", 272.28, 1350.00], ["TopMetal1", 302.52, 1350.00], ["TopMetal1", 332.76, 1350.00], ["TopMetal1", 363.00, 1350.00], ["TopMetal1", 393.24, 1350.00], ["TopMetal1", 423.48, 1350.00], ["TopMetal1", 453.72, 1350.00], ["TopMetal1", 483.96, 1350.00], ["TopMetal1", 514.20, 1350.00], ["TopMetal1", 544.44, 1350.00], ["TopMetal1", 574.68, 1350.00], ["TopMetal1", 604.92, 1350.00], ["TopMetal1", 635.16, 1350.00], ["TopMetal1", 665.40, 1350.00], ["TopMetal1", 695.64, 1350.00], ["TopMetal1", 725.88, 1350.00], ["TopMetal1", 756.12, 1350.00], ["TopMetal1", 786.36, 1350.00], ["TopMetal1", 816.60, 1350.00], ["TopMetal1", 846.84, 1350.00], ["TopMetal1", 877.08, 1350.00], ["TopMetal1", 907.32, 1350.00], ["TopMetal1", 937.56, 1350.00], ["TopMetal1", 967.80, 1350.00], ["TopMetal1", 998.04, 1350.00], ["TopMetal1", 1028.28, 1350.00], ["TopMetal1", 1058.52, 1350.00], ["TopMetal1", 1088.76, 1350.00], ["TopMetal1", 1119.00, 1350.00], ["TopMetal1", 1149.24, 1350.00], ["TopMetal1", 1179.48, 1350.00], ["TopMetal1", 1209.72, 1350.00], ["TopMetal1", 1239.96, 1350.00], ["TopMetal1", 1270.20, 1350.00], ["TopMetal1", 1300.44, 1350.00], ["TopMetal1", 1330.68, 1350.00], ["TopMetal1", 1360.92, 1350.00], ["TopMetal1", 1391.16, 1350.00], ["TopMetal1", 1421.40, 1350.00], ["TopMetal1", 1451.64, 1350.00], ["TopMetal1", 1481.88, 1350.00], ["TopMetal1", 1512.12, 1350.00], ["TopMetal1", 1542.36, 1350.00], ["TopMetal1", 1572.60, 1350.00], ["TopMetal1", 1602.84, 1350.00], ["TopMetal1", 1633.08, 1350.00], ["TopMetal1", 1663.32, 1350.00], ["TopMetal1", 1693.56, 1350.00], ["TopMetal1", 1723.80, 1350.00], ["TopMetal1", 1754.04, 1350.00], ["TopMetal1", 1784.28, 1350.00], ["TopMetal1", 1814.52, 1350.00], ["TopMetal1", 1844.76, 1350.00], ["TopMetal1", 1875.00, 1350.00], ["TopMetal1", 1905.24, 1350.00], ["TopMetal1", 1935.48, 1350.00], ["TopMetal1", 1965.72, 1350.00], ["TopMetal1", 1995.96, 1350.00], ["TopMetal1", 2026.20, 1350.00], ["TopMetal1", 2056.44, 1350.00], ["TopMetal1", 2086.68, 1350.00], ["TopMetal1", 2116.92, 1350.00], ["TopMetal1", 2147.16, 1350.00], ["TopMetal1", 2177.40, 1350.00], ["TopMetal1", 2207.64, 1350.00], ["TopMetal1", 2237.88, 1350.00], ["TopMetal1", 2268.12, 1350.00], ["TopMetal1", 2298.36, 1350.00], ["TopMetal1", 2328.60, 1350.00], ["TopMetal1", 2358.84, 1350.00], ["TopMetal1", 2389.08, 1350.00], ["TopMetal1", 2419.32, 1350.00], ["TopMetal1", 2449.56, 1350.00], ["TopMetal1", 2479.80, 1350.00], ["TopMetal1", 2510.04, 1350.00], ["TopMetal1", 2540.28, 1350.00], ["TopMetal1", 2570.52, 1350.00],
  ["TopMetal1", 30.36, 1650.00], ["TopMetal1", 60.60, 1650.00], ["TopMetal1", 90.84, 1650.00], ["TopMetal1", 121.08, 1650.00], ["TopMetal1", 151.32, 1650.00], ["TopMetal1", 181.56, 1650.00], ["TopMetal1", 211.80, 1650.00], ["TopMetal1", 242.04, 1650.00], ["TopMetal1", 272.28, 1650.00], ["TopMetal1", 302.52, 1650.00], ["TopMetal1", 332.76, 1650.00], ["TopMetal1", 363.00, 1650.00], ["TopMetal1", 393.24, 1650.00], ["TopMetal1", 423.48, 1650.00], ["TopMetal1", 453.72, 1650.00], ["TopMetal1", 483.96, 1650.00], ["TopMetal1", 514.20, 1650.00], ["TopMetal1", 544.44, 1650.00], ["TopMetal1", 574.68, 1650.00], ["TopMetal1", 604.92, 1650.00], ["TopMetal1", 635.16, 1650.00], ["TopMetal1", 665.40, 1650.00], ["TopMetal1", 695.64, 1650.00], ["TopMetal1", 725.88, 1650.00], ["TopMetal1", 756.12, 1650.00], ["TopMetal1", 786.36, 1650.00], ["TopMetal1", 816.60, 1650.00], ["TopMetal1", 846.84, 1650.00], ["TopMetal1", 877.08, 1650.00], ["TopMetal1", 907.32, 1650.00], ["TopMetal1", 937.56, 1650.00], ["TopMetal1", 967.80, 1650.00], ["TopMetal1", 998.04, 1650.00], ["TopMetal1", 1028.28, 1650.00], ["TopMetal1", 1058.52, 1650.00], ["TopMetal1", 1088.76, 1650.00], ["TopMetal1", 1119.00, 1650.00], ["TopMetal1", 1149.24, 1650.00], ["TopMetal1", 1179.48, 1650.00], ["TopMetal1", 1209.72, 1650.00], ["TopMetal1", 1239.96, 1650.00], ["TopMetal1", 1270.20, 1650.00], ["TopMetal1", 1300.44, 1650.00], ["TopMetal1", 1330.68, 1650.00], ["TopMetal1", 1360.92, 1650.00], ["TopMetal1", 1391.16, 1650.00], ["TopMetal1", 1421.40, 1650.00], ["TopMetal1", 1451.64, 1650.00], ["TopMetal1", 1481.88, 1650.00], ["TopMetal1", 1512.12, 1650.00], ["TopMetal1", 1542.36, 1650.00], ["TopMetal1", 1572.60, 1650.00], ["TopMetal1", 1602.84, 1650.00], ["TopMetal1", 1633.08, 1650.00], ["TopMetal1", 1663.32, 1650.00], ["TopMetal1", 1693.56, 1650.00], ["TopMetal1", 1723.80, 1650.00], ["TopMetal1", 1754.04, 1650.00], ["TopMetal1", 1784.28, 1650.00], ["TopMetal1", 1814.52, 1650.00], ["TopMetal1", 1844.76, 1650.00], ["TopMetal1", 1875.00, 1650.00], ["TopMetal1", 1905.24, 1650.00], ["TopMetal1", 1935.48, 1650.00], ["TopMetal1", 1965.72, 1650.00], ["TopMetal1", 1995.96, 1650.00], ["TopMetal1", 2026.20, 1650.00], ["TopMetal1", 2056.44, 1650.00], ["TopMetal1", 2086.68, 1650.00], ["TopMetal1", 2116.92, 1650.00], ["TopMetal1", 2147.16, 1650.00], ["TopMetal1", 2177.40, 1650.00], ["TopMetal1", 2207.64, 1650.00], ["TopMetal1", 2237.88, 1650.00], ["TopMetal1", 2268.12, 1650.00], ["TopMetal1", 2298.36, 1650.00], ["TopMetal1", 2328.60, 1650.00], ["TopMetal1", 2358.84, 1650.00], ["TopMetal1", 2389.08, 1650.00], ["TopMetal1", 2419.32, 1650.00], ["TopMetal1", 2449.56, 1650.00], ["TopMetal1", 2479.80, 1650.00], ["TopMetal1", 2510.04, 1650.00], ["TopMetal1", 2540.28, 1650.00], ["TopMetal1", 2570.52, 1650.00],
  ["TopMetal1", 30.36, 1950.00], ["TopMetal1", 60.60, 1950.00], ["TopMetal1", 90.84, 1950.00], ["TopMetal1", 121.08, 1950.00], ["TopMetal1", 151.32, 1950.00], ["TopMetal1", 181.56, 1950.00], ["TopMetal1", 211.80, 1950.00], ["TopMetal1", 242.04, 1950.00], ["TopMetal1", 272.28, 1950.00], ["TopMetal1", 302.52, 1950.00], ["TopMetal1", 332.76, 1950.00], ["TopMetal1", 363.00, 1950.00], ["TopMetal1", 393.24, 1950.00], ["TopMetal1", 423.48, 1950.00], ["TopMetal1", 453.72, 1950.00], ["TopMetal1", 483.96, 1950.00], ["TopMetal1", 514.20, 1950.00], ["TopMetal1", 544.44, 1950.00], ["TopMetal1", 574.68, 1950.00], ["TopMetal1", 604.92, 1950.00], ["TopMetal1", 635.16, 1950.00], ["TopMetal1", 665.40, 1950.00], ["TopMetal1", 695.64, 1950.00], ["TopMetal1", 725.88, 1950.00], ["TopMetal1", 756.12, 1950.00], ["TopMetal1", 786.36, 1950.00], ["TopMetal1", 816.60, 1950.00], ["TopMetal1", 846.84, 1950.00], ["TopMetal1", 877.08, 1950.00], ["TopMetal1", 907.32, 1950.00], ["TopMetal1", 937.56, 1950.00], ["TopMetal1", 967.80, 1950.00], ["TopMetal1", 998.04, 1950.00], ["TopMetal1", 1028.28, 1950.00], ["TopMetal1", 1058.52, 1950.00], ["TopMetal1", 1088.76, 1950.00], ["TopMetal1", 1119.00, 1950.00], ["TopMetal1", 1149.24, 1950.00], ["TopMetal1", 1179.48, 1950.00], ["TopMetal1", 1209.72, 1950.00], ["TopMetal1", 1239.96, 1950.00], ["TopMetal1", 1270.20, 1950.00], ["TopMetal1", 1300.44, 1950.00], ["TopMetal1", 1330.68, 1950.00], ["TopMetal1", 1360.92, 1950.00], ["TopMetal1", 1391.16, 1950.00], ["TopMetal1", 1421.40, 1950.00], ["TopMetal1", 1451.64, 1950.00], ["TopMetal1", 1481.88, 1950.00], ["TopMetal1", 1512.12, 1950.00], ["TopMetal1", 1542.36, 1950.00], ["TopMetal1", 1572.60, 1950.00], ["TopMetal1", 1602.84, 1950.00], ["TopMetal1", 1633.08, 1950.00], ["TopMetal1", 1663.32, 1950.00], ["TopMetal1", 1693.56, 1950.00], ["TopMetal1", 1723.80, 1950.00], ["TopMetal1", 1754.04, 1950.00], ["TopMetal1", 1784.28, 1950.00], ["TopMetal1", 1814.52, 1950.00], ["TopMetal1", 1844.76, 1950.00], ["TopMetal1", 1875.00, 1950.00], ["TopMetal1", 1905.24, 1950.00], ["TopMetal1", 1935.48, 1950.00], ["TopMetal1", 1965.72, 1950.00], ["TopMetal1", 1995.96, 1950.00], ["TopMetal1", 2026.20, 1950.00], ["TopMetal1", 2056.44, 1950.00], ["TopMetal1", 2086.68, 1950.00], ["TopMetal1", 2116.92, 1950.00], ["TopMetal1", 2147.16, 1950.00], ["TopMetal1", 2177.40, 1950.00], ["TopMetal1", 2207.64, 1950.00], ["TopMetal1", 2237.88, 1950.00], ["TopMetal1", 2268.12, 1950.00], ["TopMetal1", 2298.36, 1950.00], ["TopMetal1", 2328.60, 1950.00], ["TopMetal1", 2358.84, 1950.00], ["TopMetal1", 2389.08, 1950.00], ["TopMetal1", 2419.32, 1950.00], ["TopMetal1", 2449.56, 1950.00], ["TopMetal1", 2479.80, 1950.00], ["TopMetal1", 2510.04, 1950.00], ["TopMetal1", 2540.28, 1950.00], ["TopMetal1", 2570.52, 1950.00],
]
sources.VSS = [
  ["TopMetal1", 15.24, 300.00], ["TopMetal1", 45.48, 300.00], ["TopMetal1", 75.72, 300.00], ["TopMetal1", 105.96, 300.00], ["TopMetal1", 136.20, 300.00], ["TopMetal1", 166.44, 300.00], ["TopMetal1", 196.68, 300.00], ["TopMetal1", 226.92, 300.00], ["TopMetal1", 257.16, 300.00], ["TopMetal1", 287.40, 300.00], ["TopMetal1", 317.64, 300.00], ["TopMetal1", 347.88, 300.00], ["TopMetal1", 378.12, 300.00], ["TopMetal1", 408.36, 300.00], ["TopMetal1", 438.60, 300.00], ["TopMetal1", 468.84, 300.00], ["TopMetal1", 499.08, 300.00], ["TopMetal1", 529.32, 300.00], ["TopMetal1", 559.56, 300.00], ["TopMetal1", 589.80, 300.00], ["TopMetal1", 620.04, 300.00], ["TopMetal1", 650.28, 300.00], ["TopMetal1", 680.52, 300.00], ["TopMetal1", 710.76, 300.00], ["TopMetal1", 741.00, 300.00], ["TopMetal1", 771.24, 300.00], ["TopMetal1", 801.48, 300.00], ["TopMetal1", 831.72, 300.00], ["TopMetal1", 861.96, 300.00], ["TopMetal1", 892.20, 300.00], ["TopMetal1", 922.44, 300.00], ["TopMetal1", 952.68, 300.00], ["TopMetal1", 982.92, 300.00], ["TopMetal1", 1013.16, 300.00], ["TopMetal1", 1043.40, 300.00], ["TopMetal1", 1073.64, 300.00], ["TopMetal1", 1103.88, 300.00], ["TopMetal1", 1134.12, 300.00], ["TopMetal1", 1164.36, 300.00], ["TopMetal1", 1194.60, 300.00], ["TopMetal1", 1224.84, 300.00], ["TopMetal1", 1255.08, 300.00], ["TopMetal1", 1285.32, 300.00], ["TopMetal1", 1315.56, 300.00], ["TopMetal1", 1345.80, 300.00], ["TopMetal1", 1376.04, 300.00], ["TopMetal1", 1406.28, 300.00], ["TopMetal1", 1436.52, 300.00], ["TopMetal1", 1466.76, 300.00], ["TopMetal1", 1497.00, 300.00], ["TopMetal1", 1527.24, 300.00], ["TopMetal1", 1557.48, 300.00], ["TopMetal1", 1587.72, 300.00], ["TopMetal1", 1617.96, 300.00], ["TopMetal1", 1648.20, 300.00], ["TopMetal1", 1678.44, 300.00], ["TopMetal1", 1708.68, 300.00], ["TopMetal1", 1738.92, 300.00], ["TopMetal1", 1769.16, 300.00], ["TopMetal1", 1799.40, 300.00], ["TopMetal1", 1829.64, 300.00], ["TopMetal1", 1859.88, 300.00], ["TopMetal1", 1890.12, 300.00], ["TopMetal1", 1920.36, 300.00], ["TopMetal1", 1950.60, 300.00], ["TopMetal1", 1980.84, 300.00], ["TopMetal1", 2011.08, 300.00], ["TopMetal1", 2041.32, 300.00], ["TopMetal1", 2071.56, 300.00], ["TopMetal1", 2101.80, 300.00], ["TopMetal1", 2132.04, 300.00], ["TopMetal1", 2162.28, 300.00], ["TopMetal1", 2192.52, 300.00],
  ["TopMetal1", 15.24, 600.00], ["TopMetal1", 45.48, 600.00], ["TopMetal1", 75.72, 600.00], ["TopMetal1", 105.96, 600.00], ["TopMetal1", 136.20, 600.00], ["TopMetal1", 166.44, 600.00], ["TopMetal1", 196.68, 600.00], ["TopMetal1", 226.92, 600.00], ["TopMetal1", 257.16, 600.00], ["TopMetal1", 287.40, 600.00], ["TopMetal1", 317.64, 600.00], ["TopMetal1", 347.88, 600.00], ["TopMetal1", 378.12, 600.00], ["TopMetal1", 408.36, 600.00], ["TopMetal1", 438.60, 600.00], ["TopMetal1", 468.84, 600.00], ["TopMetal1", 499.08, 600.00], ["TopMetal1", 529.32, 600.00], ["TopMetal1", 559.56, 600.00], ["TopMetal1", 589.80, 600.00], ["TopMetal1", 620.04, 600.00], ["TopMetal1", 650.28, 600.00], ["TopMetal1", 680.52, 600.00], ["TopMetal1", 710.76, 600.00], ["TopMetal1", 741.00, 600.00], ["TopMetal1", 771.24, 600.00], ["TopMetal1", 801.48, 600.00], ["TopMetal1", 831.72, 600.00], ["TopMetal1", 861.96, 600.00], ["TopMetal1", 892.20, 600.00], ["TopMetal1", 922.44, 600.00], ["TopMetal1", 952.68, 600.00], ["TopMetal1", 982.92, 600.00], ["TopMetal1", 1013.16, 600.00], ["TopMetal1", 1043.40, 600.00], ["TopMetal1", 1073.64, 600.00], ["TopMetal1", 1103.88, 600.00], ["TopMetal1", 1134.12, 600.00], ["TopMetal1", 1164.36, 600.00], ["TopMetal1", 1194.60, 600.00], ["TopMetal1", 1224.84, 600.00], ["TopMetal1", 1255.08, 600.00], ["TopMetal1", 1285.32, 600.00], ["TopMetal1", 1315.56, 600.00], ["TopMetal1", 1345.80, 600.00], ["TopMetal1", 1376.04, 600.00], ["TopMetal1", 1406.28, 600.00], ["TopMetal1", 1436.52, 600.00], ["TopMetal1", 1466.76, 600.00], ["TopMetal1", 1497.00, 600.00], ["TopMetal1", 1527.24, 600.00], ["TopMetal1", 1557.48, 600.00], ["TopMetal1", 1587.72, 600.00], ["TopMetal1", 1617.96, 600.00], ["TopMetal1", 1648.20, 600.00], ["TopMetal1", 1678.44, 600.00], ["TopMetal1", 1708.68, 600.00], ["TopMetal1", 1738.92, 600.00], ["TopMetal1", 1769.16, 600.00], ["TopMetal1", 1799.40, 600.00], ["TopMetal1", 1829.64, 600.00], ["TopMetal1", 1859.88, 600.00], ["TopMetal1", 1890.12, 600.00], ["TopMetal1", 1920.36, 600.00], ["TopMetal1", 1950.60, 600.00], ["TopMetal1", 1980.84, 600.00], ["TopMetal1", 2011.08, 600.00], ["TopMetal1", 2041.32, 600.00], ["TopMetal1", 2071.56, 600.00], ["TopMetal1", 2101.80, 600.00], ["TopMetal1", 2132.04, 600.00], ["TopMetal1", 2162.28, 600.00], ["TopMetal1", 2192.52, 600.00], ["TopMetal1", 2222.76, 600.00], ["TopMetal1", 2253.00, 600.00], ["TopMetal1", 2283.24, 600.00], ["TopMetal1", 2313.48, 600.00], ["TopMetal1", 2343.72, 600.00], ["TopMetal1", 2373.96, 600.00], ["TopMetal1", 2404.20, 600.00], ["TopMetal1", 2434.44, 600.00], ["TopMetal1", 2464.68, 600.00], ["TopMetal1", 2494.92, 600.00], ["TopMetal1", 2525.16, 600.00], ["TopMetal1", 2555.40, 600.00], ["TopMetal1", 2585.64, 600.00],
  ["TopMetal1", 15.24, 900.00], ["TopMetal1", 45.48, 900.00], ["TopMetal1", 75.72, 900.00], ["TopMetal1", 105.96, 900.00], ["TopMetal1", 136.20, 900.00], ["TopMetal1", 166.44, 900.00], ["TopMetal1", 196.68, 900.00], ["TopMetal1", 226.92, 900.00], ["TopMetal1", 257.16, 900.00], ["TopMetal1", 287.40, 900.00], ["TopMetal1", 317.64, 900.00], ["TopMetal1", 347.88, 900.00], ["TopMetal1", 378.12, 900.00], ["TopMetal1", 408.36, 900.00], ["TopMetal1", 438.60, 900.00], ["TopMetal1", 468.84, 900.00], ["TopMetal1", 499.08, 900.00], ["TopMetal1", 529.32, 900.00], ["TopMetal1", 559.56, 900.00], ["TopMetal1", 589.80, 900.00], ["TopMetal1", 620.04, 900.00], ["TopMetal1", 650.28, 900.00], ["TopMetal1", 680.52, 900.00], ["TopMetal1", 710.76, 900.00], ["TopMetal1", 741.00, 900.00], ["TopMetal1", 771.24, 900.00], ["TopMetal1", 801.48, 900.00], ["TopMetal1", 831.72, 900.00], ["TopMetal1", 861.96, 900.00], ["TopMetal1", 892.20, 900.00], ["TopMetal1", 922.44, 900.00], ["TopMetal1", 952.68, 900.00], ["TopMetal1", 982.92, 900.00], ["TopMetal1", 1013.16, 900.00], ["TopMetal1", 1043.40, 900.00], ["TopMetal1", 1073.64, 900.00], ["TopMetal1", 1103.88, 900.00], ["TopMetal1", 1134.12, 900.00], ["TopMetal1", 1164.36, 900.00], ["TopMetal1", 1194.60, 900.00], ["TopMetal1", 1224.84, 900.00], ["TopMetal1", 1255.08, 900.00], ["TopMetal1", 1285.32, 900.00], ["TopMetal1", 1315.56, 900.00], ["TopMetal1", 1345.80, 900.00], ["TopMetal1", 1376.04, 900.00], ["TopMetal1", 1406.28, 900.00], ["TopMetal1", 1436.52, 900.00], ["TopMetal1", 1466.76, 900.00], ["TopMetal1", 1497.00, 900.00], ["TopMetal1", 1527.24, 900.00], ["TopMetal1", 1557.48, 900.00], ["TopMetal1", 1587.72, 900.00], ["TopMetal1", 1617.96, 900.00], ["TopMetal1", 1648.20, 900.00], ["TopMetal1", 1678.44, 900.00], ["TopMetal1", 1708.68, 900.00], ["TopMetal1", 1738.92, 900.00], ["TopMetal1", 1769.16, 900.00], ["TopMetal1", 1799.40, 900.00], ["TopMetal1", 1829.64, 900.00], ["TopMetal1", 1859.88, 900.00], ["TopMetal1", 1890.12, 900.00], ["TopMetal1", 1920.36, 900.00], ["TopMetal1", 1950.60, 900.00], ["TopMetal1", 1980.84, 900.00], ["TopMetal1", 2011.08, 900.00], ["TopMetal1", 2041.32, 900.00], ["TopMetal1", 2071.56, 900.00], ["TopMetal1", 2101.80, 900.00], ["TopMetal1", 2132.04, 900.00], ["TopMetal1", 2162.28, 900.00], ["TopMetal1", 2192.52, 900.00], ["TopMetal1", 2222.76, 900.00], ["TopMetal1", 2253.00, 900.00], ["TopMetal1", 2283.24, 900.00], ["TopMetal1", 2313.48, 900.00], ["TopMetal1", 2343.72, 900.00], ["TopMetal1", 2373.96, 900.00], ["TopMetal1", 2404.20, 900.00], ["TopMetal1", 2434.44, 900.00], ["TopMetal1", 2464.68, 900.00], ["TopMetal1", 2494.92, 900.00], ["TopMetal1", 2525.16, 900.00], ["TopMetal1", 2555.40, 900.00], ["TopMetal1", 2585.64, 900.00],
  ["TopMetal1", 15.24, 1200.00], ["TopMetal1", 45.48, 1200.00], ["TopMetal1", 75.72, 1200.00], ["TopMetal1", 105.96, 1200.00], ["TopMetal1", 136.20, 1200.00], ["TopMetal1", 166.44, 1200.00], ["TopMetal1", 196.68, 1200.00], ["TopMetal1", 226.92, 1200.00], ["TopMetal1", 257.16, 1200.00], ["TopMetal1", 287.40, 1200.00], ["TopMetal1", 317.64, 1200.00], ["TopMetal1", 347.88, 1200.00], ["TopMetal1", 378.12, 1200.00], ["TopMetal1", 408.36, 1200.00], ["TopMetal1", 438.60, 1200.00], ["TopMetal1", 468.84, 1200.00], ["TopMetal1", 499.08, 1200.00], ["TopMetal1", 529.32, 1200.00], ["TopMetal1", 559.56, 1200.00], ["TopMetal1", 589.80, 1200.00], ["TopMetal1", 620.04, 1200.00], ["TopMetal1", 650.28, 1200.00], ["TopMetal1", 680.52, 1200.00], ["TopMetal1", 710.76, 1200.00], ["TopMetal1", 741.00, 1200.00], ["TopMetal1", 771.24, 1200.00], ["TopMetal1", 801.48, 1200.00], ["TopMetal1", 831.72, 1200.00], ["TopMetal1", 861.96, 1200.00], ["TopMetal1", 892.20, 1200.00], ["TopMetal1", 922.44, 1200.00], ["TopMetal1", 952.68, 1200.00], ["TopMetal1", 982.92, 1200.00], ["TopMetal1", 1013.16, 1200.00], ["TopMetal1", 1043.40, 1200.00], ["TopMetal1", 1073.64, 1200.00], ["TopMetal1", 1103.88, 1200.00], ["TopMetal1", 1134.12, 1200.00], ["TopMetal1", 1164.36, 1200.00], ["TopMetal1", 1194.60, 1200.00], ["TopMetal1", 1224.84, 1200.00], ["TopMetal1", 1255.08, 1200.00], ["TopMetal1", 1285.32, 1200.00], ["TopMetal1", 1315.56, 1200.00], ["TopMetal1", 1345.80, 1200.00], ["TopMetal1", 1376.04, 1200.00], ["TopMetal1", 1406.28, 1200.00], ["TopMetal1", 1436.52, 1200.00], ["TopMetal1", 1466.76, 1200.00], ["TopMetal1", 1497.00, 1200.00], ["TopMetal1", 1527.24, 1200.00], ["TopMetal1", 1557.48, 1200.00], ["TopMetal1", 1587.72, 1200.00], ["TopMetal1", 1617.96, 1200.00], ["TopMetal1", 1648.20, 1200.00], ["TopMetal1", 1678.44, 1200.00], ["TopMetal1", 1708.68, 1200.00], ["TopMetal1", 1738.92, 1200.00], ["TopMetal1", 1769.16, 1200.00], ["TopMetal1", 1799.40, 1200.00], ["TopMetal1", 1829.64, 1200.00], ["TopMetal1", 1859.88, 1200.00], ["TopMetal1", 1890.12, 1200.00], ["TopMetal1", 1920.36, 1200.00], ["TopMetal1", 1950.60, 1200.00], ["TopMetal1", 1980.84, 1200.00], ["TopMetal1", 2011.08, 1200.00], ["TopMetal1", 2041.32, 1200.00], ["TopMetal1", 2071.56, 1200.00], ["TopMetal1", 2101.80, 1200.00], ["TopMetal1", 2132.04, 1200.00], ["TopMetal1", 2162.28, 1200.00], ["TopMetal1", 2192.52, 1200.00], ["TopMetal1", 2222.76, 1200.00], ["TopMetal1", 2253.00, 1200.00], ["TopMetal1", 2283.24, 1200.00], ["TopMetal1", 2313.48, 1200.00], ["TopMetal1", 2343.72, 1200.00], ["TopMetal1", 2373.96, 1200.00], ["TopMetal1", 2404.20, 1200.00], ["TopMetal1", 2434.44, 1200.00], ["TopMetal1", 2464.68, 1200.00], ["TopMetal1", 2494.92, 1200.00], ["TopMetal1", 2525.16, 1200.00], ["TopMetal1", 2555.40, 1200.00], ["TopMetal1", 2585.64, 1200.00],
  ["TopMetal1", 15.24, 1500.00], ["TopMetal1", 45.48, 1500.00], ["TopMetal1", 75.72, 1500.00], ["TopMetal1", 105.96, 1500.00], ["TopMetal1", 136.20, 1500.00], ["TopMetal1", 166.44, 1500.00], ["TopMetal1", 196.68, 1500.00], ["TopMetal1", 226.92, 1500.00], ["TopMetal1", 257.16, 1500.00], ["TopMetal1", 287.40, 1500.00], ["TopMetal1", 317.64, 1500.00], ["TopMetal1", 347.88, 1500.00], ["TopMetal1", 378.12, 1500.00], ["TopMetal1", 408.36, 1500.00], ["TopMetal1", 438.60, 1500.00], ["TopMetal1", 468.84, 1500.00], ["TopMetal1", 499.08, 1500.00], ["TopMetal1", 529.32, 1500.00], ["TopMetal1", 559.56, 1500.00], ["TopMetal1", 589.80, 1500.00], ["TopMetal1", 620.04, 1500.00], ["TopMetal1", 650.28, 1500.00], ["TopMetal1", 680.52, 1500.00], ["TopMetal1", 710.76, 1500.00], ["TopMetal1", 741.00, 1500.00], ["TopMetal1", 771.24, 1500.00], ["TopMetal1", 801.48, 1500.00], ["TopMetal1", 831.72, 1500.00], ["TopMetal1", 861.96, 1500.00], ["TopMetal1", 892.20, 1500.00], ["TopMetal1", 922.44, 1500.00], ["TopMetal1", 952.68, 1500.00], ["TopMetal1", 982.92, 1500.00], ["TopMetal1", 1013.16, 1500.00], ["TopMetal1", 1043.40, 1500.00], ["TopMetal1", 1073.64, 1500.00], ["TopMetal1", 1103.88, 1500.00], ["TopMetal1", 1134.12, 1500.00], ["TopMetal1", 1164.36, 1500.00], ["TopMetal1", 1194.60, 1500.00], ["TopMetal1", 1224.84, 1500.00], ["TopMetal1", 1255.08, 1500.00], ["TopMetal1", 1285.32, 1500.00], ["TopMetal1", 1315.56, 1500.00], ["TopMetal1", 1345.80, 1500.00], ["TopMetal1", 1376.04, 1500.00], ["TopMetal1", 1406.28, 1500.00], ["TopMetal1", 1436.52, 1500.00], ["TopMetal1", 1466.76, 1500.00], ["TopMetal1", 1497.00, 1500.00], ["TopMetal1", 1527.24, 1500.00], ["TopMetal1", 1557.48, 1500.00], ["TopMetal1", 1587.72, 1500.00], ["TopMetal1", 1617.96, 1500.00], ["TopMetal1", 1648.20, 1500.00], ["TopMetal1", 1678.44, 1500.00], ["TopMetal1", 1708.68, 1500.00], ["TopMetal1", 1738.92, 1500.00], ["TopMetal1", 1769.16, 1500.00], ["TopMetal1", 1799.40, 1500.00], ["TopMetal1", 1829.64, 1500.00], ["TopMetal1", 1859.88, 1500.00], ["TopMetal1", 1890.12, 1500.00], ["TopMetal1", 1920.36, 1500.00], ["TopMetal1", 1950.60, 1500.00], ["TopMetal1", 1980.84, 1500.00], ["TopMetal1", 2011.08, 1500.00], ["TopMetal1", 2041.32, 1500.00], ["TopMetal1", 2071.56, 1500.00], ["TopMetal1", 2101.80, 1500.00], ["TopMetal1", 2132.04, 1500.00], ["TopMetal1", 2162.28, 1500.00], ["TopMetal1", 2192.52, 1500.00], ["TopMetal1", 2222.76, 1500.00], ["TopMetal1", 2253.00, 1500.00], ["TopMetal1", 2283.24, 1500.00], ["TopMetal1", 2313.48, 1500.00], ["TopMetal1", 2343.72, 1500.00], ["TopMetal1", 2373.96, 1500.00], ["TopMetal1", 2404.20, 1500.00], ["TopMetal1", 2434.44, 1500.00], ["TopMetal1", 2464.68, 1500.00], ["TopMetal1", 2494.92, 1500.00], ["TopMetal1", 2525.16, 1500.00], ["TopMetal1", 2555.40, 1500.00], ["TopMetal1", 2585.64, 1500.00],
  ["TopMetal1", 15.24, 1800.00], ["TopMetal1", 45.48, 1800.00], ["TopMetal1", 75.72, 1800.00], ["TopMetal1", 105.96, 1800.00], ["TopMetal1", 136.20, 1800.00], ["TopMetal1", 166.44, 1800.00], ["TopMetal1", 196.68, 1800.00], ["TopMetal1", 226.92, 1800.00], ["TopMetal1", 257.16, 1800.00], ["TopMetal1", 287.40, 1800.00], ["TopMetal1", 317.64, 1800.00], ["TopMetal1", 347.88, 1800.00], ["TopMetal1", 378.12, 1800.00], ["TopMetal1", 408.36, 1800.00], ["TopMetal1", 438.60, 1800.00], ["TopMetal1", 468.84, 1800.00], ["TopMetal1", 499.08, 1800.00], ["TopMetal1", 529.32, 1800.00], ["TopMetal1", 559.56, 1800.00], ["TopMetal1", 589.80, 1800.00], ["TopMetal1", 620.04, 1800.00], ["TopMetal1", 650.28, 1800.00], ["TopMetal1", 680.52, 1800.00], ["TopMetal1", 710.76, 1800.00], ["TopMetal1", 741.00, 1800.00], ["TopMetal1", 771.24, 1800.00], ["TopMetal1", 801.48, 1800.00], ["TopMetal1", 831.72, 1800.00], ["TopMetal1", 861.96, 1800.00], ["TopMetal1", 892.20, 1800.00], ["TopMetal1", 922.44, 1800.00], ["TopMetal1", 952.68, 1800.00], ["TopMetal1", 982.92, 1800.00], ["TopMetal1", 1013.16, 1800.00], ["TopMetal1", 1043.40, 1800.00], ["TopMetal1", 1073.64, 1800.00], ["TopMetal1", 1103.88, 1800.00], ["TopMetal1", 1134.12, 1800.00], ["TopMetal1", 1164.36, 1800.00], ["TopMetal1", 1194.60, 1800.00], ["TopMetal1", 1224.84, 1800.00], ["TopMetal1", 1255.08, 1800.00], ["TopMetal1", 1285.32, 1800.00], ["TopMetal1", 1315.56, 1800.00], ["TopMetal1", 1345.80, 1800.00], ["TopMetal1", 1376.04, 1800.00], ["TopMetal1", 1406.28, 1800.00], ["TopMetal1", 1436.52, 1800.00], ["TopMetal1", 1466.76, 1800.00], ["TopMetal1", 1497.00, 1800.00], ["TopMetal1", 1527.24, 1800.00], ["TopMetal1", 1557.48, 1800.00], ["TopMetal1", 1587.72, 1800.00], ["TopMetal1", 1617.96, 1800.00], ["TopMetal1", 1648.20, 1800.00], ["TopMetal1", 1678.44, 1800.00], ["TopMetal1", 1708.68, 1800.00], ["TopMetal1", 1738.92, 1800.00], ["TopMetal1", 1769.16, 1800.00], ["TopMetal1", 1799.40, 1800.00], ["TopMetal1", 1829.64, 1800.00], ["TopMetal1", 1859.88, 1800.00], ["TopMetal1", 1890.12, 1800.00], ["TopMetal1", 1920.36, 1800.00], ["TopMetal1", 1950.60, 1800.00], ["TopMetal1", 1980.84, 1800.00], ["TopMetal1", 2011.08, 1800.00], ["TopMetal1", 2041.32, 1800.00], ["TopMetal1", 2071.56, 1800.00], ["TopMetal1", 2101.80, 1800.00], ["TopMetal1", 2132.04, 1800.00], ["TopMetal1", 2162.28, 1800.00], ["TopMetal1", 2192.52, 1800.00], ["TopMetal1", 2222.76, 1800.00], ["TopMetal1", 2253.00, 1800.00], ["TopMetal1", 2283.24, 1800.00], ["TopMetal1", 2313.48, 1800.00], ["TopMetal1", 2343.72, 1800.00], ["TopMetal1", 2373.96, 1800.00], ["TopMetal1", 2404.20, 1800.00], ["TopMetal1", 2434.44, 1800.00], ["TopMetal1", 2464.68, 1800.00], ["TopMetal1", 2494.92, 1800.00], ["TopMetal1", 2525.16, 1800.00], ["TopMetal1", 2555.40, 1800.00], ["TopMetal1", 2585.64, 1800.00],
]
