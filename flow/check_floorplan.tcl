# Floorplan and scan checks of the placed design

# DESIGN_ODB names the placed database, OUTLINE_FILE the outline record of the floorplan and
# FLOW_CONFIG the flow's settings.
set faults 0
proc fault {text} {
  incr ::faults
  puts "check floorplan: FAIL $text"
}
proc note {text} {
  puts "check floorplan: $text"
}

read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  expr {double($value) / $::dbu}
}
proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

# Outline: 1.3 to 1 at 53% of the core less macros and keep-out, by the synthesized cell area
set record [open $::env(OUTLINE_FILE)]
while { [gets $record line] >= 0 } {
  set outline([lindex $line 0]) [lindex $line 1]
}
close $record
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set keepout [expr {400.0 * $dbu}]
set keepout_x0 [expr {[$die xMax] - $keepout}]
set keepout_y1 $keepout
set keepout_core [expr {[um [expr {[$core xMax] - max($keepout_x0, [$core xMin])}]] \
  * [um [expr {min($keepout_y1, [$core yMax]) - [$core yMin]}]]}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set room [expr {$core_width * $core_height - $macro_area - $keepout_core}]
set aspect [expr {$core_width / $core_height}]
set utilization [expr {$outline(cell_area_um2) / $room}]
note [format "core %.2f x %.2f um, aspect %.3f, start utilization %.1f%%, placed %.1f%%" \
  $core_width $core_height $aspect [expr {100 * $utilization}] [expr {100 * $cell_area / $room}]]
if { abs($aspect - 1.3) > 0.005 } {
  fault [format "aspect ratio %.3f, not 1.3" $aspect]
}
if { abs($utilization - 0.53) > 0.005 } {
  fault [format "start utilization %.1f%%, not 53%%" [expr {100 * $utilization}]]
}

# Keep-out: no cell, row, pin, wire or grid shape on any layer, and a blockage on each
foreach inst [$block getInsts] {
  if { [overlaps [$inst getBBox] $keepout_x0 0 [$die xMax] $keepout_y1] } {
    fault "[$inst getName] lies in the keep-out"
  }
}
foreach row [$block getRows] {
  if { [overlaps [$row getBBox] $keepout_x0 0 [$die xMax] $keepout_y1] } {
    fault "row [$row getName] reaches into the keep-out"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [overlaps $wire $keepout_x0 0 [$die xMax] $keepout_y1] } {
        fault "a shape of [$net getName] lies in the keep-out"
        break
      }
    }
  }
  set wire [$net getWire]
  if { $wire ne "NULL" && [overlaps [$wire getBBox] $keepout_x0 0 [$die xMax] $keepout_y1] } {
    fault "the wire of [$net getName] reaches into the keep-out"
  }
}
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box xMin] <= $keepout_x0 && [$box yMin] <= 0 && [$box xMax] >= [$die xMax] && [$box yMax] >= $keepout_y1 } {
    lappend covered [[$box getTechLayer] getName]
  }
}
foreach layer [$tech getLayers] {
  if { [$layer getType] in {ROUTING CUT} && [$layer getName] ni $covered } {
    fault "no routing blockage covers the keep-out on [$layer getName]"
  }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMin] <= $keepout_x0 && [$box yMin] <= 0 && [$box xMax] >= [$die xMax] && [$box yMax] >= $keepout_y1 } {
    set placement_blocked 1
  }
}
if { !$placement_blocked } {
  fault "no placement blockage covers the keep-out"
}

# Pins: each group on its edge, none on the keep-out's edges, signal pins on Metal2 and Metal3
set sides {
  west  {in_*}
  east  {out_* credit_*}
  north {reg_* tod_* bist_* clk reg_clk rst_n reg_rst_n}
  south {scan_*}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set side $edge
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { $layer ni {Metal2 Metal3} } {
        fault "pin $name lies on $layer"
      }
      set at [dict create \
        west [expr {[$box xMin] <= [$die xMin]}] \
        east [expr {[$box xMax] >= [$die xMax]}] \
        north [expr {[$box yMax] >= [$die yMax]}] \
        south [expr {[$box yMin] <= [$die yMin]}]]
      if { $side eq "" || ![dict get $at $side] } {
        fault "pin $name is not on the [expr {$side eq {} ? {planned} : $side}] edge"
      }
      if { [overlaps $box [expr {$keepout_x0 - 1}] 0 [$die xMax] [expr {$keepout_y1 + 1}]] } {
        fault "pin $name lies on the keep-out's edge"
      }
    }
  }
}

