# Floorplan, layout and scan checks

# Design and counts
set faults 0
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Keep-out: the 400 um square at the die's southeast corner
set keepout [list [expr {[$die xMax] - round(400.0 * $dbu)}] [$die yMin] [$die xMax] [expr {[$die yMin] + round(400.0 * $dbu)}]]

proc fault {text} {
  incr ::faults
  puts "$::check_name: FAIL $text"
}

proc note {text} {
  puts "$::check_name: $text"
}

proc um {value} {
  expr {double($value) / $::dbu}
}

# Tell whether a box reaches into the area between x0 y0 and x1 y1, where touching edges do not count
proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

proc in_keepout {box} {
  overlaps $box {*}$::keepout
}

proc is_supply {net} {
  expr {[$net getSigType] in {POWER GROUND}}
}

# Return the instance that drives a net, or NULL
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Tell whether a cell only passes its input on: buffers, inverters and delay cells of the repairs
proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)[a-z0-9]*_} [[$inst getMaster] getName]
}

# Return the input net of a repeater, and whether it inverts
proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      return [list [$iterm getNet] [string match "sg13g2_inv_*" [[$inst getMaster] getName]]]
    }
  }
  return {NULL 0}
}

# Follow a clock pin back through repeaters and clock gates to its port, as port or ~port when inverted
proc clock_root {net} {
  set inverted 0
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [expr {$inverted ? "~[$bterm getName]" : [$bterm getName]}]
      }
    }
    set inst [driver_of $net]
    if { $inst eq "NULL" } {
      return ""
    }
    if { [is_repeater $inst] } {
      lassign [repeater_input $inst] net flip
      set inverted [expr {$inverted ^ $flip}]
    } elseif { [string match "sg13g2_*lgcp_*" [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Return the cell that really drives a net, behind any repeaters, or NULL for a port or nothing
proc source_behind {net} {
  while { $net ne "NULL" } {
    set inst [driver_of $net]
    if { $inst eq "NULL" || ![is_repeater $inst] } {
      return $inst
    }
    set net [lindex [repeater_input $inst] 0]
  }
  return "NULL"
}

# Outline: 1.3 to 1 at 53% of the core less macros and keep-out, by the frozen cell area that the
# outline derivation recorded, on the core that it recorded
proc check_outline {record_file} {
  if { ![file readable $record_file] } {
    fault "no outline record $record_file"
    return
  }
  set record [open $record_file]
  while { [gets $record line] >= 0 } {
    set outline([lindex $line 0]) [lrange $line 1 end]
  }
  close $record
  foreach key {cell_area_um2 core_area} {
    if { ![info exists outline($key)] } {
      fault "the outline record has no $key"
      return
    }
  }
  set core_box [lmap value [list [$::core xMin] [$::core yMin] [$::core xMax] [$::core yMax]] {format %.2f [um $value]}]
  if { [lmap value $outline(core_area) {format %.2f $value}] ne $core_box } {
    fault "the core is $core_box, the outline record gives $outline(core_area)"
  }
  set core_width [um [$::core dx]]
  set core_height [um [$::core dy]]
  lassign $::keepout x0 y0 x1 y1
  set keepout_core [expr {[um [expr {min($x1, [$::core xMax]) - max($x0, [$::core xMin])}]] \
    * [um [expr {min($y1, [$::core yMax]) - max($y0, [$::core yMin])}]]}]
  set macro_area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set room [expr {$core_width * $core_height - $macro_area - $keepout_core}]
  set aspect [expr {$core_width / $core_height}]
  set utilization [expr {$outline(cell_area_um2) / $room}]

  # Shrink the core by one row at the same aspect: the utilization must then pass 53%
  set row_height [um [[[lindex [$::block getRows] 0] getSite] getHeight]]
  set lower [expr {$core_height - $row_height}]
  set smaller_room [expr {$lower * $lower * 1.3 - $macro_area - $keepout_core}]
  set smaller [expr {$outline(cell_area_um2) / $smaller_room}]
  note [format "core %.2f x %.2f um, aspect %.3f, start utilization %.2f%% of %.0f um2, %.2f%% one row lower" \
    $core_width $core_height $aspect [expr {100 * $utilization}] $room [expr {100 * $smaller}]]
  if { [info exists outline(present_cell_area_um2)] } {
    note [format "start utilization %.2f%% at the present cell area of %.0f um2" \
      [expr {100 * $outline(present_cell_area_um2) / $room}] $outline(present_cell_area_um2)]
  }
  if { abs($aspect - 1.3) > 0.005 } {
    fault [format "aspect ratio %.3f, not 1.3" $aspect]
  }
  if { $utilization > 0.5301 || $smaller <= 0.53 } {
    fault [format "start utilization %.2f%% (%.2f%% one row lower), not the 53%% rule" \
      [expr {100 * $utilization}] [expr {100 * $smaller}]]
  }
}

# Report the first of a list of shapes that lies in the keep-out
proc keepout_shape {boxes what} {
  foreach box $boxes {
    if { [in_keepout $box] } {
      fault "$what lies in the keep-out"
      return 1
    }
  }
  return 0
}

# Keep-out: no instance, row, pin, wire, special wire, via or fill shape on any layer
# Signal wires are tested shape by shape, and only where the wire's box reaches the keep-out.
proc check_keepout {} {
  set found 0
  foreach inst [$::block getInsts] {
    if { [in_keepout [$inst getBBox]] } {
      fault "instance [$inst getName] lies in the keep-out"
      incr found
    }
  }
  foreach row [$::block getRows] {
    if { [in_keepout [$row getBBox]] } {
      fault "row [$row getName] reaches into the keep-out"
      incr found
    }
  }
  foreach bterm [$::block getBTerms] {
    set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
    incr found [keepout_shape $boxes "a pin shape of [$bterm getName]"]
  }
  set shape [odb::dbShape]
  foreach net [$::block getNets] {
    foreach swire [$net getSWires] {
      incr found [keepout_shape [$swire getWires] "a special wire or via of [$net getName]"]
    }
    set wire [$net getWire]
    if { $wire eq "NULL" || ![in_keepout [$wire getBBox]] } {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while { [$shapes next $shape] } {
      if { [in_keepout $shape] } {
        fault "a [expr {[$shape isVia] ? {via} : {wire}}] of [$net getName] lies in the keep-out"
        incr found
        break
      }
    }
  }
  foreach fill [$::block getFills] {
    if { [in_keepout [$fill getRect]] } {
      fault "a fill shape on [[$fill getTechLayer] getName] lies in the keep-out"
      incr found
    }
  }
  lassign $::keepout x0 y0 x1 y1
  note [format "keep-out %.2f %.2f to %.2f %.2f um: %d shapes inside" [um $x0] [um $y0] [um $x1] [um $y1] $found]
}

# Pins: each interface on its edge, none on the keep-out's edges, signal pins on Metal2 and Metal3
proc check_pins {} {
  set sides {
    west  {in_*}
    east  {out_* credit_*}
    north {reg_* tod_* bist_* clk reg_clk rst_n reg_rst_n}
    south {scan_*}
  }
  lassign $::keepout x0 y0 x1 y1
  set guard [expr {round(1.0 * $::dbu)}]
  set count 0
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if { [is_supply [$bterm getNet]] } {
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
    set boxes 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr boxes
        set layer [[$box getTechLayer] getName]
        if { $layer ni {Metal2 Metal3} } {
          fault "pin $name lies on $layer"
        }
        set at [dict create \
          west [expr {[$box xMin] <= [$::die xMin]}] \
          east [expr {[$box xMax] >= [$::die xMax]}] \
          north [expr {[$box yMax] >= [$::die yMax]}] \
          south [expr {[$box yMin] <= [$::die yMin]}]]
        if { $side eq "" || ![dict get $at $side] } {
          fault "pin $name is not on the [expr {$side eq {} ? {planned} : $side}] edge"
        }
        if { [overlaps $box [expr {$x0 - $guard}] $y0 $x1 [expr {$y1 + $guard}]] } {
          fault "pin $name lies on the keep-out's edge"
        }
      }
    }
    if { $boxes == 0 } {
      fault "pin $name has no shape"
    }
    incr count
  }
  note "$count signal pins checked against their edges"
}

# Macros: present and turned as the floorplan of the specification sets them, banks in a 2 x 2 block
# on the south edge west of the keep-out
proc check_macros {} {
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
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set macros([string map {/ .} [$inst getName]]) $inst
    }
  }
  set boxes {}
  dict for {path orient} $plan {
    if { ![info exists macros($path)] } {
      fault "macro $path is missing"
      continue
    }
    set inst $macros($path)
    unset macros($path)
    if { [$inst getOrient] ne $orient } {
      fault "macro $path is [$inst getOrient], not $orient"
    }
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
      fault "macro $path is [$inst getPlacementStatus], not fixed"
    }
    dict set boxes $path [$inst getBBox]
  }
  foreach path [array names macros] {
    fault "macro $path is not in the floorplan"
  }
  if { [dict size $boxes] != [dict size $plan] } {
    return
  }
  set bank0 [dict get $boxes u_ingress.u_bank0.u_macro]
  set bank1 [dict get $boxes u_ingress.u_bank1.u_macro]
  set bank2 [dict get $boxes u_ingress.u_bank2.u_macro]
  set bank3 [dict get $boxes u_ingress.u_bank3.u_macro]
  if { [$bank2 yMin] != [$::core yMin] } {
    fault "the bank block does not stand on the south edge"
  }
  if { [$bank0 yMin] <= [$bank2 yMax] } {
    fault "banks 0 and 1 are not above banks 2 and 3"
  }
  if { [$bank1 xMin] <= [$bank0 xMax] } {
    fault "banks 1 and 3 are not east of banks 0 and 2"
  }
  if { [$bank3 xMax] >= [lindex $::keepout 0] } {
    fault "the bank block reaches the keep-out"
  }
  note "[dict size $plan] macros placed and turned as planned"
}

