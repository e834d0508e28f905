# Placed design checks

# Constraints that match nothing, unconstrained endpoints, illegal macros and open supplies fail the
# flow. DESIGN_ODB names the database, SDC_FILE the constraints of one mode, LIB_FILES the views.
set faults 0
proc fault {text} {
  incr ::faults
  puts "check placed: FAIL $text"
}

# Views and layout
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count queries that find nothing while the constraints are read
# Each of OpenSTA's queries is wrapped for the reading of the file only; quiet ones are its own lookups.
set unmatched 0
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::plain_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::plain_QUERY {*}$args]
    if { ![llength $found] && "-quiet" ni $args } {
      incr ::unmatched
      puts "check placed: FAIL QUERY $args matches nothing"
    }
    return $found
  }]
}

# Read the mode's constraints and look for endpoints without a check
set sdc $::env(SDC_FILE)
set report $::env(CHECK_DIR)/check_setup_[file rootname [file tail $sdc]].txt
puts "check placed: reading $sdc"
read_sdc $sdc
check_setup -verbose -unconstrained_endpoints > $report
set text [read [set channel [open $report]]]
close $channel
if { [regexp {There are (\d+) unconstrained endpoints} $text -> count] } {
  fault "$count unconstrained endpoints under [file tail $sdc]"
  puts $text
}
foreach query $queries {
  rename ::$query {}
  rename ::plain_$query ::$query
}
if { $unmatched } {
  fault "$unmatched constraint queries match nothing"
}

# Macros: fixed, inside the core, on the grid, apart from each other, in a planned orientation
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] != 10 } {
  fault "[llength $macros] macros, not 10"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fault "$name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fault "$name lies outside the core"
  }
  if { $x % $grid || $y % $grid } {
    fault "$name is off the manufacturing grid"
  }
  if { [$inst getOrient] ni {R0 MX} } {
    fault "$name is turned [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$other getName] > $name && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] \
           && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax] } {
      fault "$name overlaps [$other getName]"
    }
  }
}

# Cells: legal places
if { [catch {check_placement -verbose} message] } {
  fault "check_placement: $message"
}

# Supplies: every supply pin on its net, and both nets whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      fault "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if { [catch {check_power_grid -net $net} message] } {
    fault "check_power_grid $net: $message"
  }
}

# Verdict
if { $faults } {
  puts "check placed: $faults faults"
  exit 1
}
puts "check placed: PASS"
