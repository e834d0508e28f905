# Output transition budget of the routed design

# DESIGN_ODB names the routed database, SDC_FILE the functional constraints with the 10 fF load,
# LIB_FILES the slow corner's views and TRANSITION_BUDGET the limit in ns.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Extract at the slow corner as the sign-off does, with the metal fill counted
source [file join [file dirname [info script]] rcx_extraction.tcl]
extract_with_openroad $::env(CHECK_DIR)/parasitics {slow} 1
read_spef $::env(CHECK_DIR)/parasitics_slow.spef
with_output_to_variable unannotated { report_parasitic_annotation -report_unannotated }

# Read every output's rising and falling transition
set budget $::env(TRANSITION_BUDGET)
set outputs [get_ports -filter "direction == output"]
if { [llength $outputs] == 0 } {
  error "check routed: no output ports found"
}
set worst 0.0
set worst_port ""
set over {}
set groups [dict create]
foreach port $outputs {
  set name [get_full_name $port]
  regexp {^([a-z]+)_} $name -> group
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"] {
    if { [lsearch -exact $unannotated [get_full_name $driver]] >= 0 } {
      error "check routed: the net of $name has no extracted wires"
    }
  }
  set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
  if { ![string is double -strict $slew] } {
    error "check routed: no transition for $name"
  }
  if { $slew > $worst } {
    set worst $slew
    set worst_port $name
  }
  if { $slew > $budget } {
    lappend over [format "%s %.3f" $name $slew]
  }
  if { ![dict exists $groups $group] } {
    dict set groups $group [list 0 0.0 "" 0]
  }
  lassign [dict get $groups $group] count group_worst group_port group_over
  if { $slew > $group_worst } {
    set group_worst $slew
    set group_port $name
  }
  dict set groups $group [list [incr count] $group_worst $group_port [expr {$group_over + ($slew > $budget)}]]
}

# Report by port group and fail above the budget
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group] count group_worst group_port group_over
  puts [format "check routed: %-5s %3d outputs, worst %.3f ns at %s, %d over the budget" \
    ${group}_* $count $group_worst $group_port $group_over]
}
puts [format "check routed: output transition at the slow corner, worst %.3f ns at %s, %d of %d outputs over %.2f ns" \
  $worst $worst_port [llength $over] [llength $outputs] $budget]
foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
  puts "check routed: over the budget: $entry ns"
}
if { [llength $over] } {
  error "check routed: FAIL output transition"
}
puts "check routed: PASS output transition"
