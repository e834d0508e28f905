# Constraints and repair after the clock tree

# Read the functional constraints again, so that port budgets count from the mean clock arrival
# at the registers; SDC_FILE is not set in this step, so FUNC_SDC names the file
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock the SRAMs ahead of their capture flops
source [file join [file dirname [info script]] macro_clocks.tcl]

# Repair setup and hold against the tree, then legalize
repair_timing_helper
detailed_placement