# Macros: placed and turned as planned, with 40 um blocked along each pin edge
set plan {
  u_ingress.u_bank0.u_macro R0
  u_ingress.u_bank1.u_macro R0
  u_ingress.u_bank2.u_macro MX
  u_ingress.u_bank3.u_macro MX
  u_filter.u_table.u_macro R0
  u_gate.u_list.u_macro MX
  u_queue.u_link.u_macro R0
  u_queue.u_free.u_macro R0
  u_queue.u_desc.u_macro R0
  u_queue.u_count.u_macro R0
}
set halo [expr {round(40.0 * $dbu)}]
dict for {path orient} $plan {
  set inst "NULL"
  foreach candidate [$block getInsts] {
    if { [string map {/ .} [$candidate getName]] eq $path } {
      set inst $candidate
    }
  }
  if { $inst eq "NULL" } {
    fault "macro $path is missing"
    continue
  }
  set box [$inst getBBox]
  set where($path) $box
  if { [$inst getOrient] ne $orient } {
    fault "macro $path is [$inst getOrient], not $orient"
  }
  set pin_y [expr {$orient eq "R0" ? [$box yMin] - $halo / 2 : [$box yMax] + $halo / 2}]
  set guarded 0
  foreach blockage [$block getBlockages] {
    set guard [$blockage getBBox]
    if { ![$blockage isSoft] && [$guard xMin] <= [$box xMin] && [$guard xMax] >= [$box xMax] \
           && [$guard yMin] <= $pin_y && [$guard yMax] >= $pin_y \
           && ([$guard dy] >= $halo || [$guard yMin] <= [$core yMin] || [$guard yMax] >= [$core yMax]) } {
      set guarded 1
    }
  }
  if { !$guarded } {
    fault "macro $path has no 40 um halo on its pin edge"
  }
}
if { [info exists where(u_ingress.u_bank2.u_macro)] && [info exists where(u_ingress.u_bank0.u_macro)] } {
  if { [$where(u_ingress.u_bank2.u_macro) yMin] != [$core yMin] } {
    fault "the bank block does not stand on the south edge"
  }
  if { [$where(u_ingress.u_bank0.u_macro) yMin] <= [$where(u_ingress.u_bank2.u_macro) yMax] } {
    fault "banks 0 and 1 are not above banks 2 and 3"
  }
  if { [$where(u_ingress.u_bank1.u_macro) xMin] <= [$where(u_ingress.u_bank0.u_macro) xMax] } {
    fault "banks 1 and 3 are not east of banks 0 and 2"
  }
  if { [$where(u_ingress.u_bank3.u_macro) xMax] >= $keepout_x0 } {
    fault "the bank block reaches the keep-out"
  }
}

# Layers: signals stop at Metal5 by the flow's settings, the grid uses no TopMetal2
set config [read [set channel [open $::env(FLOW_CONFIG)]]]
close $channel
if { ![regexp {MAX_ROUTING_LAYER = Metal5\s} $config] || ![regexp {MIN_ROUTING_LAYER = Metal(\d)\s} $config -> lowest] } {
  fault "the flow does not hold signals to Metal5"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if { $layer ne "NULL" && [$layer getName] eq "TopMetal2" } {
        fault "[$net getName] has a shape on TopMetal2"
        break
      }
    }
  }
}
foreach net {VDD VSS} {
  set pin_layers {}
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_layers [[$box getTechLayer] getName]
    }
  }
  if { [lsort -unique $pin_layers] ne "TopMetal1" } {
    fault "the $net pins lie on [lsort -unique $pin_layers], not TopMetal1"
  }
}

