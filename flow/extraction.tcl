# Extraction settings of sign-off

set ::extraction_folder [file dirname [file normalize [info script]]]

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

# Extract the session's layout with OpenROAD's extractor, as the sign-off does
# The layout tool's own extraction reads 0.6% to 12% more capacitance a net than the sign-off's, and
# up to 0.12 ns more delay on the slowest paths, and none of its options closes that. The layout goes
# over as DEF, with the technology and cell LEFs and the kit's LEF of each macro that it places. Each
# corner's file is written as PREFIX_CORNER.spef.
proc extract_with_openroad {prefix corners count_fill} {
  set def $prefix.def
  write_def $def

  # Find the LEFs of the layout
  set lefs [list $::env(TECH_LEF) [file join [file dirname $::env(TECH_LEF)] sg13g2_stdcell.lef]]
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      dict set macros [[$inst getMaster] getName] 1
    }
  }
  foreach macro [dict keys $macros] {
    set lef [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lef $macro.lef]
    if { ![file exists $lef] } {
      error "extraction: no LEF of macro $macro at $lef"
    }
    lappend lefs $lef
  }

  # Run the extractor
  set ::env(LEF_FILES) $lefs
  set ::env(DEF_FILE) $def
  set ::env(COUNT_FILL) $count_fill
  set ::env(SPEF_PREFIX) $prefix
  set ::env(CORNERS) $corners
  set log $prefix.log
  if { [catch {exec openroad -no_splash -threads [thread_count] -exit \
                 [file join $::extraction_folder rcx_parasitics.tcl] >& $log} message] } {
    error "extraction: OpenROAD's extractor failed, see $log"
  }
  foreach corner $corners {
    if { ![file exists ${prefix}_$corner.spef] } {
      error "extraction: OpenROAD's extractor wrote no ${prefix}_$corner.spef, see $log"
    }
  }
  file delete $def
  utl::info FLW 972 "extraction: OpenROAD's extractor wrote $prefix at $corners, fill counted $count_fill"
}
