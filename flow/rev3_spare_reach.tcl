# Spare reach of the third stepping

# Read the respin layout, which the third stepping edits
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach $::env(SPARE_REACH)
set report [open $::env(REPORT_FILE) w]

proc note {text} {
  puts "rev3 spares: $text"
  puts $::report $text
}

# Return the centre of a cell in microns
proc cell_place {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  lassign [cell_place $a] ax ay
  lassign [cell_place $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "rev3 spares: [$inst getName] has no output"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  error "rev3 spares: net [$net getName] has no driver"
}

# Index the flops by register name and bit
array unset flops
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [regexp {^(u_gate\.(?:late|mode))\[([0-9]+)\]\$} $name -> register bit] } {
    set flops($register,$bit) $inst
  }
}

proc flop {register bit} {
  if { ![info exists ::flops($register,$bit)] } {
    error "rev3 spares: no flop $register\[$bit\] in the layout"
  }
  return $::flops($register,$bit)
}

# Tell whether a spare cell waits unused: inputs on its group's ties, output unread
proc spare_free {inst} {
  regexp {^spare_([0-9]+)_} [$inst getName] -> group
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm getSigType] ne "SIGNAL" || $net eq "NULL" } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if { [$iterm isInputSignal] && $pin ni {SCD SCE} && [$net getName] ni [list spare_${group}_tie_low spare_${group}_tie_high] } {
      return 0
    }
    if { [$iterm isOutputSignal] && $pin ne "Q" && [llength [$net getITerms]] > 1 } {
      return 0
    }
  }
  return 1
}

# Find the spare groups and their free cells by kind
set kinds {flop nand2 nor2 inv mux2 xor2}
array unset free
array unset free_total
set groups {}
foreach kind $kinds {
  set free_total($kind) 0
}
foreach inst [$block getInsts] {
  if { ![regexp {^spare_([0-9]+)_(flop|nand2|nor2|inv|mux2|xor2)$} [$inst getName] -> group kind] } {
    continue
  }
  if { $group ni $groups } {
    lappend groups $group
  }
  if { [spare_free $inst] } {
    set free($group,$kind) $inst
    incr free_total($kind)
  }
}
note "[llength $groups] spare groups; free: [join [lmap kind $kinds {string cat $kind " " $free_total($kind)}] {, }]"

# Find each port's cells that the new gates join
# The multiplexer of mode bit 0 takes the step select, the late flop and the old D of mode bit 0, and
# drives that flop's D. The resend term is go_late | (step & mode bit 0), built as an XOR2 of the
# inverted go_late and a NAND2 of step and mode bit 0, since go_late and step never meet. It drives
# the NAND3 of every class that reads go_late. Where synthesis left no inverted copy of go_late, an
# inverter turns the NAND2 around and the XOR2 takes go_late itself. The step select is the net that
# sets mode bit 1. The go_late copies are the outputs of the gates that read the late flop besides its
# own D logic and the next flop of its scan chain, through inverters and buffers: a NAND gives the
# inverted copy, a NOR the true one.
array unset joined
array unset needs
for {set port 0} {$port < 8} {incr port} {
  set late [flop u_gate.late $port]
  set mode_low [flop u_gate.mode [expr {2 * $port}]]
  set mode_high [flop u_gate.mode [expr {2 * $port + 1}]]
  set late_logic [driver [[$late findITerm D] getNet]]
  set step [driver [[[driver [[$mode_high findITerm D] getNet]] findITerm B1] getNet]]
  set mode_logic [driver [[$mode_low findITerm D] getNet]]

  set inverted {}
  set true_copy {}
  set terms {}
  set front {}
  foreach load [[[$late findITerm Q] getNet] getITerms] {
    set cell [$load getInst]
    if { [$load isInputSignal] && $cell ne $late_logic && ![[$cell getMaster] isSequential] } {
      lappend front [list $cell [string match "sg13g2_nand*" [[$cell getMaster] getName]]]
    }
  }
  while { $front ne {} } {
    set next {}
    foreach item $front {
      lassign $item inst negative
      if { $negative } {
        lappend inverted $inst
      } else {
        lappend true_copy $inst
      }
      foreach load [[[output_pin $inst] getNet] getITerms] {
        set cell [$load getInst]
        set master [[$cell getMaster] getName]
        if { ![$load isInputSignal] } {
          continue
        }
        if { [regexp {^sg13g2_(inv|buf)_} $master -> kind] } {
          lappend next [list $cell [expr {$negative ^ ($kind eq "inv")}]]
        } elseif { [string match "sg13g2_nand3_*" $master] && !$negative } {
          lappend terms $cell
        }
      }
    }
    set front $next
  }
  if { [llength $terms] != 8 } {
    error "rev3 spares: port $port has [llength $terms] class NAND3 on go_late, not 8"
  }
  if { $inverted ne {} } {
    set needs($port) {mux2 nand2 xor2}
    set copy [lindex $inverted 0]
  } else {
    set needs($port) {mux2 nand2 inv xor2}
    set copy [lindex $true_copy 0]
  }
  set joined($port) [lsort -unique [concat [list $step $late $mode_logic $mode_low $copy] $terms]]
}

