# Worst setup and hold by path group at one corner and mode

# Time the corner and mode
source [file join [file dirname [info script]] corner_timing.tcl]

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
