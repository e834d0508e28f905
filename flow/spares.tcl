# Spare groups and scan chains

global block db dbu rows group_cells group_width clock_net enable_net groups buckets bucket taken
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set group_cells {
  flop sg13g2_sdfrbpq_1
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  inv sg13g2_inv_1
  mux2 sg13g2_mux2_1
  xor2 sg13g2_xor2_1
  low sg13g2_tielo
  high sg13g2_tiehi
}
set reach 70.0
set share 0.02

# Rows as boxes with their orientation, for lattice points and coverage
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}

proc row_at {x y} {
  foreach row $::rows {
    lassign $row x0 y0 x1 y1
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
      return $row
    }
  }
  return ""
}

# Measure the cell area and the area of one group
set cell_area 0.0
set group_area 0.0
set group_width 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
foreach {role cell} $group_cells {
  set master [$db findMaster $cell]
  set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight]}]
  incr group_width [$master getWidth]
}

# Find the nets that every spare flop shares
set clock_net [[$block findBTerm clk] getNet]
set enable_net "NULL"
foreach inst [$block getInsts] {
  if { [string match "sg13g2_sdf*" [[$inst getMaster] getName]] } {
    set enable_net [[$inst findITerm SCE] getNet]
    break
  }
}

# Place one group centred on a point, its cells side by side and tied off
set groups {}
array unset taken
array unset buckets
set bucket [expr {round($reach * $dbu)}]
# Left edge of a group centred at x in a row, clear of the groups already there, or -1 without room
proc fit_in_row {row x} {
  global group_width taken
  lassign $row x0 y0 x1 y1 orient site
  set left [expr {$x - $group_width / 2}]
  set left [expr {$x0 + (max(0, min($left, $x1 - $group_width) - $x0) / $site) * $site}]
  if { ![info exists taken($y0)] } {
    set taken($y0) {}
  }
  foreach span [lsort -integer -index 0 $taken($y0)] {
    lassign $span from to
    if { $left < $to && $from < $left + $group_width } {
      set left [expr {$x0 + (($to - $x0 + $site - 1) / $site) * $site}]
    }
  }
  if { $left + $group_width > $x1 } {
    return -1
  }
  return $left
}

# Fix the group on its row, on the site grid and clear of the groups already there, so that
# legalization moves the logic around it and not the spares away from their points.
proc add_group {x y} {
  global block db group_cells group_width clock_net enable_net groups taken
  # Take the nearest row up or down when this one has no room left, so that no group is left to legalization
  set row [row_at $x $y]
  set height [expr {[lindex $row 3] - [lindex $row 1]}]
  set left [fit_in_row $row $x]
  foreach shift {1 -1 2 -2 3 -3} {
    if { $left >= 0 } {
      break
    }
    set other [row_at $x [expr {$y + $shift * $height}]]
    if { $other ne "" && [fit_in_row $other $x] >= 0 } {
      set row $other
      set left [fit_in_row $row $x]
    }
  }
  lassign $row x0 y0 x1 y1 orient site
  set status FIRM
  if { $left < 0 } {
    set left [expr {$x1 - $group_width}]
    set status PLACED
  }
  lappend taken($y0) [list $left [expr {$left + $group_width}]]
  set index [llength $groups]
  set low_net [odb::dbNet_create $block spare_${index}_tie_low]
  set high_net [odb::dbNet_create $block spare_${index}_tie_high]
  foreach {role cell} $group_cells {
    set master [$db findMaster $cell]
    set inst [odb::dbInst_create $block $master spare_${index}_$role]
    $inst setOrient $orient
    $inst setLocation $left $y0
    $inst setPlacementStatus $status
    set left [expr {$left + [$master getWidth]}]
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} } {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if { $role eq "low" && $pin eq "L_LO" } {
        $iterm connect $low_net
      } elseif { $role eq "high" && $pin eq "L_HI" } {
        $iterm connect $high_net
      } elseif { $role eq "flop" && $pin eq "CLK" } {
        $iterm connect $clock_net
      } elseif { $role eq "flop" && $pin eq "SCE" } {
        $iterm connect $enable_net
      } elseif { $role eq "flop" && $pin eq "RESET_B" } {
        $iterm connect $high_net
      } elseif { $role eq "flop" && $pin in {Q SCD} } {
        continue
      } elseif { [$iterm isInputSignal] } {
        $iterm connect $low_net
      }
    }
    if { $role ne "flop" } {
      $inst setDoNotTouch 1
    }
  }
  set x [expr {$left - $group_width / 2}]
  set y [expr {($y0 + $y1) / 2}]
  lappend groups [list $x $y]
  lappend ::buckets([expr {$x / $::bucket}],[expr {$y / $::bucket}]) [list $x $y]
}

