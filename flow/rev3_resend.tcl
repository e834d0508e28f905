# Window-end resend of the third stepping

# Read the respin layout
read_db $::env(REV3_START)
source [file join [file dirname [info script]] respin_edits.tcl]
set reach $::env(SPARE_REACH)
puts "rev3: window end sent again after a late step, on the respin layout"

# Take out the respin's metal fill
# The change is routed on the unfilled layout, and the fill stage fills the third stepping again after it.
set fill_shapes 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fill_shapes
}
puts "rev3: $fill_shapes fill shapes of the respin taken out"

# Return one bit of a register, or stop
proc register_flop {name bit} {
  set bits [register_bits $name]
  if { ![dict exists $bits $bit] } {
    utl::error FLW 995 "rev3: no flop $name\[$bit\] in the respin layout"
  }
  return [dict get $bits $bit]
}

# Return a cell's pin, or stop
proc cell_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    utl::error FLW 996 "rev3: [$inst getName] ([[$inst getMaster] getName]) has no connected pin $pin"
  }
  return $iterm
}

# Return the cell that drives a pin's net, or stop
proc pin_driver {iterm} {
  set driver [net_driver [$iterm getNet]]
  if { $driver eq "NULL" } {
    utl::error FLW 997 "rev3: net [[$iterm getNet] getName] at [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
  }
  return [$driver getInst]
}

# Return the copies of a net through buffers and inverters on either side, as a list of net and
# polarity against the net
proc net_copies {net} {
  set root $net
  set polarity 0
  while { 1 } {
    set driver [net_driver $root]
    if { $driver eq "NULL" || ![regexp {^sg13g2_(buf_|inv_|dlygate)} [[[$driver getInst] getMaster] getName] -> kind] } {
      break
    }
    set polarity [expr {$polarity ^ ($kind eq "inv_")}]
    set root [[cell_pin [$driver getInst] A] getNet]
  }
  set copies {}
  set front [list [list $root $polarity]]
  while { $front ne {} } {
    set next {}
    foreach item $front {
      lappend copies {*}$item
      lassign $item copy inverted
      foreach load [$copy getITerms] {
        set cell [$load getInst]
        if { [$load isInputSignal] && [regexp {^sg13g2_(buf_|inv_|dlygate)} [[$cell getMaster] getName] -> kind] } {
          set output [cell_output $cell]
          if { [$output getNet] ne "NULL" } {
            lappend next [list [$output getNet] [expr {$inverted ^ ($kind eq "inv_")}]]
          }
        }
      }
    }
    set front $next
  }
  return $copies
}

# Return the loads that a net can still take under the kit's fanout limit of 8
proc room {net} {
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  return [expr {max(0, 8 - $loads)}]
}

# Return the copy of a net of a polarity with room for one more load, whose driver lies nearest a point
# in microns, or stop
# The step nets of several ports already drive 8 loads, so a new load goes onto a sibling copy that the
# buffer tree's root reaches through buffers and inverters.
proc copy_with_room {net x y {polarity 0}} {
  set best "NULL"
  set nearest inf
  foreach {copy inverted} [net_copies $net] {
    set driver [net_driver $copy]
    if { $inverted == $polarity && [room $copy] > 0 && $driver ne "NULL" } {
      lassign [pin_place $driver] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if { $distance < $nearest } {
        set nearest $distance
        set best $copy
      }
    }
  }
  if { $best eq "NULL" } {
    utl::error FLW 1006 "rev3: no copy of [$net getName] of polarity $polarity has room for another load"
  }
  return $best
}

