# Vigevano-QM layout settings

# Design
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DESIGN_NAME = vqm
export DESIGN_NICKNAME = vqm
export PLATFORM = ihp-sg13g2
export FLOW_VARIANT = base

# Netlist and constraints from the project's own synthesis
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/flow/results/vqm/base/1_synth.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/vqm_func.sdc

# Macros and corners from the kit
include $(PROJECT_ROOT)/flow/views.mk
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_GDS = $(MACRO_GDS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SLOW_LIBS)
export FAST_LIB_FILES = $(FAST_LIBS)
export TYP_LIB_FILES = $(TYP_LIBS)
export LIB_FILES = $(SLOW_LIBS)

# Cells the layout must not add
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                        sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 \
                        sg13g2_ebufn_* sg13g2_einvn_*

# Floorplan: outline, macros, keep-out, pins and scan swap
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/fastroute.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/rows.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export MACRO_PLACE_HALO = 0 0
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Placement: timing-driven, spare groups and chains after the first global placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/spares.tcl

# Resizing: output buffers moved to their pins, then the repair buffers the wires behind them
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/port_buffers.tcl

# Clock tree: leaves within the kit's fanout limit of 8, repair in both modes after the constraints are read again
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export FUNC_SDC = $(PROJECT_ROOT)/constraints/vqm_func.sdc
export SHIFT_SDC = $(PROJECT_ROOT)/constraints/vqm_shift.sdc
export HOLD_SLACK_MARGIN = 0.1

# Global route: full layer capacity and both modes for repair after the tree; flow/flow.mk stops the flow on overflow over its limit
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route: signals on Metal2 to Metal5 as set above, antennas repaired behind it
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Repair on the routed layout: setup, hold and electrical limits on extracted wires
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/post_route.tcl

# Fill: plain fill cells, since decap cells break the kit's Metal1 spacing rule
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Final report: net names that a netlist can hold beside the instance names
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_names.tcl
