# Metal-only edits of the respin

global block dbu touched_nets used_cells start_cells read_registers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched_nets {}
set used_cells {}
set spare_roles {flop nand2 nor2 inv mux2 xor2}
set spare_reach 70.0

# First registers of the register read path, of either form of the read multiplexer
set read_registers {u_regfile.global_part u_regfile.access_rdata}

# Note every cell's place, to prove at the end that none was added, removed or moved
array unset start_cells
foreach inst [$block getInsts] {
  set start_cells([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Open an incremental route with the flow's routing settings
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal Metal2-Metal5
global_route -start_incremental -allow_congestion

# Return an instance found by name, or stop
proc find_cell {name} {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 970 "respin: no cell $name in the base layout"
  }
  return $inst
}

# Return the net found by name, or stop
proc find_net {name} {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 971 "respin: no net $name in the base layout"
  }
  return $net
}

# Return the centre of a pin's cell in microns
proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Return the output pin of a cell
proc cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  utl::error FLW 982 "respin: [$inst getName] has no output"
}

# Return the pin that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Move a pin onto a net, noting both nets and the cell
# Spare cells are kept from repair by dont_touch, which also refuses edits, so it is lifted for the edit.
proc rewire {iterm net reason} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  if { $old eq $net } {
    return
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach other [list $old $net] {
    if { $other ne "NULL" && [$other isDoNotTouch] } {
      $other setDoNotTouch 0
    }
  }
  if { $old ne "NULL" } {
    $iterm disconnect
    lappend ::touched_nets $old
  }
  $iterm connect $net
  lappend ::touched_nets $net
  $inst setDoNotTouch $kept
  set from [expr {$old eq "NULL" ? "open" : [$old getName]}]
  utl::info FLW 972 "respin: [$inst getName]/[[$iterm getMTerm] getName] from $from to [$net getName] ($reason)"
}

