# Worst setup and hold by path group at one corner and mode

# Read the corner's views, the routed layout, its parasitics and the mode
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
# The project's constraints then count each port budget from the register nearest the mean clock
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

# Take the worst path of every endpoint and keep the worst of each group
set groups {egress bist register core}
foreach kind {setup hold} {
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach group $groups {
    set worst($kind,$group) ""
    set count($kind,$group) 0
  }
  foreach path_end $ends {
    set group [path_group $path_end]
    set slack [$path_end slack]
    incr count($kind,$group)
    if { $worst($kind,$group) eq "" || $slack < [lindex $worst($kind,$group) 0] } {
      set worst($kind,$group) [list $slack [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
    }
  }
  if { [llength $ends] == 0 } {
    error "path groups: no $kind path was found"
  }
}

# Write one line per group and check
set report [open $::env(REPORT_FILE) w]
foreach kind {setup hold} {
  foreach group $groups {
    if { $worst($kind,$group) eq "" } {
      set line [format "%-5s %-4s %-5s %-8s %9s %6d" $::env(MODE) $::env(CORNER) $kind $group - 0]
    } else {
      lassign $worst($kind,$group) slack start end
      set line [format "%-5s %-4s %-5s %-8s %9.3f %6d  %s -> %s" $::env(MODE) $::env(CORNER) $kind $group \
        [expr {$slack * 1e9}] $count($kind,$group) $start $end]
    }
    puts $report $line
    puts "path groups: $line"
  }
}
close $report