# Find each port's nets and the cells that the new gates join
# The step is the select that sets mode bit 1, at input B1 of that bit's D logic. The go_late copies are
# the gates that read the late flop, besides its own D logic and its scan successor, followed through
# inverters and buffers: a NAND gives the inverted copy, a NOR the true one. The eight class NAND3 gates
# read a true copy.
array unset port_nets
array unset joined
array unset needs
for {set port 0} {$port < 8} {incr port} {
  set late [register_flop u_gate.late $port]
  set mode_low [register_flop u_gate.mode [expr {2 * $port}]]
  set mode_high [register_flop u_gate.mode [expr {2 * $port + 1}]]
  set late_logic [pin_driver [cell_pin $late D]]
  set step_pin [cell_pin [pin_driver [cell_pin $mode_high D]] B1]
  set step [$step_pin getNet]
  set step_cell [pin_driver $step_pin]
  set mode_logic [pin_driver [cell_pin $mode_low D]]

  set inverted {}
  set true_copy {}
  set terms {}
  set front {}
  foreach load [[[cell_pin $late Q] getNet] getITerms] {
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
      foreach load [[[cell_output $inst] getNet] getITerms] {
        set cell [$load getInst]
        set master [[$cell getMaster] getName]
        if { ![$load isInputSignal] } {
          continue
        }
        if { [regexp {^sg13g2_(inv|buf)_} $master -> kind] } {
          lappend next [list $cell [expr {$negative ^ ($kind eq "inv")}]]
        } elseif { [string match "sg13g2_nand3_*" $master] && !$negative } {
          lappend terms $load
        }
      }
    }
    set front $next
  }
  if { [llength $terms] != 8 } {
    utl::error FLW 998 "rev3: port $port has [llength $terms] class NAND3 gates on go_late, not 8"
  }
  if { $inverted ne {} } {
    set needs($port) {mux2 nand2 xor2}
    set copy [lindex $inverted 0]
  } else {
    set needs($port) {mux2 nand2 inv xor2}
    set copy [lindex $true_copy 0]
  }

  # Give the step a local copy from a spare NOR2 where its copies cannot take both new loads
  # The NOR2 inverts an inverted copy of the step, with its other input left on the group's tie-low.
  set step_room 0
  foreach {step_copy inverted_copy} [net_copies $step] {
    if { !$inverted_copy } {
      incr step_room [room $step_copy]
    }
  }
  set local_step [expr {$step_room < 2}]
  if { $local_step } {
    lappend needs($port) nor2
  }
  set port_nets($port) [dict create late $late mode_low $mode_low step $step local_step $local_step old_mode [[cell_pin $mode_low D] getNet] \
    go_late [[cell_output $copy] getNet] inverted [expr {$inverted ne {}}] terms $terms]
  set joined($port) [lsort -unique [concat [list $step_cell $late $mode_logic $mode_low $copy] [lmap term $terms {$term getInst}]]]
  puts "rev3: port $port step [$step getName], old mode bit 0 D [[dict get $port_nets($port) old_mode] getName],\
    go_late copy [[dict get $port_nets($port) go_late] getName] ([expr {$inverted ne {} ? "inverted" : "true"}]), [llength $terms] class gates,\
    room for $step_room more loads on the step"
}

# Find the spare groups and their free cells
array unset free
set groups {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_([0-9]+)_(flop|nand2|nor2|inv|mux2|xor2)$} [$inst getName] -> group kind] } {
    if { $group ni $groups } {
      lappend groups $group
    }
    if { [spare_free $inst] } {
      set free($group,$kind) $inst
    }
  }
}
if { $groups eq {} } {
  utl::error FLW 999 "rev3: the respin layout holds no spare group"
}

# Return the centre of a cell in microns
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Give each port the groups that hold its gates within the reach of its cells' centre
array unset in_reach
array unset cost
array unset centre
for {set port 0} {$port < 8} {incr port} {
  set sx 0.0
  set sy 0.0
  foreach cell $joined($port) {
    lassign [cell_centre $cell] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $joined($port)]}]
  set cy [expr {$sy / [llength $joined($port)]}]
  set centre($port) [list $cx $cy]
  set in_reach($port) {}
  foreach group $groups {
    set serves 1
    foreach kind $needs($port) {
      if { ![info exists free($group,$kind)] } {
        set serves 0
      }
    }
    set mux [$block findInst spare_${group}_mux2]
    if { !$serves || $mux eq "NULL" } {
      continue
    }
    lassign [cell_centre $mux] x y
    if { abs($x - $cx) + abs($y - $cy) > $reach } {
      continue
    }
    lappend in_reach($port) $group
    set sum 0.0
    foreach cell $joined($port) {
      lassign [cell_centre $cell] px py
      set sum [expr {$sum + abs($px - $x) + abs($py - $y)}]
    }
    set cost($port,$group) $sum
  }
  puts "rev3: port $port, [llength $in_reach($port)] free groups within $reach um: [join [lmap group $in_reach($port) {string cat spare_$group}] { }]"
}

# Choose one group a port, at the least summed distance over all ports
# The ports share most of their groups, so every assignment of distinct groups is tried.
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
  utl::error FLW 1000 "rev3: no assignment gives every port its own free group within $reach um"
}

# Take a free spare of the chosen group and note it with its distance from the port's centre
proc take_group_spare {group kind port} {
  set inst $::free($group,$kind)
  lassign [pin_place [lindex [$inst getITerms] 0]] x y
  lassign $::centre($port) cx cy
  lappend ::used_cells [list [$inst getName] [[$inst getMaster] getName] $x $y $kind]
  utl::info FLW 1001 [format "rev3: port %d takes %s (%s) at %.2f %.2f um, %.1f um from the centre of its cells" \
    $port [$inst getName] [[$inst getMaster] getName] $x $y [expr {abs($x - $cx) + abs($y - $cy)}]]
  return $inst
}

