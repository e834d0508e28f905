# Scan chains by location

global block domain_of port_buffer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains_of {clk 8 reg_clk 1}
set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_root {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if { [string match "sg13g2_inv_*" $cell] } {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif { [string match "sg13g2_buf_*" $cell] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [string match "sg13g2_*lgcp_*" $cell] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return {none 0}
}

# Return the instance that drives a pin's net, or NULL
proc driver_of {iterm} {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return "NULL"
  }
  foreach candidate [$net getITerms] {
    if { [$candidate isOutputSignal] } {
      return [$candidate getInst]
    }
  }
  return "NULL"
}

# Sort the scan flops into clock domains
array unset members
array unset domain_of
foreach inst [$block getInsts] {
  if { ![string match "sg13g2_sdf*" [[$inst getMaster] getName]] } {
    continue
  }
  lassign [clock_root [$inst findITerm CLK]] root inverted
  if { ![dict exists $chains_of $root] || $inverted } {
    utl::error FLW 940 "scan chains: [$inst getName] is clocked from $root, inverted $inverted"
  }
  lappend members($root) $inst
  set domain_of([$inst getName]) $root
}

# Keep off the tail of a chain a flop whose data comes from the other domain or from a tie cell
# Such a flop is the first stage of a synchronizer, which must never drive scan_out.
proc safe_tail {inst domain} {
  set source [driver_of [$inst findITerm D]]
  if { $source eq "NULL" } {
    return 0
  }
  set cell [[$source getMaster] getName]
  if { [string match "sg13g2_tie*" $cell] } {
    return 0
  }
  if { [info exists ::domain_of([$source getName])] && $::domain_of([$source getName]) ne $domain } {
    return 0
  }
  return 1
}

# Return the net on a pin, made if the pin is open
proc chain_net {iterm name} {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# Give every chain end a buffer of its own at its pin, kept from later repair
# The chains are stitched after the ports are buffered, so a chain end would otherwise meet a flop
# at the port, and repair would buffer only the chain ends whose wires are long.

# Place a cell on the row nearest a port's pin
proc place_at_pin {inst port} {
  set pin [[lindex [$port getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest inf
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set width [[$row getSite] getWidth]
    set left [expr {max([$box xMin], min($x, [$box xMax] - [[$inst getMaster] getWidth]))}]
    set left [expr {[$box xMin] + (($left - [$box xMin]) / $width) * $width}]
    set distance [expr {abs($left - $x) + abs([$box yMin] - $y)}]
    if { $distance < $nearest } {
      set nearest $distance
      set place [list $left [$box yMin] [$row getOrient]]
    }
  }
  lassign $place left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
}

# Drive a chain from its scan_in port through a buffer, and return the chain's net
proc scan_in_net {index} {
  set port [$::block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::block "scan_in\[$index\]"]
    $port connect $net
  }
  set buffer [odb::dbInst_create $::block $::port_buffer "scan_in_buffer_$index"]
  place_at_pin $buffer $port
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $::block "scan_in_buffered_$index"]
  [$buffer findITerm X] connect $net
  $buffer setDoNotTouch 1
  return $net
}

# Drive scan_out from the chain's last flop through a buffer, in place of the tie
# A buffer that port buffering put on scan_out stays and moves to the pin.
proc drive_scan_out {index net} {
  set port [$::block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  set buffer "NULL"
  if { $old ne "NULL" } {
    foreach candidate [$old getITerms] {
      set source [$candidate getInst]
      if { [$candidate isOutputSignal] && [string match "sg13g2_buf_*" [[$source getMaster] getName]] } {
        set buffer $source
        set old [[$buffer findITerm A] getNet]
      }
    }
  }
  if { $buffer eq "NULL" } {
    set buffer [odb::dbInst_create $::block $::port_buffer "scan_out_buffer_$index"]
    $port disconnect
    set output [odb::dbNet_create $::block "scan_out_buffered_$index"]
    $port connect $output
    [$buffer findITerm X] connect $output
  }
  place_at_pin $buffer $port
  [$buffer findITerm A] connect $net
  $buffer setDoNotTouch 1
  if { $old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0 } {
    set tie [[lindex [$old getITerms] 0] getInst]
    if { [string match "sg13g2_tie*" [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
}

# Order each domain as a snake over 50 um bands, then cut it into chains
set band [expr {round(50.0 * $dbu)}]
set first_chain 0
foreach {domain count} $chains_of {
  set keyed {}
  foreach inst $members($domain) {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  set length [expr {([llength $ordered] + $count - 1) / $count}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set index [expr {$first_chain + $chain}]
    set flops [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set tail [llength $flops]
    while { $tail > 0 && ![safe_tail [lindex $flops $tail-1] $domain] } {
      incr tail -1
    }
    if { $tail == 0 } {
      utl::error FLW 941 "scan chains: chain $index has no flop that may end it"
    }
    set flops [concat [lreplace $flops $tail-1 $tail-1] [list [lindex $flops $tail-1]]]

    # Link scan_in, the flops and scan_out
    set net [scan_in_net $index]
    foreach flop $flops {
      [$flop findITerm SCD] connect $net
      set net [chain_net [$flop findITerm Q] "[$flop getName]_Q"]
    }
    drive_scan_out $index $net
    utl::info FLW 942 "scan chains: chain $index on $domain, [llength $flops] flops"
  }
  incr first_chain $count
}

# Join the port buffers' supply pins to the grid
global_connect
