# Spare gates of the respin

# Read the respin layout
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set limit $::env(SPARE_LIMIT)

# Count the spare gates and flops in use
# A spare is in use when an input other than a flop's scan pins leaves its group's ties, or when
# anything reads a gate's output. Ties are not counted.
set used {}
set spares 0
foreach inst [$block getInsts] {
  if { ![regexp {^spare_([0-9]+)_(flop|nand2|nor2|inv|mux2|xor2)$} [$inst getName] -> group role] } {
    continue
  }
  incr spares
  set ties [list spare_${group}_tie_low spare_${group}_tie_high]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm getSigType] ne "SIGNAL" || $net eq "NULL" } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set input_moved [expr {[$iterm isInputSignal] && $pin ni {SCD SCE} && [$net getName] ni $ties}]
    set output_read [expr {[$iterm isOutputSignal] && $pin ne "Q" && [llength [$net getITerms]] > 1}]
    if { $input_moved || $output_read } {
      lappend used [$inst getName]
      break
    }
  }
}
puts "check respin spares: [llength $used] of $spares spare gates and flops in use: [join $used { }]"

# Leave out the spares of earlier changes, to count one change alone
if { [info exists ::env(SPARE_EARLIER)] } {
  set earlier {}
  foreach list $::env(SPARE_EARLIER) {
    set in [open $list]
    while { [gets $in line] >= 0 } {
      lassign $line name master x y role
      if { $role ne "tie" } {
        lappend earlier $name
      }
    }
    close $in
  }
  set missing [lmap name $earlier {expr {$name in $used ? [continue] : $name}}]
  if { $missing ne {} } {
    puts "check respin spares: FAIL, spares of the earlier changes are not in use: [join $missing { }]"
    exit 1
  }
  set used [lmap name $used {expr {$name in $earlier ? [continue] : $name}}]
  puts "check respin spares: [llength $earlier] spares of the earlier changes left out, [llength $used] in use by this change"
}

# Compare with the lists that the changes wrote
set listed {}
foreach list $::env(SPARE_LISTS) {
  set count 0
  set in [open $list]
  while { [gets $in line] >= 0 } {
    lassign $line name master x y role
    if { $role ne "tie" } {
      lappend listed $name
      incr count
    }
  }
  close $in
  puts "check respin spares: [file rootname [file tail $list]] lists $count spare gates and flops"
}
set failed 0
if { [lsort $listed] ne [lsort $used] } {
  puts "check respin spares: FAIL, the layout's spares in use differ from the changes' lists"
  set failed 1
}
if { [llength $used] >= $limit } {
  puts "check respin spares: FAIL, [llength $used] spare gates and flops, the limit is under $limit"
  set failed 1
}
if { $failed } {
  exit 1
}
puts "check respin spares: PASS, [llength $used] spare gates and flops, under $limit"
