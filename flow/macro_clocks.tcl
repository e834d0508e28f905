# SRAM clock pins ahead of their capture flops

# An SRAM's read data leaves late in the cycle, so its clock pin must not lag the flops that capture
# the data. Each pin with less than the lead below moves up the tree to the input of its driver,
# one stage at a time, wherever that net has room under the fanout limit of eight.
global block
set block [ord::get_db_block]
set least_lead 0.1
set fanout_limit 8

# Return the flops that a net reaches through buffers and inverters
proc capture_flops {net} {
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
        lappend flops [$inst getName]
      } elseif { [regexp {^sg13g2_(buf|inv)_} $cell] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend todo [$output getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $flops]
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

# Return the input net of the buffer that drives a net, or NULL at the root or behind other cells
proc net_above {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      if { [regexp {^sg13g2_buf_} [[$driver getMaster] getName]] } {
        return [[$driver findITerm A] getNet]
      }
    }
  }
  return "NULL"
}

# Find the lead of each SRAM clock pin over its earliest capture flop
proc clock_lead {pin flops} {
  set macro [get_property [get_pins $pin] arrival_max_rise]
  set earliest inf
  foreach flop $flops {
    set earliest [expr {min($earliest, [get_property [get_pins $flop/CLK] arrival_max_rise])}]
  }
  expr {$earliest - $macro}
}

set moved 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach port {A B} {
    set clock_pin [$inst findITerm ${port}_CLK]
    if { $clock_pin eq "NULL" } {
      continue
    }
    set flops {}
    foreach iterm [$inst getITerms] {
      if { [string match "${port}_DOUT*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" } {
        lappend flops {*}[capture_flops [$iterm getNet]]
      }
    }
    if { ![llength $flops] } {
      continue
    }
    set pin [$inst getName]/${port}_CLK
    set lead [clock_lead $pin $flops]
    set start $lead
    while { $lead < $least_lead } {

      # Climb past parent nets that are full until one has room
      set target [net_above [$clock_pin getNet]]
      while { $target ne "NULL" && [load_count $target] >= $fanout_limit } {
        set target [net_above $target]
      }
      if { $target eq "NULL" } {
        utl::warn FLW 951 [format "macro clocks: %s keeps a lead of %.3f ns, no net above has room" $pin $lead]
        break
      }
      $clock_pin disconnect
      $clock_pin connect $target
      incr moved
      estimate_parasitics -placement
      set lead [clock_lead $pin $flops]
    }
    utl::info FLW 950 [format "macro clocks: %-32s lead %+.3f ns, now %+.3f ns" $pin $start $lead]
  }
}
utl::info FLW 952 "macro clocks: $moved moves up the tree"