# Return the tie net of a polarity nearest a pin
# The ECO constant's own tie serves where it lies within the spare reach; otherwise the tie of the
# nearest spare group does, since a kept tie without loads may lie anywhere on the die.
proc tie_net_near {iterm own_tie high} {
  lassign [pin_place $iterm] x y
  set tie_cell [expr {$high ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set own [$::block findInst $own_tie]
  if { $own ne "NULL" && [[$own getMaster] getName] eq $tie_cell } {
    set output [cell_output $own]
    lassign [pin_place $output] tx ty
    if { abs($tx - $x) + abs($ty - $y) <= $::spare_reach && [$output getNet] ne "NULL" } {
      return [$output getNet]
    }
  }
  set best "NULL"
  set nearest inf
  set role [expr {$high ? "high" : "low"}]
  foreach inst [$::block getInsts] {
    if { ![regexp "^spare_\[0-9\]+_$role\$" [$inst getName]] } {
      continue
    }
    set output [cell_output $inst]
    lassign [pin_place $output] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if { $distance < $nearest && [$output getNet] ne "NULL" } {
      set nearest $distance
      set best [$output getNet]
      set best_cell [list [$inst getName] [[$inst getMaster] getName] $tx $ty tie]
    }
  }
  if { $best eq "NULL" } {
    utl::error FLW 973 "respin: no $role tie near [[$iterm getInst] getName]"
  }
  if { $best_cell ni $::used_cells } {
    lappend ::used_cells $best_cell
  }
  return $best
}

# Tell whether a spare cell still waits unused: inputs on its group's ties, output unread
# A spare flop's scan pins are on its chain and its output drives the next link, so only its data
# and reset pins tell.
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

# Return the free spare cells of one role, nearest first, by their summed distance to some pins
proc spares_near {role pins} {
  set ranked {}
  foreach inst [$::block getInsts] {
    if { ![regexp "^spare_\[0-9\]+_$role\$" [$inst getName]] || [lsearch -index 0 $::used_cells [$inst getName]] >= 0
         || ![spare_free $inst] } {
      continue
    }
    lassign [pin_place [lindex [$inst getITerms] 0]] x y
    set distance 0.0
    foreach pin $pins {
      lassign [pin_place $pin] px py
      set distance [expr {$distance + abs($px - $x) + abs($py - $y)}]
    }
    lappend ranked [list $distance $inst]
  }
  return [lmap item [lsort -real -index 0 $ranked] {lindex $item 1}]
}

# Take the nearest free spare cell of a role and note it
proc take_spare {role pins} {
  set inst [lindex [spares_near $role $pins] 0]
  if { $inst eq "" } {
    utl::error FLW 974 "respin: no free spare $role left"
  }
  lassign [pin_place [lindex [$inst getITerms] 0]] x y
  lappend ::used_cells [list [$inst getName] [[$inst getMaster] getName] $x $y $role]
  utl::info FLW 975 [format "respin: take %s (%s) at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] $x $y]
  return $inst
}

# Route the touched nets again, then prove that no cell was added, removed or moved
# The router's options come from the build, and must keep it from adding a diode or repeater.
proc route_edits {} {
  set nets [lsort -unique $::touched_nets]
  foreach net $nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 976 "respin: [llength $nets] nets to route again: [join [lmap net $nets {$net getName}] { }]"
  global_route -end_incremental -allow_congestion
  detailed_route {*}$::env(RESPIN_ROUTE_ARGS) -verbose 1
  check_antennas

  set cells 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { ![info exists ::start_cells($name)] } {
      utl::error FLW 977 "respin: the route added cell $name"
    }
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if { $place ne $::start_cells($name) } {
      utl::error FLW 978 "respin: cell $name changed from $::start_cells($name) to $place"
    }
    incr cells
  }
  if { $cells != [array size ::start_cells] } {
    utl::error FLW 979 "respin: [expr {[array size ::start_cells] - $cells}] cells were removed"
  }
  utl::info FLW 980 "respin: $cells cells, none added, removed or moved"
}

# Write the edited layout and the list of spare cells used
proc write_edits {odb list} {
  write_db $odb
  set out [open $list w]
  foreach cell $::used_cells {
    puts $out [join $cell " "]
  }
  close $out
  set gates [llength [lsearch -all -not -index 4 $::used_cells tie]]
  utl::info FLW 981 "respin: $gates spare gates and flops and [expr {[llength $::used_cells] - $gates}] spare ties used, listed in $list"
}

# Return a register's bits as a list of bit and cell, found by the register's name
proc register_bits {name} {
  set bits {}
  foreach inst [$::block getInsts] {
    set cell [string map {\\ {}} [$inst getName]]
    if { [regexp "^[string map {. \\.} $name]\\\[(\[0-9\]+)\\\]" $cell -> bit] && [[$inst getMaster] isSequential] } {
      lappend bits $bit $inst
    }
  }
  if { $bits eq {} } {
    utl::error FLW 983 "respin: no register $name in the base layout"
  }
  return [lsort -stride 2 -integer -index 0 $bits]
}

# Return the bits of the named registers that a pin's logic reaches, through gates up to the next registers
proc reached_bits {iterm registers} {
  set bits {}
  set front [list [$iterm getInst]]
  array set seen {}
  for {set depth 0} {$depth < 12 && $front ne {}} {incr depth} {
    set next {}
    foreach inst $front {
      foreach output [$inst getITerms] {
        if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          set cell [$load getInst]
          if { ![$load isInputSignal] || [info exists seen([$cell getName])] } {
            continue
          }
          set seen([$cell getName]) 1
          if { [[$cell getMaster] isSequential] } {
            set name [string map {\\ {}} [$cell getName]]
            foreach register $registers {
              if { [[$load getMTerm] getName] eq "D" && [regexp "^[string map {. \\.} $register]\\\[(\[0-9\]+)\\\]" $name -> bit] } {
                lappend bits $bit
              }
            }
          } else {
            lappend next $cell
          }
        }
      }
    }
    set front $next
  }
  return [lsort -unique -integer $bits]
}

# Return the copy of a net, through its buffers, whose driver lies nearest a point in microns
# A new load on the net's far end would add its wire to the driver's load, so the nearest buffered
# copy carries it.
proc nearest_copy {net x y} {
  set best $net
  set nearest inf
  set front [list $net]
  while { $front ne {} } {
    set next {}
    foreach copy $front {
      set driver [net_driver $copy]
      if { $driver ne "NULL" } {
        lassign [pin_place $driver] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if { $distance < $nearest } {
          set nearest $distance
          set best $copy
        }
      }
      foreach load [$copy getITerms] {
        set cell [$load getInst]
        if { [$load isInputSignal] && [regexp {^sg13g2_(buf_|dlygate)} [[$cell getMaster] getName]] } {
          set output [cell_output $cell]
          if { [$output getNet] ne "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return $best
}
