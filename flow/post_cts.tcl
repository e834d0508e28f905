# Constraints and repair after the clock tree

# Read the constraints of both modes again, so that port budgets count from the mean clock arrival
# at the registers; SDC_FILE is not set in this step, so FUNC_SDC and SHIFT_SDC name the files
set ::clock_tree_built 1
source [file join [file dirname [info script]] shift_mode.tcl]
estimate_parasitics -placement

# Clock the SRAMs ahead of their capture flops
source [file join [file dirname [info script]] macro_clocks.tcl]

# Delay the reg_clk tree to the mean latency of the clk tree
# In shift the tester runs both clocks in step, and the reg_clk tree, with a hundredth of the
# registers, comes out over a nanosecond shorter at the slow corner. Buffers at its root close that
# gap for every path between the two clocks at once. Hold cells would be needed on each crossing
# bit instead, and more of them with every detour of the clk tree.
proc mean_latency {clock} {
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# Find the reg_clk pin and both mean latencies
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin [[lindex [[$block findBTerm reg_clk] getBPins] 0] getBBox]
set location [list [expr {[$pin xMin] / double($dbu)}] [expr {[$pin yMin] / double($dbu)}]]
set target [mean_latency clk]
set latency [mean_latency reg_clk]
set start $latency

# Add buffers behind the port, at most 40, until reg_clk lies within half a buffer of clk
set step 0.0
set added 0
while { $latency + $step / 2 < $target && $added < 40 } {
  set root [get_nets -of_objects [get_ports reg_clk]]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net $root -location $location \
                -buffer_name reg_clk_delay -net_name reg_clk_delay]
  set_dont_touch $buffer
  estimate_parasitics -placement
  set step [expr {[mean_latency reg_clk] - $latency}]
  set latency [expr {$latency + $step}]
  incr added
}
utl::info FLW 955 [format "clock balance: reg_clk from %.3f to %.3f ns against clk at %.3f ns, %d buffers" \
  $start $latency $target $added]

# Repair setup and hold in both modes against the tree, then legalize
repair_timing_helper
detailed_placement
