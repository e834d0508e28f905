# Constraints and repair after the clock tree

# Read the constraints of both modes again, so that port budgets count from the mean clock arrival
# at the registers; SDC_FILE is not set in this step, so FUNC_SDC and SHIFT_SDC name the files
set ::clock_tree_built 1
source [file join [file dirname [info script]] shift_mode.tcl]
estimate_parasitics -placement

# Clock the SRAMs ahead of their capture flops
source [file join [file dirname [info script]] macro_clocks.tcl]

# Repair setup and hold in both modes against the tree, then legalize
repair_timing_helper
detailed_placement
