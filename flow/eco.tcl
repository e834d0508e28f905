# ECO on the routed layout

# Load the repaired route
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_repair.odb 5_1_grt.sdc
source [file join [file dirname [info script]] extraction.tcl]
set_lef_via_resistance $::env(TECH_LEF)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set folder $::env(OBJECTS_DIR)/eco
file mkdir $folder

# Extract as sign-off does and give each scene its corner's parasitics
# A scene takes its file by read_spef -corner, which replaces what the scene had. A file read by
# name into a scene is not replaced by a later read under that name.
set scene_corners [dict create slow slow fast fast]
proc read_signoff_parasitics {name} {
  global folder corner_capacitance
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $folder/$name.spef
  foreach corner {slow fast} {
    write_corner_spef $folder/$name.spef [dict get $corner_capacitance $corner] $folder/${name}_$corner.spef
  }
  annotate $name
}

proc annotate {name} {
  global folder scene_corners
  dict for {scene corner} $scene_corners {
    read_spef -corner $scene $folder/${name}_$corner.spef
  }
}

# Time every scene and count the broken limits
# Returns the worst setup and hold slack over the scenes and the count of slew and capacitance misses.
proc measure {stage} {
  set line "eco: $stage"
  set setup ""
  set hold ""
  foreach scene {slow fast shift_slow shift_fast} {
    foreach {side name} {max setup min hold} {
      with_output_to_variable text { report_checks -path_delay $side -scenes $scene -format slack_only -digits 3 }
      set worst ""
      foreach row [split $text \n] {
        set slack [lindex $row end]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} { set worst $slack }
      }
      if {$worst eq ""} {
        error "eco: no $name slack found for scene $scene"
      }
      append line " $scene $name $worst"
      if {[set $name] eq "" || $worst < [set $name]} { set $name $worst }
    }
  }
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  append line " slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"
  utl::info FLW 980 $line
  set stream [open $::env(ECO_REPORT) a]
  puts $stream $line
  close $stream
  list $setup $hold $limits
}

# Record each net's pins and where their cells stand
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set entry {}
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      lappend entry [$inst getName] [[$pin getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}

# Time both modes at both corners
read_signoff_parasitics step0
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
dict set scene_corners shift_slow slow
dict set scene_corners shift_fast fast
annotate step0
read_sdc -mode shift $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_mode func
set figures [measure before]

# Repair in steps, each routed, extracted and timed, and kept only if it gains
# Each step mends one kind of miss and may not cost more than 20 ps of worst setup or 5 ps of
# worst hold, or add a limit miss; slack above 0, or for hold above the margin, is not counted as
# lost. Cells that the step leaves as they are stay LOCKED while the new and resized ones are
# legalized, so that the router redoes only the wires of nets whose pins changed.
set steps {}
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  lappend steps setup hold limits
}
set drc_report $::env(REPORTS_DIR)/5_2_eco_drc.rpt
set number 0
set undone {}
foreach step $steps {
  incr number
  lassign $figures setup hold limits
  if {($step eq "hold" && $hold >= $::env(ECO_HOLD_MARGIN)) || ($step eq "setup" && $setup >= 0)
      || ($step eq "limits" && $limits == 0)} {
    utl::info FLW 982 "eco: step $number, $step, nothing to mend"
    continue
  }
  if {$step in $undone} {
    utl::info FLW 987 "eco: step $number, $step, taken back before on this layout"
    continue
  }
  begin_trial
  set before [net_pins]
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Mend the misses of this step
  global_route -start_incremental
  switch $step {
    hold { repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves -skip_placing_again }
    setup { repair_timing -setup -skip_cell_moves -skip_placing_again }
    limits { repair_design }
  }

  # Legalize the new and resized cells alone
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Drop the wires of nets whose pins changed, then route them again
  set changed 0
  dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  set added [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $masters]}]
  utl::info FLW 981 "eco: step $number, $step, $added cells added, $changed nets to route again"
  global_route -end_incremental
  file delete $drc_report
  detailed_route -output_drc $drc_report -verbose 1

  # Repair antennas that the new wires break
  set tries 0
  while {[check_antennas] && $tries < 3} {
    repair_antennas
    file delete $drc_report
    detailed_route -output_drc $drc_report -verbose 1
    incr tries
  }

  # Take back a step whose route is not clean
  # Extraction refuses a layout with shorts, so such a step is undone before it is timed.
  if {[file size $drc_report] > 0 || [check_antennas]} {
    end_trial -undo
    lappend undone $step
    utl::info FLW 984 "eco: step $number, $step, taken back (route clean 0)"
    continue
  }

  # Time the step on fresh parasitics and keep it only if it gains
  read_signoff_parasitics step$number
  set result [measure "step $number, $step"]
  lassign $result new_setup new_hold new_limits
  set clean [expr {[file size $drc_report] == 0 && ![check_antennas]}]
  set gain [switch $step {
    hold { expr {$new_hold > $hold} }
    setup { expr {$new_setup > $setup} }
    limits { expr {$new_limits < $limits} }
  }]
  if {$clean && $gain && $new_setup >= min($setup, 0) - 0.02 && $new_hold >= min($hold, $::env(ECO_HOLD_MARGIN)) - 0.005
      && $new_limits <= $limits} {
    end_trial -keep
    set figures $result
    set undone {}
    utl::info FLW 983 "eco: step $number, $step, kept"
  } else {
    end_trial -undo
    lappend undone $step
    utl::info FLW 984 "eco: step $number, $step, taken back (route clean $clean)"
  }
}

# Check the route and write the layout for fill
file delete $drc_report
detailed_route -check_only -output_drc $drc_report
set violations 0
if {[file size $drc_report] > 0} {
  set stream [open $drc_report]
  set violations [expr {max(1, [regexp -all {violation type} [read $stream]])}]
  close $stream
}
utl::info FLW 985 "eco: route violations $violations"
lassign $figures setup hold limits
utl::info FLW 986 "eco: after, worst setup $setup, worst hold $hold, limit misses $limits"
write_db $::env(RESULTS_DIR)/5_2_route.odb
