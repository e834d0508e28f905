# Tools of the flow

# Synthesis, layout and equivalence
SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
EQUIV_TOOL ?= eqcheck
LAYOUT_TOOL_PATH = $(shell command -v $(LAYOUT_TOOL))

# Simulation in four states
SIM_TOOL ?= poppy