# Layers: no signal wire or via above Metal5, nothing of the block on TopMetal2, supply pins on TopMetal1
proc check_layers {} {
  set top_signal [[$::tech findLayer Metal5] getRoutingLevel]
  set chip_layers {TopMetal2 TopVia2}
  set shape [odb::dbShape]
  set signal_shapes 0
  foreach net [$::block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layers [expr {[$box isVia] ? [via_layers $box] : [[$box getTechLayer] getName]}]
        set levels [lmap layer $layers {[$::tech findLayer $layer] getRoutingLevel}]
        if { "TopMetal2" in $layers || "TopVia2" in $layers } {
          fault "a special shape of [$net getName] lies on TopMetal2"
          break
        }
        if { ![is_supply $net] && [tcl::mathfunc::max {*}$levels] > $top_signal } {
          fault "signal [$net getName] has a special shape above Metal5"
          break
        }
      }
    }
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while { [$shapes next $shape] } {
      incr signal_shapes
      if { [$shape isVia] } {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if { [$layer getRoutingLevel] > $top_signal || [$layer getName] in $chip_layers } {
        fault "[$net getName] has a [expr {[$shape isVia] ? {via} : {wire}}] on [$layer getName], above Metal5"
        break
      }
    }
  }
  foreach fill [$::block getFills] {
    if { [[$fill getTechLayer] getName] in $chip_layers } {
      fault "a fill shape lies on TopMetal2"
      break
    }
  }
  set masters {}
  foreach inst [$::block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  dict for {name master} $masters {
    set layers {}
    foreach box [$master getObstructions] {
      lappend layers [[$box getTechLayer] getName]
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    foreach layer [lsort -unique $layers] {
      if { $layer in $chip_layers } {
        fault "cell $name has shapes on $layer"
      }
    }
  }
  foreach net {VDD VSS} {
    set pin_layers {}
    set bterm [$::block findBTerm $net]
    if { $bterm ne "NULL" } {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pin_layers [[$box getTechLayer] getName]
        }
      }
    }
    if { [lsort -unique $pin_layers] ne "TopMetal1" } {
      fault "the $net pins lie on [expr {[llength $pin_layers] ? [lsort -unique $pin_layers] : {no layer}}], not TopMetal1"
    }
  }
  note "$signal_shapes signal wire and via shapes checked against Metal5, [dict size $masters] cell types against TopMetal2"
}