# Distance to the nearest group, searched in the buckets around the point
proc nearest_group {x y} {
  set nearest inf
  set bx [expr {$x / $::bucket}]
  set by [expr {$y / $::bucket}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      if { ![info exists ::buckets([expr {$bx + $dx}],[expr {$by + $dy}])] } {
        continue
      }
      foreach group $::buckets([expr {$bx + $dx}],[expr {$by + $dy}]) {
        lassign $group gx gy
        set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
      }
    }
  }
  return $nearest
}

# Sample every row every 10 um
set samples {}
set sample_step [expr {round(10.0 * $dbu)}]
foreach row [lsort -integer -index 1 [lsort -integer -index 0 $rows]] {
  lassign $row x0 y0 x1 y1
  for {set x $x0} {$x < $x1} {incr x $sample_step} {
    lappend samples [list $x [expr {($y0 + $y1) / 2}]]
  }
}

# Lay a hexagonal lattice whose pitch leaves no point farther than the reach from a group
# A lattice point that falls on a macro, a halo or the keep-out gets no group. The lattice aims 10 um
# inside the reach, for the shifts of a group along its row.
set limit [expr {($reach - 10.0) * $dbu}]
set step_x [expr {round($limit * sqrt(3.0))}]
set step_y [expr {round($limit * 1.5)}]
set die [$block getDieArea]
set line 0
for {set y [$die yMin]} {$y < [$die yMax]} {incr y $step_y} {
  set shift [expr {($line % 2) * $step_x / 2}]
  for {set x [expr {[$die xMin] + $shift}]} {$x < [$die xMax]} {incr x $step_x} {
    if { [row_at $x $y] ne "" } {
      add_group $x $y
    }
  }
  incr line
}
set lattice_groups [llength $groups]

# Cover the strips that the lattice misses
# Greedy cover: among the samples still out of reach, the one that brings most others within reach
# gets the next group, until none is left.
set open {}
foreach point $samples {
  if { [nearest_group {*}$point] > $limit } {
    lappend open $point
  }
}
array unset by_bucket
set count [llength $open]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $open $i] x y
  lappend by_bucket([expr {$x / $bucket}],[expr {$y / $bucket}]) $i
}
array unset near
array unset gain
array unset covered
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $open $i] x y
  set near($i) {}
  set bx [expr {$x / $bucket}]
  set by [expr {$y / $bucket}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      if { [info exists by_bucket([expr {$bx + $dx}],[expr {$by + $dy}])] } {
        foreach j $by_bucket([expr {$bx + $dx}],[expr {$by + $dy}]) {
          lassign [lindex $open $j] px py
          if { hypot($px - $x, $py - $y) <= $limit } {
            lappend near($i) $j
          }
        }
      }
    }
  }
  set gain($i) [llength $near($i)]
}
set left $count
while { $left > 0 } {
  set best -1
  set best_gain 0
  for {set i 0} {$i < $count} {incr i} {
    if { $gain($i) > $best_gain } {
      set best $i
      set best_gain $gain($i)
    }
  }
  add_group {*}[lindex $open $best]
  foreach j $near($best) {
    if { [info exists covered($j)] } {
      continue
    }
    set covered($j) 1
    incr left -1
    foreach k $near($j) {
      incr gain($k) -1
    }
  }
}
set cover_groups [expr {[llength $groups] - $lattice_groups}]

# Top up to the share of the cell area at the samples farthest from any group
while { [llength $groups] * $group_area < $share * $cell_area } {
  set farthest [lindex $samples 0]
  set distance -1
  foreach point $samples {
    set gap [nearest_group {*}$point]
    if { $gap > $distance } {
      set farthest $point
      set distance $gap
    }
  }
  add_group {*}$farthest
}
utl::info FLW 931 [format "spares: %d groups, %d on the lattice, %d on strips, %.2f%% of the cell area" \
  [llength $groups] $lattice_groups $cover_groups [expr {100.0 * [llength $groups] * $group_area / $cell_area}]]

# Join the new cells' supply pins to the grid
global_connect

# Stitch the chains, spare flops included
source [file join [file dirname [info script]] scan_chains.tcl]
