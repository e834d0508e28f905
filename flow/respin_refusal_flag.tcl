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
# gate at the floorplan. The gate is then read from the synthesized netlist and rebuilt from a spare
# of its kind, on the same input nets, which keep their names and drivers in the layout.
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
  # An AND, OR or XNOR is built from its inverted spare and a spare inverter
  lassign $cell master name
  if { ![regexp {^sg13g2_(nand2|nor2|xor2|inv|and2|or2|xnor2)_[0-9]+$} $master -> kind] } {
    utl::error FLW 993 "respin: u_regfile.status_write came from $master $name, which no spare can take"
  }
  set status_roles [dict get {nand2 nand2 nor2 nor2 xor2 xor2 inv inv and2 {nand2 inv} or2 {nor2 inv} xnor2 {xor2 inv}} $kind]
  foreach {pin net} $pins {
    if { $net ne {\u_regfile.status_write} } {
      lappend status_inputs $pin [find_net $net]
    }
  }
  puts "respin: u_regfile.status_write is rebuilt from spare [join $status_roles { and }], as $master $name with [join [lmap {pin net} $status_inputs {string cat $pin=[$net getName]}] { }]"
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
# The strobe's gate is taken near the drivers of its inputs. Taken near the flag's pins, it came from
# the strip above the link macro and put 325 fF on a base inverter that is limited to 300.
if { $status_write eq "NULL" } {
  set status_gate [take_spare [lindex $status_roles 0] [lmap {pin net} $status_inputs {net_driver $net}]]
  foreach {pin net} $status_inputs {
    lassign [pin_place [$status_gate findITerm $pin]] x y
    rewire [$status_gate findITerm $pin] [nearest_copy $net $x $y] "status write strobe input"
  }
  set status_write [odb::dbNet_create $block u_regfile.status_write]
  if { [llength $status_roles] == 1 } {
    rewire [cell_output $status_gate] $status_write "status write strobe"
  } else {
    set inverted [odb::dbNet_create $block u_regfile.status_write_n]
    rewire [cell_output $status_gate] $inverted "status write strobe, inverted"
    set inverter [take_spare inv $pins]
    rewire [$inverter findITerm A] $inverted "status write strobe"
    rewire [cell_output $inverter] $status_write "status write strobe"
  }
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
