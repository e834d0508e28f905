# Worst slack of every endpoint at one corner and mode

# Time the corner and mode
source [file join [file dirname [info script]] corner_timing.tcl]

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
