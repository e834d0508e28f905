# Sticky refusal flag of the respin

# Read the layout of the first change
read_db $::env(RESPIN_START)
source [file join [file dirname [info script]] respin_edits.tcl]
puts "respin: refusal flag on status bit 8"

# Find the refusal event, the written data bit and the read pin of status bit 8
set refused [find_net u_ingress.cell_refused]
set wdata [[dict get [register_bits u_regfile.wdata] 8] findITerm Q]
set read_pin "NULL"
set flag_tie [[cell_output [find_cell u_regfile.u_refused_flag.u_low]] getNet]
foreach load [$flag_tie getITerms] {
  if { [$load isInputSignal] } {
    if { [reached_bits $load $read_registers] ne {8} || $read_pin ne "NULL" } {
      utl::error FLW 990 "respin: the flag's tie feeds [[$load getInst] getName], which is not the one read pin of bit 8"
    }
    set read_pin $load
  }
}
if { $read_pin eq "NULL" } {
  utl::error FLW 991 "respin: the flag's tie u_regfile.u_refused_flag.u_low has no load"
}

# Find the status write strobe, or the gate that drove it in synthesis
# The base keeps u_regfile.status_write through synthesis, but the layout tool drops its unloaded
# gate at the floorplan. The gate is then read from the synthesized netlist and rebuilt from spares
# on the same input nets, which keep their names and drivers in the layout.
set status_inputs {}
set status_write [$block findNet u_regfile.status_write]
if { $status_write eq "NULL" || [net_driver $status_write] eq "NULL" } {
  set status_write "NULL"
  set netlist [open $::env(RESPIN_SYNTH_NETLIST)]
  set cell ""
  set pins {}
  while { [gets $netlist line] >= 0 } {
    if { [regexp {^\s*(sg13g2_\w+)\s+(\S+)\s+\($} $line -> master name] } {
      set cell [list $master $name]
      set pins {}
    } elseif { [regexp {^\s*\.(\w+)\((.*)\),?$} $line -> pin net] } {
      lappend pins $pin [string trim $net]
    } elseif { [regexp {^\s*\);} $line] && $cell ne "" } {
      if { [lsearch -exact $pins {\u_regfile.status_write}] >= 0 } {
        break
      }
      set cell ""
    }
  }
  close $netlist
  if { $cell eq "" } {
    utl::error FLW 992 "respin: no driver of u_regfile.status_write in $::env(RESPIN_SYNTH_NETLIST)"
  }
  # The strobe is an AND or an OR, which a mux2 builds from one input and the other inverted
  lassign $cell master name
  if { ![regexp {^sg13g2_(and2|or2)_[0-9]+$} $master -> kind] } {
    utl::error FLW 993 "respin: u_regfile.status_write came from $master $name, which no spare mux2 can take"
  }
  foreach {pin net} $pins {
    if { $net ne {\u_regfile.status_write} } {
      lappend status_inputs $pin [find_net $net]
    }
  }
  puts "respin: u_regfile.status_write is rebuilt from a spare mux2 and inverter, as $master $name with [join [lmap {pin net} $status_inputs {string cat $pin=[$net getName]}] { }]"
}

# Pins that the flag's logic joins, for the choice of the spare group
set pins [list $read_pin $wdata [net_driver $refused]]
foreach {pin net} $status_inputs {
  lappend pins [net_driver $net]
}

# Take the flag's flop and gates from the nearest free spares
# next = refused | (flag & ~(status_write & wdata[8])), as the refusal wins over a clearing write.
set flop [take_spare flop $pins]
set clear_gate [take_spare nand2 $pins]
set keep_gate [take_spare mux2 $pins]
set set_gate [take_spare nor2 $pins]
set next_gate [take_spare inv $pins]
set flag [[$flop findITerm Q] getNet]

