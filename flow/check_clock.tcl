# Clock tree checks

# DESIGN_ODB names a database after the tree, SDC_FILE its constraints and LIB_FILES the slow views.
# Every SRAM clock pin must be clocked no later than the flops that capture its read data, every
# spare flop must hang on a leaf of the tree, and no clock net may drive more than eight pins.
set faults 0
proc fault {text} {
  incr ::faults
  puts "check clock: FAIL $text"
}

# Views, layout and propagated clocks with placement wires
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# Return the flops that a net reaches through buffers and inverters
proc captured_by {net} {
  set flops {}
  set todo [list $net]
  while { [llength $todo] } {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if { [string match "sg13g2_sdf*" $cell] && [[$iterm getMTerm] getName] eq "D" } {
        lappend flops $inst
      } elseif { [regexp {^sg13g2_(buf|inv)_} $cell] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend todo [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

proc late_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# Compare each SRAM clock pin with the flops that capture its read data
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  foreach port {A B} {
    if { [$inst findITerm ${port}_CLK] eq "NULL" } {
      continue
    }
    set flops {}
    foreach iterm [$inst getITerms] {
      if { [string match "${port}_DOUT*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" } {
        lappend flops {*}[captured_by [$iterm getNet]]
      }
    }
    if { ![llength $flops] } {
      continue
    }
    set macro_arrival [late_arrival $name/${port}_CLK]
    set earliest inf
    foreach flop [lsort -unique $flops] {
      set arrival [late_arrival [$flop getName]/CLK]
      if { $arrival < $earliest } {
        set earliest $arrival
        set first [$flop getName]
      }
    }
    set lead [expr {$earliest - $macro_arrival}]
    puts [format "check clock: %-28s %s_CLK at %.3f ns, %4d capture flops from %.3f ns, lead %+.3f ns" \
      $name $port $macro_arrival [llength [lsort -unique $flops]] $earliest $lead]
    if { $lead < 0.0 } {
      fault [format "%s/%s_CLK is %.3f ns later than its capture flop %s" $name $port [expr {-$lead}] $first]
    }
  }
}

# Spare flops: clocked from a leaf cell of the tree, not from the root
set spares 0
foreach inst [$block getInsts] {
  if { ![regexp {^spare_\d+_flop$} [$inst getName]] } {
    continue
  }
  incr spares
  set net [[$inst findITerm CLK] getNet]
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]] } {
    fault "spare flop [$inst getName] is not clocked from a leaf buffer"
  }
}
puts "check clock: $spares spare flops checked"

# Walk each clock from its port through buffers, inverters and clock gates
# Every net on the way may drive eight pins at most; the flops reached give the spread at the registers.
foreach clock {clk reg_clk} {
  set nets 0
  set latest -inf
  set earliest inf
  set todo [list [[$block findBTerm $clock] getNet]]
  while { [llength $todo] } {
    set todo [lassign $todo net]
    incr nets
    set loads 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if { [regexp {^sg13g2_(buf|inv|slgcp)_} $cell] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend todo [$output getNet]
          }
        }
      } elseif { [string match "sg13g2_sdf*" $cell] } {
        set arrival [late_arrival [$inst getName]/CLK]
        set latest [expr {max($latest, $arrival)}]
        set earliest [expr {min($earliest, $arrival)}]
      }
    }
    if { $loads > 8 } {
      fault "clock net [$net getName] drives $loads pins"
    }
  }
  puts [format "check clock: %s has %d nets, registers clocked from %.3f to %.3f ns, spread %.3f ns" \
    $clock $nets $earliest $latest [expr {$latest - $earliest}]]
}

# Verdict
if { $faults } {
  puts "check clock: $faults faults"
  exit 1
}
puts "check clock: PASS"
