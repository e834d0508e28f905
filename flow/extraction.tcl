# Extraction settings of sign-off

# Sign-off's capacitance at each corner
# Sign-off extracts once with the platform's rules and scales every capacitance by 1.12 at the slow
# corner and by 0.88 at the fast one. Resistance is not scaled.
set corner_capacitance [dict create slow 1.12 fast 0.88]

# Give each via layer the resistance of the technology LEF
# The platform's layer settings, which every step sources, leave each via at a tenth of the LEF's
# resistance (2 ohms against 20). Extraction takes the value from the database, and sign-off
# takes the LEF's, so the flow read its slack up to 0.12 ns better at the slow corner and hold
# up to 0.1 ns better at the fast one.
proc set_lef_via_resistance {lef} {
  set tech [ord::get_db_tech]
  set layer ""
  set changed {}
  set stream [open $lef]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set found [$tech findLayer $layer]
      if {$found ne "NULL" && [$found getType] eq "CUT"} {
        $found setResistance $ohms
        lappend changed "$layer $ohms"
      }
    }
  }
  close $stream
  if {![llength $changed]} {
    error "extraction: no via resistance found in $lef"
  }
  utl::info FLW 970 "extraction: via resistance from the LEF, [join $changed {, }] ohms"
}

# Write a copy of the extraction rules with every capacitance scaled
# Each table row holds distance, coupling and fringe capacitance and resistance, except under
# RESOVER, whose rows hold resistance alone.
proc write_scaled_rules {rules factor file} {
  set input [open $rules]
  set output [open $file w]
  set table ""
  set scaled 0
  while {[gets $input line] >= 0} {
    if {[regexp {^Metal\s+\d+\s+(\S+)} $line -> table]} {
    } elseif {$table ne "RESOVER" && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
      lassign $line distance coupling fringe resistance
      set line [format "%s %g %g %s" $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
      incr scaled
    }
    puts $output $line
  }
  close $input
  close $output
  if {!$scaled} {
    error "extraction: no capacitance rows found in $rules"
  }
  utl::info FLW 971 "extraction: $scaled rows of $rules scaled by $factor"
}

# Write a copy of a SPEF file with its capacitance unit scaled
proc write_corner_spef {spef factor file} {
  set input [open $spef]
  set output [open $file w]
  fconfigure $input -translation binary -buffersize 4000000
  fconfigure $output -translation binary -buffersize 4000000
  set found 0
  while {!$found && [gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $factor}] $unit"
      set found 1
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  if {!$found} {
    error "extraction: no C_UNIT line in $spef"
  }
}
