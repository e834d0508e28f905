# Worst slack of every endpoint at one corner and mode

# Read the corner's views, the routed layout and its parasitics
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)
read_spef $::env(SPEF_FILE)
source [file join [file dirname [info script]] timing_settings.tcl]

# Take the ports' driving cell from this corner's library
# The hand-off constraints name the slow library, which only the slow session reads.
set library [get_name [lindex [get_libs sg13g2_stdcell*] 0]]
set handle [open $::env(SDC_FILE)]
set constraints [regsub -all {sg13g2_stdcell_[A-Za-z0-9_]+} [read $handle] $library]
close $handle
set corner_sdc [file rootname $::env(REPORT_FILE)].sdc
set handle [open $corner_sdc w]
puts $handle $constraints
close $handle

# Read the mode behind the built tree
# The project's constraints then take each port budget from the register nearest the mean clock
# arrival at this corner alone, as the sign-off does.
set ::clock_tree_built 1
read_sdc $corner_sdc
set_propagated_clock [all_clocks]
time_outputs_like_signoff

# Read the parasitics again
# A net whose reduced model was made while the constraints asked for arrivals keeps it until then.
read_spef $::env(SPEF_FILE)

# Name the group of a path by its ends
source [file join [file dirname [info script]] path_group_rule.tcl]

# Write every endpoint's worst path of each kind
set report [open $::env(REPORT_FILE) w]
foreach delay {max min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    error "endpoint slacks: no $delay path was found"
  }
  foreach path_end $ends {
    puts $report [join [list slack $delay [$path_end check_role] [path_group $path_end] \
      [format %.6f [expr {[$path_end slack] * 1e9}]] [get_full_name [$path_end pin]] \
      [get_full_name [$path_end startpoint]]] \t]
  }
  puts "endpoint slacks: $delay, [llength $ends] endpoints"
}

# Write the register pin that each clock's port budgets count from, with its clock arrival
# The arrival is midway between early and late, as the sign-off reports it.
set effective [file rootname $::env(REPORT_FILE)].effective.sdc
write_sdc $effective
set handle [open $effective]
set lines [split [read $handle] \n]
close $handle
set references {}
foreach line $lines {
  if { [regexp {\-clock \[get_clocks \{?([^\]\} ]+)\}?\].*-reference_pin \[get_pins (\{[^\}]+\}|[^\] ]+)\]} $line -> clock pin] } {
    set pin [string trim $pin "{}"]
    dict set references $clock,$pin 1
  }
}
foreach key [dict keys $references] {
  lassign [split $key ,] clock pin
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
  if { ![regexp "\\($clock \\^\\) r (\[0-9.eE+-\]+):(\[0-9.eE+-\]+)" $text -> early late] } {
    error "endpoint slacks: no rising arrival of $clock at $pin"
  }
  puts $report [join [list reference $clock $pin [format %.6f [expr {($early + $late) / 2}]]] \t]
  puts "endpoint slacks: $clock budgets count from $pin"
}
puts $report end
close $report
puts "endpoint slacks: wrote $::env(REPORT_FILE)"