# Return the layers of a special via
proc via_layers {box} {
  set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
  set layers {}
  foreach part [$via getBoxes] {
    lappend layers [[$part getTechLayer] getName]
  }
  return $layers
}

# Scan: every flop a scan flop with its enable from scan_en, clock gates held open by scan_mode, and
# nine chains from scan_in to scan_out through any repeaters, each on one clock, that hold every scan
# flop once and never end on the first stage of a synchronizer
proc check_scan {} {
  global domain on_chain
  array unset domain
  array unset on_chain
  set flops {}
  foreach inst [$::block getInsts] {
    set cell [[$inst getMaster] getName]
    if { [regexp {^sg13g2_s?df} $cell] } {
      if { ![string match "sg13g2_sdf*" $cell] } {
        fault "[$inst getName] is a plain flop"
        continue
      }
      lappend flops $inst
      set domain([$inst getName]) [clock_root [[$inst findITerm CLK] getNet]]
      if { [clock_root [[$inst findITerm SCE] getNet]] ne "scan_en" } {
        fault "[$inst getName] takes its scan enable from elsewhere than scan_en"
      }
    } elseif { [string match "sg13g2_slgcp_*" $cell] } {
      if { [clock_root [[$inst findITerm SCE] getNet]] ne "scan_mode" } {
        fault "clock gate [$inst getName] is not held open by scan_mode"
      }
    }
  }
  set chained 0
  for {set index 0} {$index < 9} {incr index} {
    set expected [expr {$index < 8 ? "clk" : "reg_clk"}]
    set length [walk_chain $index $expected]
    if { $length > 0 } {
      note "chain $index on $expected: $length flops"
    }
    incr chained $length
  }
  if { $chained != [llength $flops] } {
    fault "[expr {[llength $flops] - $chained}] of [llength $flops] scan flops are on no chain"
  }
}