# Spares: whole groups within 70 um of every row, 2% of the cell area
set roles {flop nand2 nor2 inv mux2 xor2 low high}
array set group_cells {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> index role] } {
    lappend group_cells($index) $inst
  }
}
set spare_area 0.0
set centres {}
foreach index [array names group_cells] {
  set found [lsort [lmap inst $group_cells($index) {regsub {^spare_\d+_} [$inst getName] {}}]]
  if { $found ne [lsort $roles] } {
    fault "spare group $index holds $found"
  }
  set x 0.0
  set y 0.0
  foreach inst $group_cells($index) {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set count [llength $group_cells($index)]
  lappend centres [list [expr {$x / $count}] [expr {$y / $count}]]
}
set share [expr {$spare_area / ($cell_area - $spare_area)}]
note [format "%d spare groups, %.2f%% of the cell area" [llength $centres] [expr {100 * $share}]]
if { $share < 0.019 } {
  fault [format "spares are %.2f%% of the cell area, under 2%%" [expr {100 * $share}]]
}
set bucket [expr {70.0 * $dbu}]
foreach centre $centres {
  lassign $centre x y
  lappend buckets([expr {int($x / $bucket)}],[expr {int($y / $bucket)}]) $centre
}
set farthest 0.0
set step [expr {round(10.0 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
    set nearest inf
    set bx [expr {int($x / $bucket)}]
    set by [expr {int($y / $bucket)}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if { [info exists buckets([expr {$bx + $dx}],[expr {$by + $dy}])] } {
          foreach centre $buckets([expr {$bx + $dx}],[expr {$by + $dy}]) {
            lassign $centre gx gy
            set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
          }
        }
      }
    }
    if { $nearest == inf } {
      foreach centre $centres {
        lassign $centre gx gy
        set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
      }
    }
    if { $nearest > $farthest } {
      set farthest $nearest
      set far_x $x
      set far_y $y
    }
  }
}
note [format "farthest row point from a spare group: %.1f um at %.1f %.1f" [um $farthest] [um $far_x] [um $far_y]]
if { $farthest > 70.0 * $dbu } {
  fault [format "a point of the rows lies %.1f um from the nearest spare group" [um $farthest]]
}

# Scan: every flop a scan flop on one chain, each chain in one clock domain, never ending on a
# synchronizer's first stage, scan_en and scan_mode reaching every test pin
proc source_of {net} {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list cell $iterm]
    }
  }
  return {none {}}
}
proc root_port {net} {
  while { $net ne "NULL" } {
    lassign [source_of $net] kind what
    if { $kind eq "port" } {
      return $what
    }
    if { $kind ne "cell" } {
      return ""
    }
    set inst [$what getInst]
    set cell [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|inv)_} $cell] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [string match "sg13g2_*lgcp_*" $cell] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}
set flops {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if { [regexp {^sg13g2_s?df} $cell] } {
    if { ![string match "sg13g2_sdf*" $cell] } {
      fault "[$inst getName] is a plain flop"
      continue
    }
    lappend flops $inst
    set domain([$inst getName]) [root_port [[$inst findITerm CLK] getNet]]
    if { [root_port [[$inst findITerm SCE] getNet]] ne "scan_en" } {
      fault "[$inst getName] takes its scan enable from elsewhere than scan_en"
    }
  } elseif { [string match "sg13g2_slgcp_*" $cell] } {
    if { [root_port [[$inst findITerm SCE] getNet]] ne "scan_mode" } {
      fault "clock gate [$inst getName] is not held open by scan_mode"
    }
  }
}
# Find what a chain net reaches through buffers: scan inputs of flops and chain outputs
proc chain_loads {net} {
  set reached {}
  set todo [list $net]
  while { [llength $todo] } {
    set todo [lassign $todo net]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend reached [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SCD" } {
        lappend reached [list flop $inst]
      } elseif { [string match "sg13g2_buf_*" [[$inst getMaster] getName]] } {
        lappend todo [[$inst findITerm X] getNet]
      }
    }
  }
  return $reached
}
set chained 0
for {set index 0} {$index < 9} {incr index} {
  set expected [expr {$index < 8 ? "clk" : "reg_clk"}]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last "NULL"
  set ended 0
  while { $net ne "NULL" } {
    set loads [chain_loads $net]
    set next [lsearch -all -inline -index 0 $loads flop]
    if { [lsearch -exact -index 1 $loads "scan_out\[$index\]"] >= 0 } {
      set ended 1
    }
    if { [llength $next] != 1 || $ended } {
      if { [llength $next] > 1 || ($ended && [llength $next]) } {
        fault "chain $index forks after [expr {$last eq {NULL} ? {scan_in} : [$last getName]}]"
      }
      break
    }
    set flop [lindex $next 0 1]
    set name [$flop getName]
    if { [info exists on_chain($name)] } {
      fault "$name sits on two chains or loops"
      break
    }
    set on_chain($name) $index
    if { $domain($name) ne $expected } {
      fault "chain $index holds $name, clocked from $domain($name)"
    }
    incr length
    set last $flop
    set net [[$flop findITerm Q] getNet]
  }
  if { $last eq "NULL" } {
    fault "chain $index is empty"
    continue
  }
  if { !$ended } {
    fault "chain $index stops at [$last getName] before scan_out\[$index\]"
  }
  lassign [source_of [[$last findITerm D] getNet]] kind what
  if { $kind eq "cell" } {
    set feeder [$what getInst]
    if { [string match "sg13g2_tie*" [[$feeder getMaster] getName]] \
           || ([info exists domain([$feeder getName])] && $domain([$feeder getName]) ne $expected) } {
      fault "chain $index ends on [$last getName], the first stage of a synchronizer"
    }
  }
  incr chained $length
  note "chain $index on $expected: $length flops"
}
if { $chained != [llength $flops] } {
  fault "[expr {[llength $flops] - $chained}] of [llength $flops] scan flops are on no chain"
}

# Verdict
if { $faults } {
  puts "check floorplan: $faults faults"
  exit 1
}
puts "check floorplan: PASS"