# Rewire each port
# mode bit 0 takes late at a step and keeps its old D logic otherwise. resend_n = ~(step & mode bit 0),
# and the XOR2 gives go_late | (step & mode bit 0), since go_late and step never meet. The class NAND3
# gates then read it in place of go_late.
for {set port 0} {$port < 8} {incr port} {
  set group [lindex $best_plan $port]
  set nets $port_nets($port)
  set mux [take_group_spare $group mux2 $port]
  set nand [take_group_spare $group nand2 $port]
  set xor [take_group_spare $group xor2 $port]

  # Build a local copy of the step where its copies are full
  lassign [pin_place [cell_pin $mux S]] x y
  if { [dict get $nets local_step] } {
    set nor [take_group_spare $group nor2 $port]
    set step_here [odb::dbNet_create $block u_gate.resend_step_$port]
    rewire [cell_pin $nor A] [copy_with_room [dict get $nets step] $x $y 1] "port $port step, inverted"
    rewire [cell_output $nor] $step_here "port $port step"
  }

  # Select late into mode bit 0 at a step
  set mode_next [odb::dbNet_create $block u_gate.resend_mode_next_$port]
  if { [dict get $nets local_step] } {
    rewire [cell_pin $mux S] $step_here "port $port step"
  } else {
    rewire [cell_pin $mux S] [copy_with_room [dict get $nets step] $x $y] "port $port step"
  }
  rewire [cell_pin $mux A0] [copy_with_room [dict get $nets old_mode] $x $y] "port $port old mode bit 0"
  rewire [cell_pin $mux A1] [copy_with_room [[cell_pin [dict get $nets late] Q] getNet] $x $y] "port $port late"
  rewire [cell_output $mux] $mode_next "port $port mode bit 0 next"
  rewire [cell_pin [dict get $nets mode_low] D] $mode_next "port $port mode bit 0 next"

  # Resend at a step after a late step
  set resend_n [odb::dbNet_create $block u_gate.resend_n_$port]
  lassign [pin_place [cell_pin $nand A]] x y
  if { [dict get $nets local_step] } {
    rewire [cell_pin $nand A] $step_here "port $port step"
  } else {
    rewire [cell_pin $nand A] [copy_with_room [dict get $nets step] $x $y] "port $port step"
  }
  rewire [cell_pin $nand B] [copy_with_room [[cell_pin [dict get $nets mode_low] Q] getNet] $x $y] "port $port mode bit 0"
  rewire [cell_output $nand] $resend_n "port $port resend, inverted"

  # Join the resend to go_late, turning the NAND2 around where only the true go_late exists
  set sent [odb::dbNet_create $block u_gate.late_or_resend_$port]
  if { [dict get $nets inverted] } {
    rewire [cell_pin $xor A] $resend_n "port $port resend, inverted"
  } else {
    set inverter [take_group_spare $group inv $port]
    set resend [odb::dbNet_create $block u_gate.resend_$port]
    rewire [cell_pin $inverter A] $resend_n "port $port resend, inverted"
    rewire [cell_output $inverter] $resend "port $port resend"
    rewire [cell_pin $xor A] $resend "port $port resend"
  }
  rewire [cell_output $xor] $sent "port $port go_late or resend"
  foreach term [dict get $nets terms] {
    rewire $term $sent "port $port class gate"
  }
  lassign [pin_place [cell_pin $xor B]] x y
  rewire [cell_pin $xor B] [copy_with_room [dict get $nets go_late] $x $y] "port $port go_late"
}

# Revision from 0x02 to 0x03
# Bit 0 is the only bit that changes. Its read gate takes the revision's tie-low since the respin, and
# goes back to the tie-high.
puts "rev3: revision to 0x03"
set bit_pin "NULL"
foreach tie_name {u_regfile.u_revision.u_high u_regfile.u_revision.u_low} {
  set tie_net [[cell_output [find_cell $tie_name]] getNet]
  if { $tie_net eq "NULL" } {
    utl::error FLW 1002 "rev3: $tie_name has no output net"
  }
  foreach load [$tie_net getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set bits [reached_bits $load $read_registers]
    if { 0 ni $bits } {
      continue
    }
    if { [llength $bits] != 1 || $bit_pin ne "NULL" } {
      utl::error FLW 1003 "rev3: revision bit 0 is not read from one pin of its own (bits $bits at [[$load getInst] getName])"
    }
    set bit_pin $load
    set bit_value [expr {$tie_name eq "u_regfile.u_revision.u_high"}]
  }
}
if { $bit_pin eq "NULL" } {
  utl::error FLW 1004 "rev3: revision bit 0 reaches no tie of u_regfile.u_revision"
}
if { $bit_value != 0 } {
  utl::error FLW 1005 "rev3: revision bit 0 already reads 1, so the layout is not the respin's revision 0x02"
}
rewire $bit_pin [tie_net_near $bit_pin u_regfile.u_revision.u_high 1] "revision bit 0 to 1"

# Route and write the layout
route_edits
write_edits $::env(REV3_RESULT) $::env(REV3_CELLS)