# Find what a chain net reaches through repeaters: scan inputs of flops and chain outputs
proc chain_loads {net} {
  set reached {}
  set todo [list $net]
  set seen {}
  while { [llength $todo] } {
    set todo [lassign $todo net]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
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
      } elseif { [is_repeater $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend todo [$output getNet]
          }
        }
      }
    }
  }
  return $reached
}

# Walk one chain and return its length, 0 when it is broken
proc walk_chain {index expected} {
  global domain on_chain
  set port [$::block findBTerm "scan_in\[$index\]"]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    fault "chain $index has no scan_in\[$index\]"
    return 0
  }
  set net [$port getNet]
  set length 0
  set last "NULL"
  set ended 0
  while { 1 } {
    set loads [chain_loads $net]
    set next [lsearch -all -inline -index 0 $loads flop]
    set ended [expr {[lsearch -exact -index 1 $loads "scan_out\[$index\]"] >= 0}]
    if { [llength $next] > 1 || ($ended && [llength $next]) } {
      fault "chain $index forks after [expr {$last eq {NULL} ? {scan_in} : [$last getName]}]"
      return 0
    }
    if { $ended || ![llength $next] } {
      break
    }
    set flop [lindex $next 0 1]
    set name [$flop getName]
    if { [info exists on_chain($name)] } {
      fault "$name sits on chains $on_chain($name) and $index, or twice on one"
      return 0
    }
    set on_chain($name) $index
    if { ![info exists domain($name)] } {
      fault "chain $index holds $name, which is not a scan flop"
    } elseif { $domain($name) ne $expected } {
      fault "chain $index holds $name, clocked from [expr {$domain($name) eq {} ? {no port} : $domain($name)}]"
    }
    incr length
    set last $flop
    set net [[$flop findITerm Q] getNet]
    if { $net eq "NULL" } {
      break
    }
  }
  if { $last eq "NULL" } {
    fault "chain $index is empty"
    return 0
  }
  if { !$ended } {
    fault "chain $index stops at [$last getName] before scan_out\[$index\]"
  }
  # Test the last flop: data from a flop of another clock, or constant data behind a live reset as in a
  # reset synchronizer, makes it a synchronizer's first stage
  set feeder [source_behind [[$last findITerm D] getNet]]
  set reset [$last findITerm RESET_B]
  if { ($feeder ne "NULL" && [info exists domain([$feeder getName])] && $domain([$feeder getName]) ne $expected)
       || ([is_constant [[$last findITerm D] getNet]] && $reset ne "NULL" && ![is_constant [$reset getNet]]) } {
    fault "chain $index ends on [$last getName], the first stage of a synchronizer"
  }
  return $length
}

# Tell whether a net is held by a supply or a tie cell
proc is_constant {net} {
  if { $net eq "NULL" || [is_supply $net] } {
    return 1
  }
  set source [source_behind $net]
  expr {$source ne "NULL" && [string match "sg13g2_tie*" [[$source getMaster] getName]]}
}