# Tell whether a group still holds every free cell that a port needs
proc group_serves {group port} {
  foreach kind $::needs($port) {
    if { ![info exists ::free($group,$kind)] } {
      return 0
    }
  }
  return 1
}

# Centre and spread of each port's joined cells, and the groups that can serve it within reach
note [format "reach %.0f um, Manhattan, from the centre of the port's joined cells" $reach]
array unset centre
array unset spread
array unset in_reach
for {set port 0} {$port < 8} {incr port} {
  set sx 0.0
  set sy 0.0
  foreach cell $joined($port) {
    lassign [cell_place $cell] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $joined($port)]}]
  set cy [expr {$sy / [llength $joined($port)]}]
  set centre($port) [list $cx $cy]
  set spread($port) 0.0
  foreach cell $joined($port) {
    lassign [cell_place $cell] x y
    set spread($port) [expr {max($spread($port), abs($x - $cx) + abs($y - $cy))}]
  }
  set in_reach($port) {}
  foreach group $groups {
    lassign [cell_place [$block findInst spare_${group}_mux2]] x y
    if { abs($x - $cx) + abs($y - $cy) <= $reach && [group_serves $group $port] } {
      lappend in_reach($port) $group
    }
  }
}

# Give each port one group in its reach, at the least summed distance over all ports
# The ports share most of their groups, so each port's groups in reach are tried in turn. The cost of a
# group is its summed distance to the port's joined cells.
array unset cost
for {set port 0} {$port < 8} {incr port} {
  foreach group $in_reach($port) {
    set sum 0.0
    foreach cell $joined($port) {
      set sum [expr {$sum + [distance [$block findInst spare_${group}_mux2] $cell]}]
    }
    set cost($port,$group) $sum
  }
}
set best_total inf
set best_plan {}
proc assign {port plan total} {
  if { $total >= $::best_total } {
    return
  }
  if { $port == 8 } {
    set ::best_total $total
    set ::best_plan $plan
    return
  }
  foreach group $::in_reach($port) {
    if { $group ni $plan } {
      assign [expr {$port + 1}] [concat $plan $group] [expr {$total + $::cost($port,$group)}]
    }
  }
}
assign 0 {} 0.0
if { $best_plan eq {} } {
  note "FAIL: no plan gives every port its own group within the reach"
  close $report
  exit 1
}
array unset chosen
set taken $best_plan
for {set port 0} {$port < 8} {incr port} {
  set chosen($port) [lindex $best_plan $port]
}

# Report each port's groups, gates and distances
for {set port 0} {$port < 8} {incr port} {
  note "port $port groups in reach: [join [lmap group $in_reach($port) {string cat spare_$group}] { }]"
}
note "port  gates                    cells  spread_um  groups_in_reach  group       centre_um  to_cells_um"
array unset total
foreach kind $kinds {
  set total($kind) 0
}
set nearest inf
set farthest 0.0
for {set port 0} {$port < 8} {incr port} {
  set group $chosen($port)
  set mux [$block findInst spare_${group}_mux2]
  lassign [cell_place $mux] x y
  lassign $centre($port) cx cy
  set near inf
  set far 0.0
  foreach cell $joined($port) {
    set d [distance $mux $cell]
    set near [expr {min($near, $d)}]
    set far [expr {max($far, $d)}]
  }
  set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
  set farthest [expr {max($farthest, abs($x - $cx) + abs($y - $cy))}]
  foreach kind $needs($port) {
    incr total($kind)
  }
  note [format "%4d  %-23s  %5d  %9.1f  %15d  %-10s  %9.1f  %5.1f-%5.1f" $port [join $needs($port) +] \
    [llength $joined($port)] $spread($port) [llength $in_reach($port)] spare_$group [expr {abs($x - $cx) + abs($y - $cy)}] $near $far]
}
note "total: [join [lmap kind $kinds {string cat $kind " " $total($kind) " of " $free_total($kind) " free"}] {, }]"
note [format "groups used: %d, from %.1f to %.1f um from the centre of their port's cells" [llength $taken] $nearest $farthest]
close $report
