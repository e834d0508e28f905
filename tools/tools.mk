# Tools of the flow

# Synthesis, layout and equivalence
SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
EQUIV_TOOL ?= eqcheck
LAYOUT_TOOL_PATH = $(shell command -v $(LAYOUT_TOOL))

# Simulation in four states
SIM_TOOL ?= poppy

# Detailed route of a metal-only ECO: antennas cured by metal bridges only, so no cell is added,
# and no timing, since the ECO session loads no Liberty
ECO_ROUTE_ARGS = -bridge_antennas -no_timing

# Timer settings of the layout tool, which flow/timing_settings.tcl sources in every timing session
export LAYOUT_TIMING_TCL = $(abspath tools/layout_timing.tcl)