# Spares: whole groups of the six kinds of cell with their ties, 2% of the standard-cell area, no point
# of the rows farther than 70 um from a group, every spare flop on a chain
# Each row is sampled along its centre line every 2 um. A point of the row lies at most 1 um along and
# half a row height across from a sample, so the bound adds that distance to the farthest sample.
proc check_spares {} {
  global on_chain
  set kinds {
    flop  {^sg13g2_sdf}
    nand2 {^sg13g2_nand2_}
    nor2  {^sg13g2_nor2_}
    inv   {^sg13g2_inv_}
    mux2  {^sg13g2_mux2_}
    xor2  {^sg13g2_xor2_}
    low   {^sg13g2_tielo}
    high  {^sg13g2_tiehi}
  }
  array set group_cells {}
  set cell_area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [regexp {^sg13g2_(fill|decap)} [$master getName]] } {
      continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if { [regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> index kind] } {
      lappend group_cells($index) $inst
    }
  }
  set spare_area 0.0
  set centres {}
  foreach index [lsort -integer [array names group_cells]] {
    set found {}
    set x 0.0
    set y 0.0
    foreach inst $group_cells($index) {
      regexp {^spare_\d+_(\w+)$} [$inst getName] -> kind
      lappend found $kind
      set cell [[$inst getMaster] getName]
      if { ![dict exists $kinds $kind] || ![regexp [dict get $kinds $kind] $cell] } {
        fault "spare [$inst getName] is a $cell"
      }
      if { $kind eq "flop" && ![info exists on_chain([$inst getName])] } {
        fault "spare flop [$inst getName] is on no scan chain"
      }
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      set master [$inst getMaster]
      set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    if { [lsort $found] ne [lsort [dict keys $kinds]] } {
      fault "spare group $index holds [lsort $found]"
    }
    set count [llength $group_cells($index)]
    lappend centres [list [expr {$x / $count}] [expr {$y / $count}]]
  }
  if { ![llength $centres] } {
    fault "there are no spare groups"
    return
  }
  set share [expr {$spare_area / $cell_area}]
  note [format "%d spare groups, %.0f of %.0f um2, %.2f%% of the standard-cell area" \
    [llength $centres] $spare_area $cell_area [expr {100 * $share}]]
  if { $share < 0.02 } {
    fault [format "spares are %.2f%% of the standard-cell area, under 2%%" [expr {100 * $share}]]
  }

  # Bucket the group centres by 70 um
  set bucket [expr {70.0 * $::dbu}]
  foreach centre $centres {
    lassign $centre x y
    lappend buckets([expr {int($x / $bucket)}],[expr {int($y / $bucket)}]) $centre
  }
  set step [expr {round(2.0 * $::dbu)}]
  set farthest 0.0
  set far_x 0
  set far_y 0
  set half_height 0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set half_height [expr {max($half_height, [$box dy] / 2.0)}]
    set by [expr {int($y / $bucket)}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
      set nearest inf
      set bx [expr {int($x / $bucket)}]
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
      if { $nearest > $bucket } {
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
  set bound [expr {[um $farthest] + hypot(1.0, [um $half_height])}]
  note [format "farthest row sample from a spare group: %.1f um at %.1f %.1f, so no row point beyond %.1f um" \
    [um $farthest] [um $far_x] [um $far_y] $bound]
  if { $bound > 70.0 } {
    fault [format "a row point may lie %.1f um from the nearest spare group" $bound]
  }
}

# Spare flops: clocked from a leaf of the built tree, a repeater whose clock comes from clk
proc check_spare_clocks {} {
  set count 0
  foreach inst [$::block getInsts] {
    if { ![regexp {^spare_\d+_flop$} [$inst getName]] } {
      continue
    }
    incr count
    set net [[$inst findITerm CLK] getNet]
    set leaf [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
    if { $leaf eq "NULL" || ![is_repeater $leaf] || [clock_root $net] ne "clk" } {
      fault "spare flop [$inst getName] is not clocked from a leaf of the clk tree"
    }
  }
  note "$count spare flops checked for a clock leaf"
}

# Verdict
proc finish_checks {} {
  if { $::faults } {
    puts "$::check_name: $::faults faults"
    exit 1
  }
  puts "$::check_name: PASS"
}
