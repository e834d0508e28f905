# Guard-band overhead and revision of the respin

# Read the base layout
read_db $::env(RESPIN_START)
source [file join [file dirname [info script]] respin_edits.tcl]

# Take out the base's metal fill
# The changes are routed as on the unfilled layout, and the fill stage fills the respin again after them.
set fill_shapes 0
foreach fill [[ord::get_db_block] getFills] {
  odb::dbFill_destroy $fill
  incr fill_shapes
}
puts "respin: $fill_shapes fill shapes of the base taken out"

# Overhead from 0 to 20 bytes
# Each bit of the ECO constant drives one bit of the kept register u_queue.overhead_q.
set overhead 20
puts "respin: guard-band overhead to $overhead bytes"
foreach {bit flop} [register_bits u_queue.overhead_q] {
  set data [$flop findITerm D]
  set tie [[net_driver [$data getNet]] getInst]
  set base [string equal [[$tie getMaster] getName] sg13g2_tiehi]
  if { ![string match "sg13g2_tie*" [[$tie getMaster] getName]] } {
    utl::error FLW 984 "respin: overhead bit $bit is driven by [$tie getName], not by a tie"
  }
  set target [expr {($overhead >> $bit) & 1}]
  if { $base != $target } {
    set tie_name [expr {$target ? "u_queue.u_overhead.u_high" : "u_queue.u_overhead.u_low"}]
    rewire $data [tie_net_near $data $tie_name $target] "overhead bit $bit to $target"
  }
}

# Revision from the base's value to 0x02
# The revision's ties feed the register read multiplexer. A tie's load that reaches one
# bit is that bit's entry; a gate that several bits share (an AND with the read select) is split at its
# outputs, each bit's pin taking what the gate gives with the other tie.
set revision 0x02
puts "respin: revision to $revision"
array unset entry
foreach {tie_name value} {u_regfile.u_revision.u_high 1 u_regfile.u_revision.u_low 0} {
  set tie_net [[cell_output [find_cell $tie_name]] getNet]
  foreach load [$tie_net getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set bits [reached_bits $load $read_registers]
    if { [llength $bits] == 1 } {
      set entry([lindex $bits 0]) [list $load $value {}]
      continue
    }

    # Split a shared gate at its outputs
    set gate [$load getInst]
    set other "NULL"
    foreach input [$gate getITerms] {
      if { [$input isInputSignal] && $input ne $load } {
        set other [$input getNet]
      }
    }
    set kind [[$gate getMaster] getName]
    if { [string match "sg13g2_and2_*" $kind] } {
      set flipped [expr {$value ? "low" : $other}]
    } elseif { [string match "sg13g2_or2_*" $kind] } {
      set flipped [expr {$value ? $other : "high"}]
    } else {
      utl::error FLW 985 "respin: revision tie $tie_name feeds $kind [$gate getName], which the script does not split"
    }
    foreach output_load [[[cell_output $gate] getNet] getITerms] {
      if { ![$output_load isInputSignal] } {
        continue
      }
      set bits [reached_bits $output_load $read_registers]
      if { [llength $bits] != 1 } {
        utl::error FLW 986 "respin: [[$output_load getInst] getName] reaches revision bits $bits"
      }
      set entry([lindex $bits 0]) [list $output_load $value $flipped]
    }
  }
}
for {set bit 0} {$bit < 8} {incr bit} {
  if { ![info exists entry($bit)] } {
    utl::error FLW 987 "respin: revision bit $bit reaches no tie of u_regfile.u_revision"
  }
  lassign $entry($bit) pin base flipped
  set target [expr {($revision >> $bit) & 1}]
  if { $base == $target } {
    continue
  }
  if { $flipped eq "" || $flipped in {low high} } {
    set tie_name [expr {$target ? "u_regfile.u_revision.u_high" : "u_regfile.u_revision.u_low"}]
    rewire $pin [tie_net_near $pin $tie_name $target] "revision bit $bit to $target"
  } else {
    rewire $pin $flipped "revision bit $bit to $target, the shared gate's other input"
  }
}

# Route and write the layout
route_edits
write_edits $::env(RESPIN_RESULT) $::env(RESPIN_CELLS)