# Rebuild the status write strobe from the next free spares
# Both inputs of the strobe come from gates of the smallest drive that lie far apart, so a spare gate
# between them loads one of them with a long wire: near both drivers it broke the slew limit on the
# first input's far load, and near the flag's pins it put 325 fF on the second input's inverter,
# limited to 300. The strobe is therefore a mux2 beside the driver of one input, and the other input
# reaches it through a spare inverter beside that input's driver, so that the inverter drives the
# long wire: an AND is S ? 0 : A and an OR S ? A : 1, with the inverted input on S. Taken beside
# the input's pin nearest the mux2, south of the link macro, the inverter drove 1,168 um of wire
# round the macro, 316.6 fF against its limit of 300.
# Both ways round add under 70 um to each base net, so the one with less wire in all is taken,
# counted to the flag's clear gate, which reads the strobe. Counted on the base's nets alone, the
# mux2 went beside the inverter's driver, and the strobe ran 770 um back to the clear gate.
proc nearest_pin {net x y} {
  set best "NULL"
  set nearest inf
  foreach iterm [$net getITerms] {
    lassign [pin_place $iterm] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if { $distance < $nearest } {
      set nearest $distance
      set best $iterm
    }
  }
  return [list $best $nearest]
}
if { $status_write eq "NULL" } {
  set ways {}
  foreach {near far} {1 3 3 1} {
    set near_net [lindex $status_inputs $near]
    set far_net [lindex $status_inputs $far]
    set gate [lindex [spares_near mux2 [list [net_driver $near_net]]] 0]
    set inverter [lindex [spares_near inv [list [net_driver $far_net]]] 0]
    if { $gate eq "" || $inverter eq "" } {
      utl::error FLW 995 "respin: no free spare mux2 and inverter left for the status write strobe"
    }
    lassign [pin_place [$gate findITerm A0]] gx gy
    lassign [pin_place [$inverter findITerm A]] ix iy
    lassign [pin_place [$clear_gate findITerm A]] cx cy
    set base_wire [expr {[lindex [nearest_pin $near_net $gx $gy] 1] + [lindex [nearest_pin $far_net $ix $iy] 1]}]
    set wire [expr {$base_wire + abs($ix - $gx) + abs($iy - $gy) + abs($gx - $cx) + abs($gy - $cy)}]
    puts [format "respin: strobe mux2 near %s, %s through an inverter: %.1f um of wire, %.1f um on the base's nets" \
            [$near_net getName] [$far_net getName] $wire $base_wire]
    lappend ways [list $wire $near_net $far_net]
  }
  lassign [lindex [lsort -real -index 0 $ways] 0] wire near_net far_net
  set status_gate [take_spare mux2 [list [net_driver $near_net]]]
  set inverter [take_spare inv [list [net_driver $far_net]]]
  lassign [pin_place [$inverter findITerm A]] x y
  rewire [$inverter findITerm A] [nearest_copy $far_net $x $y] "status write strobe input, to be inverted"
  set far_inverted [odb::dbNet_create $block u_regfile.status_write_select]
  rewire [cell_output $inverter] $far_inverted "status write strobe input, inverted"
  rewire [$status_gate findITerm S] $far_inverted "status write strobe select"
  lassign [pin_place [$status_gate findITerm A0]] x y
  set tie_pin [expr {$kind eq "and2" ? "A1" : "A0"}]
  set near_pin [expr {$kind eq "and2" ? "A0" : "A1"}]
  rewire [$status_gate findITerm $near_pin] [nearest_copy $near_net $x $y] "status write strobe input"
  rewire [$status_gate findITerm $tie_pin] [tie_net_near [$status_gate findITerm $tie_pin] "" [expr {$kind eq "or2"}]] "status write strobe"
  set status_write [odb::dbNet_create $block u_regfile.status_write]
  rewire [cell_output $status_gate] $status_write "status write strobe"
}

# Clear on a written one: clear_n = ~(status_write & wdata[8])
set clear_n [odb::dbNet_create $block u_regfile.refused_clear_n]
rewire [cell_output $clear_gate] $clear_n "clear, inverted"
rewire [$clear_gate findITerm A] $status_write "clear"
lassign [pin_place [$clear_gate findITerm B]] x y
rewire [$clear_gate findITerm B] [nearest_copy [$wdata getNet] $x $y] "clear"

# Keep the flag unless cleared: keep = flag ? clear_n : 0
set keep [odb::dbNet_create $block u_regfile.refused_keep]
rewire [cell_output $keep_gate] $keep "keep"
rewire [$keep_gate findITerm S] $flag "keep"
rewire [$keep_gate findITerm A1] $clear_n "keep"
rewire [$keep_gate findITerm A0] [tie_net_near [$keep_gate findITerm A0] "" 0] "keep"

# Set on a refusal: next = ~(~(refused | keep))
set next_n [odb::dbNet_create $block u_regfile.refused_next_n]
rewire [cell_output $set_gate] $next_n "next state, inverted"
lassign [pin_place [$set_gate findITerm A]] x y
rewire [$set_gate findITerm A] [nearest_copy $refused $x $y] "next state"
rewire [$set_gate findITerm B] $keep "next state"
set next [odb::dbNet_create $block u_regfile.refused_next]
rewire [$next_gate findITerm A] $next_n "next state"
rewire [cell_output $next_gate] $next "next state"

# Load the flop, reset it with the register file and read it on bit 8
# The reset is taken from the nearest leaf of the core reset tree with room for one more load; its
# root is the one that resets u_regfile.access_done.
# The tree holds buffers and inverter pairs, so the root is given with the count of inversions.
proc reset_root {net} {
  set inverted 0
  set driver [net_driver $net]
  while { $driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName] -> kind] } {
    set inverted [expr {$inverted ^ ($kind eq "inv")}]
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  return [list [expr {$driver eq "NULL" ? "none" : [[$driver getInst] getName]}] $inverted]
}
set root [reset_root [[[find_cell {u_regfile.access_done$_DFF_PP0_}] findITerm RESET_B] getNet]]
lassign [pin_place [$flop findITerm D]] x y
set reset_net "NULL"
set nearest inf
foreach inst [$block getInsts] {
  set reset_pin [$inst findITerm RESET_B]
  if { $reset_pin eq "NULL" || [$reset_pin getNet] eq "NULL" || [string match "spare_*" [$inst getName]] } {
    continue
  }
  set net [$reset_pin getNet]
  set driver [net_driver $net]
  if { $driver eq "NULL" || [llength [$net getITerms]] > 8 } {
    continue
  }
  lassign [pin_place $driver] dx dy
  set distance [expr {abs($dx - $x) + abs($dy - $y)}]
  if { $distance < $nearest && [reset_root $net] eq $root } {
    set nearest $distance
    set reset_net $net
  }
}
if { $reset_net eq "NULL" } {
  utl::error FLW 994 "respin: no leaf of the core reset from $root with room near [$flop getName]"
}
rewire [$flop findITerm D] $next "flag"
rewire [$flop findITerm RESET_B] $reset_net "flag reset from $root"
rewire $read_pin $flag "status bit 8 reads the flag"

# Route and write the layout
route_edits
write_edits $::env(RESPIN_RESULT) $::env(RESPIN_CELLS)
