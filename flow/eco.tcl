# ECO on the filled layout

# Load the filled layout with the sign-off's cells at both corners
# The repair runs after the metal fill, so that every step is timed on wires that count the fill
# as the hand-off views do. A step takes the fill out, routes its nets and lays the fill again.
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_0_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] rcx_extraction.tcl]
source [file join [file dirname [info script]] timing_settings.tcl]
source [file join [file dirname [info script]] fill_layers.tcl]
set_lef_via_resistance $::env(TECH_LEF)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set folder $::env(OBJECTS_DIR)/eco
file mkdir $folder

# Record the fill as laid, for the count of changed shapes at the end
proc fill_shapes {block} {
  set shapes {}
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    lappend shapes "[[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
  }
  return $shapes
}
set first_fill [fill_shapes $block]

# Extract as the sign-off does, with the fill, and give each scene its corner's parasitics
# A scene takes its file by read_spef -corner, which replaces what the scene had.
proc read_signoff_parasitics {name} {
  global folder
  extract_with_openroad $folder/$name {slow fast} 1
  file delete $folder/${name}_typ.spef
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
  foreach scene $::timing_scenes {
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
  if {$limits} {
    report_check_types -max_slew -max_capacitance -violators
  }
  set stream [open $::env(ECO_REPORT) a]
  puts $stream $line
  close $stream
  list $setup $hold $limits
}

# Box around the pins of a net, widened by FILL_REACH on each side, for the count of changed fill
proc reach_box {net} {
  global block
  set reach [expr {$::env(FILL_REACH) * [$block getDefUnits]}]
  set box ""
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    if {$box eq ""} {
      set box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    } else {
      set box [list [expr {min([lindex $box 0], [$pin xMin])}] [expr {min([lindex $box 1], [$pin yMin])}] \
        [expr {max([lindex $box 2], [$pin xMax])}] [expr {max([lindex $box 3], [$pin yMax])}]]
    }
  }
  if {$box eq ""} {
    return {}
  }
  list [list [expr {[lindex $box 0] - $reach}] [expr {[lindex $box 1] - $reach}] \
    [expr {[lindex $box 2] + $reach}] [expr {[lindex $box 3] + $reach}]]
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

# Name a pin of the timer by its instance and terminal
proc timer_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  get_pins [string map {[ \\[ ] \\]} $name]
}

# BIST flops that drive macro pins and miss the slack that the BIST distribution must keep
proc late_bist_flops {} {
  global block
  set late {}
  foreach inst [$block getInsts] {
    if {![string match "u_bist.macro_*" [$inst getName]] || [$inst findITerm Q] eq "NULL"} continue
    set slack [get_property [timer_pin [$inst findITerm Q]] slack_max]
    if {[string is double -strict $slack] && $slack < $::env(BIST_TREE_SLACK)} {
      lappend late $inst
    }
  }
  return $late
}

# Build the BIST distribution of one flop anew from where its macros sit
# The repair buffers a long net from its driver outwards, and one wdata bit that crosses the die
# from the BIST unit in the north-east came out as a chain of eleven small inverters and buffers
# with 90 to 260 fF each. Here each macro gets a buffer at its BIST pins, and the macros are taken
# in groups whose pins lie within BIST_GROUP_REACH of each other across the die. A trunk of large
# buffers runs from the flop through one hub in each group, nearest first, and each hub drives the
# next hub and its own group's buffers, so that no trunk wire spans more than the gap between two
# groups. Other loads of the flop stay on its own net.
proc plan_bist_tree {flop} {
  global block
  set dbu [$block getDefUnits]
  set root [[$flop findITerm Q] getNet]

  # Walk the tree of buffers and inverters behind the flop
  set cells {}
  set nets {}
  set sinks {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> kind]} {
        lappend cells $inst
        set next [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
        lappend nets $next
        lappend queue [list $next [expr {$kind eq "inv" ? !$parity : $parity}]]
      } else {
        lappend sinks [list $iterm $parity]
      }
    }
  }

  # Refuse a tree that inverts on the way to a load
  foreach sink $sinks {
    lassign $sink iterm parity
    if {$parity} {
      error "eco: [[$iterm getInst] getName] lies behind an odd number of inverters from [$flop getName]"
    }
  }

  # Hang every load on the flop's net and remove the old tree
  # The old wires' reach is noted first, for the count of changed fill.
  foreach net [concat [list $root] $nets] {
    lappend ::step_boxes {*}[reach_box $net]
  }
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    if {[$iterm getNet] ne $root} {
      $iterm disconnect
      $iterm connect $root
    }
  }
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }

  # Give each macro a buffer just outside its edge at the pins
  set groups [dict create]
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend groups [[$iterm getInst] getName] $iterm
    }
  }
  set sites {}
  dict for {macro iterms} $groups {
    set box [[$block findInst $macro] getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach iterm $iterms {
      set pin_box [$iterm getBBox]
      set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      lappend pins [timer_pin $iterm]
    }
    set x [expr {$sum_x / [llength $iterms] / $dbu}]
    set y [expr {$sum_y / [llength $iterms] / $dbu}]
    if {$y - [$box yMin] / double($dbu) < [$box yMax] / double($dbu) - $y} {
      set y [expr {[$box yMin] / double($dbu) - 4.0}]
    } else {
      set y [expr {[$box yMax] / double($dbu) + 4.0}]
    }
    set buffer [insert_buffer -buffer_cell $::env(BIST_MACRO_CELL) -load_pins $pins -location [list $x $y] \
      -buffer_name bist_macro -net_name bist_macro]
    lappend sites [list $x $y [get_pins [$buffer getName]/A]]
  }

  # Group the macro buffers across the die
  set columns {}
  foreach site [lsort -real -index 0 $sites] {
    if {[llength $columns] && [lindex $site 0] - [lindex $columns end 0 0] <= $::env(BIST_GROUP_REACH)} {
      lset columns end [concat [lindex $columns end] [list $site]]
    } else {
      lappend columns [list $site]
    }
  }

  # Place each group's hub at the buffer nearest the group's middle
  lassign [$flop getLocation] flop_x flop_y
  set flop_x [expr {$flop_x / double($dbu)}]
  set flop_y [expr {$flop_y / double($dbu)}]
  set hubs {}
  foreach column $columns {
    set mean_x 0.0
    set mean_y 0.0
    foreach site $column {
      set mean_x [expr {$mean_x + [lindex $site 0] / [llength $column]}]
      set mean_y [expr {$mean_y + [lindex $site 1] / [llength $column]}]
    }
    set best ""
    foreach site $column {
      set distance [expr {abs([lindex $site 0] - $mean_x) + abs([lindex $site 1] - $mean_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set hub_x [lindex $site 0]
        set hub_y [lindex $site 1]
      }
    }
    set reach [expr {abs($hub_x - $flop_x) + abs($hub_y - $flop_y)}]
    lappend hubs [list $reach $hub_x $hub_y [lmap site $column {lindex $site 2}]]
  }

  # Chain the hubs from the farthest, each driving the next one out and its group
  set next {}
  foreach hub [lsort -real -decreasing -index 0 $hubs] {
    lassign $hub reach x y pins
    set buffer [insert_buffer -buffer_cell $::env(BIST_TRUNK_CELL) -load_pins [concat $pins $next] -location [list $x $y] \
      -buffer_name bist_hub -net_name bist_trunk]
    set next [list [get_pins [$buffer getName]/A]]
  }

  # Drive the trunk from a buffer beside the flop
  insert_buffer -buffer_cell $::env(BIST_TRUNK_CELL) -load_pins $next -location [list $flop_x $flop_y] \
    -buffer_name bist_root -net_name bist_trunk
  utl::info FLW 988 "eco: BIST tree of [$flop getName] built anew, [llength $cells] cells removed,\
    [expr {[llength $sites] + [llength $hubs] + 1}] placed in [llength $hubs] groups"
}

# Walk a clock net back through buffers to the first cell that is not one
# Returns the root's name and the number of buffers passed, or nothing when an inverter or a port
# without a driver is met.
proc clock_root {net} {
  set depth 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]]} {
        return [list [[lindex [$net getBTerms] 0] getName] $depth]
      }
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_inv*" $master]} {
      return {}
    }
    if {![string match "sg13g2_buf*" $master]} {
      return [list [$inst getName] $depth]
    }
    incr depth
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
}

# Centre of a pin of a placed cell
proc pin_centre {pin} {
  set box [$pin getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock pins more than CLOCK_REACH from the buffer of a leaf net whose wire passes CLOCK_WIRE
# The tree was built on the placement, where a leaf buffer in the north strip served flops below the
# link and free-cell macros. Routed round the macros, such leaves ran 0.9 to 1.4 mm, broke the clock
# slew limit and made a time-of-day register's clock 0.6 ns late. Returns pairs of pin and leaf net.
proc far_clock_pins {} {
  global block
  set dbu [$block getDefUnits]
  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    if {[[$net getWire] getLength] <= $::env(CLOCK_WIRE) * $dbu} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match "sg13g2_buf*" [[[$driver getInst] getMaster] getName]]} continue
    lassign [pin_centre $driver] x y
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] || [string match "sg13g2_buf*" [[[$pin getInst] getMaster] getName]]} continue
      lassign [pin_centre $pin] pin_x pin_y
      if {abs($pin_x - $x) + abs($pin_y - $y) > $::env(CLOCK_REACH) * $dbu} {
        lappend far [list $pin $net]
      }
    }
  }
  return $far
}

# Move each far clock pin to the nearest leaf of the same root at the same depth
# A leaf buffer left without a load is removed.
proc move_far_clock_pins {far} {
  global block
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match "sg13g2_buf*" [[[$driver getInst] getMaster] getName]]} continue
    set sinks 0
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal] && ![string match "sg13g2_buf*" [[[$pin getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {!$sinks} continue
    set root [clock_root $net]
    if {![llength $root]} continue
    lassign [pin_centre $driver] x y
    lappend leaves [list [$net getName] $root $x $y]
  }
  set moved 0
  foreach entry $far {
    lassign $entry pin net
    if {[$pin getNet] ne $net} continue
    set root [clock_root $net]
    if {![llength $root]} continue
    lassign [pin_centre $pin] pin_x pin_y
    set best ""
    foreach leaf $leaves {
      lassign $leaf leaf_net leaf_root x y
      if {$leaf_net eq [$net getName] || $leaf_root ne $root || [$block findNet $leaf_net] eq "NULL"} continue
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $leaf_net $distance]
      }
    }
    if {$best eq "" || [lindex $best 1] > $::env(CLOCK_REACH) * [$block getDefUnits]} continue
    $pin disconnect
    $pin connect [$block findNet [lindex $best 0]]
    incr moved
    if {[llength [$net getITerms]] == 1} {
      set buffer [[$net getFirstOutput] getInst]
      [$buffer findITerm A] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }
  utl::info FLW 994 "eco: [llength $far] clock pins far from their leaf buffer, $moved moved to a nearer leaf"
}

# Endpoints that keep less than the hold margin at the fast corner, with setup room for a delay cell
# These are the register port's scan hops and input ports in the rows between the north edge and
# the macros. A repair of hold at large added 43 buffers and resized 20 cells there, and its route
# did not come out clean, so each endpoint gets one cell on its own pin instead. Those rows hold no
# free stretch of eight sites for a delay cell, which then lands 400 um away, so the cell is the
# narrowest buffer, which fits the gaps of the fill cells nearby.
proc late_hold_pins {} {
  set pins [dict create]
  foreach path_end [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 10000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -scenes $::timing_scenes] {
    set pin [$path_end endpoint]
    set setup [get_property $pin slack_max]
    if {[string is double -strict $setup] && $setup > $::env(HOLD_SETUP_ROOM)} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  return [dict values $pins]
}

# Put a delay cell in front of each pin, beside its register
proc delay_hold_pins {pins} {
  global block
  set dbu [$block getDefUnits]
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    insert_buffer -buffer_cell $::env(HOLD_DELAY_CELL) -load_pins [list $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name hold_delay -net_name hold_delay
  }
  utl::info FLW 991 "eco: [llength $pins] delay cells put on pins that miss the hold margin"
}

# Pins within LIMIT_MARGIN percent of their slew or capacitance limit in any scene
# Returns pairs of kind and pin name.
proc near_limit_pins {} {
  global scene_corners
  set found [dict create]
  foreach scene [dict keys $scene_corners] {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_count 5000 -scenes $scene }
    set kind ""
    foreach line [split $text \n] {
      if {[regexp {^max (slew|capacitance)} $line -> kind]} continue
      if {$kind ne "" && [regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin limit slack]
          && $slack < $limit * $::env(LIMIT_MARGIN) / 100.0} {
        dict set found "$kind $pin" 1
      }
    }
  }
  return [dict keys $found]
}

# Give each cell that drives such a pin the next larger size of its kind
# The repair of the limits at large buffered nets across the die and cost 1.8 ns of setup.
proc upsize_limit_drivers {pins} {
  set drivers [dict create]
  foreach entry $pins {
    lassign $entry kind name
    set pin [get_pins $name]
    if {[get_property $pin direction] eq "output"} {
      dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
    } else {
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  set resized 0
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
    set master [get_name [get_lib_cells -of_objects $cell]]
    if {![regexp {^(sg13g2_.*)_([0-9]+)$} $master -> kind size]} continue
    set larger ""
    foreach candidate [get_lib_cells ${kind}_*] {
      set candidate_name [get_name $candidate]
      if {[regexp "^${kind}_(\[0-9\]+)\$" $candidate_name -> candidate_size] && $candidate_size > $size
          && ($larger eq "" || $candidate_size < [lindex $larger 0]) && [lsearch -glob $::env(DONT_USE_CELLS) $candidate_name] < 0} {
        set larger [list $candidate_size $candidate_name]
      }
    }
    if {$larger eq ""} continue
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    lappend ::upsized [list $name $master $x $y]
    replace_cell $cell [lindex $larger 1]
    incr resized
  }
  utl::info FLW 992 "eco: [llength $pins] pins near their limits, $resized drivers made larger"
}

# Give back its size and place to each larger driver that legalization moved away
# The rows round long nets are full, and a driver moved 500 um from its pins put 0.17 pF on the
# output of a macro. Returns the number of drivers put back.
proc restore_moved_drivers {} {
  global block
  set reach [expr {$::env(LIMIT_MOVE) * [$block getDefUnits]}]
  set restored 0
  foreach entry $::upsized {
    lassign $entry name master x y
    set inst [$block findInst $name]
    lassign [$inst getLocation] new_x new_y
    if {abs($new_x - $x) + abs($new_y - $y) > $reach} {
      replace_cell [get_cells $name] $master
      $inst setLocation $x $y
      incr restored
    }
  }
  utl::info FLW 993 "eco: $restored drivers moved more than $::env(LIMIT_MOVE) um, put back as they were"
  return $restored
}

# Count the cells other than fill cells
proc logic_cells {} {
  global block
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
      incr count
    }
  }
  return $count
}

# Check that a step taken back left the fill as it was
proc check_fill {count number} {
  global block
  if {[llength [$block getFills]] != $count} {
    error "eco: the layout holds [llength [$block getFills]] fill shapes after step $number, where it held $count"
  }
}

# Time each mode at each corner in a mode of its own
# Each file holds the mode as read at that corner alone, with the port budgets counted from the
# register that the sign-off takes there, and the output budgets as plain numbers. Read with two
# corners in one mode, the output paths came out up to 0.19 ns below the sign-off.
set ::clock_tree_built 1
set scene_corners [dict create]
foreach mode {func shift} {
  foreach corner {slow fast} {
    set scene ${mode}_$corner
    read_sdc -mode $scene $::env(ECO_CONSTRAINTS)/vqm_$scene.sdc
    define_scene $scene -mode $scene -liberty $::env([string toupper $corner]_LIB_FILES)
    dict set scene_corners $scene $corner
  }
}
set timing_scenes [dict keys $scene_corners]

# Judge the limits also on nets that a mode holds constant
# Case analysis stops the timer at scan_en and scan_mode, so their buffer trees get no slew in either
# mode, while the sign-off holds every pin to its limit. A scene of the functional constraints without
# case analysis counts those pins among the limits, and no step times setup or hold in it.
set free_sdc $folder/vqm_limits_slow.sdc
set stream [open $::env(ECO_CONSTRAINTS)/vqm_func_slow.sdc]
set lines [split [read $stream] \n]
close $stream
set stream [open $free_sdc w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_case_analysis\s}] \n]
close $stream
read_sdc -mode limits_slow $free_sdc
define_scene limits_slow -mode limits_slow -liberty $::env(SLOW_LIB_FILES)
dict set scene_corners limits_slow slow
read_signoff_parasitics step0
set figures [measure before]

# Repair in steps, each routed, filled, extracted and timed, and kept only if it gains
# The BIST distribution comes first, then the drivers of pins near their slew or capacitance limit,
# setup and hold in rounds. Each step mends one kind of miss and may not cost more than 20 ps
# of worst setup or 5 ps of worst hold, or add a limit miss; slack above the step's margin is not
# counted as lost. Cells that the step leaves as they are
# stay LOCKED while the new and resized ones are legalized, so that the router redoes only the wires
# of nets whose pins changed.
set steps {clock bist}
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  lappend steps limits setup hold
}
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
set touched {}
set boxes {}
set number 0
set undone {}
foreach step $steps {
  incr number
  lassign $figures setup hold limits
  set late_flops [expr {$step eq "bist" ? [late_bist_flops] : {}}]
  set far_pins [expr {$step eq "clock" ? [far_clock_pins] : {}}]
  set late_pins [expr {$step eq "hold" && $hold < $::env(ECO_HOLD_MARGIN) ? [late_hold_pins] : {}}]
  set near_pins [expr {$step eq "limits" ? [near_limit_pins] : {}}]
  if {($step eq "hold" && ![llength $late_pins]) || ($step eq "setup" && $setup >= $::env(ECO_SETUP_MARGIN))
      || ($step eq "limits" && ![llength $near_pins]) || ($step eq "bist" && ![llength $late_flops])
      || ($step eq "clock" && ![llength $far_pins])} {
    utl::info FLW 982 "eco: step $number, $step, nothing to mend"
    continue
  }
  if {$step in $undone} {
    utl::info FLW 987 "eco: step $number, $step, taken back before on this layout"
    continue
  }
  begin_trial
  set step_boxes {}
  set fill_count [llength [$block getFills]]
  set before [net_pins]
  set masters [dict create]
  set ::upsized {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set cells [logic_cells]

  # Mend the misses of this step, with the fill cells out of the way
  remove_fillers
  global_route -start_incremental
  switch $step {
    bist {
      foreach flop $late_flops {
        plan_bist_tree $flop
      }
    }
    clock { move_far_clock_pins $far_pins }
    hold { delay_hold_pins $late_pins }
    setup { repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again }
    limits { upsize_limit_drivers $near_pins }
  }

  # Legalize the new and resized cells alone
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  if {$step eq "limits" && [restore_moved_drivers]} {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $::env(FILL_CELLS)

  # Take the fill out, so that the router sees the wires alone
  remove_metal_fill $block

  # Drop the wires of nets whose pins changed, then route them again
  set changed {}
  dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend changed $name
    lappend step_boxes {*}[reach_box [$block findNet $name]]
  }
  set added [expr {[logic_cells] - $cells}]
  utl::info FLW 981 "eco: step $number, $step, $added cells added, [llength $changed] nets to route again"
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
    check_fill $fill_count $number
    lappend undone $step
    utl::info FLW 984 "eco: step $number, $step, taken back (route clean 0)"
    continue
  }

  # Lay the fill again around the new wires
  lay_metal_fill $block $::env(FILL_COLUMN_RULES) $::env(FILL_RULES)

  # Time the step on fresh parasitics and keep it only if it gains
  read_signoff_parasitics step$number
  set result [measure "step $number, $step"]
  lassign $result new_setup new_hold new_limits
  set gain [switch $step {
    bist { expr {$new_setup > $setup} }
    clock { expr {[llength [far_clock_pins]] < [llength $far_pins]} }
    hold { expr {$new_hold > $hold} }
    setup { expr {$new_setup > $setup} }
    limits { expr {$new_limits < $limits || ($new_limits == 0 && [llength [near_limit_pins]] < [llength $near_pins])} }
  }]
  if {$gain && $new_setup >= min($setup, $::env(ECO_SETUP_MARGIN)) - 0.02
      && $new_hold >= min($hold, $::env(ECO_HOLD_MARGIN)) - 0.005 && $new_limits <= $limits} {
    end_trial -keep
    lappend touched {*}$changed
    lappend boxes {*}$step_boxes
    set figures $result
    set undone {}
    utl::info FLW 983 "eco: step $number, $step, kept"
  } else {
    end_trial -undo
    check_fill $fill_count $number
    lappend undone $step
    utl::info FLW 984 "eco: step $number, $step, taken back"
  }
}
check_placement
global_connect

# Count the fill shapes that the steps changed, and those outside the reach of the changed nets
# The reach of a net is the box around its pins, widened by FILL_REACH, before and after the change.
proc outside {shape boxes} {
  lassign $shape layer x0 y0 x1 y1
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x1 >= $bx0 && $x0 <= $bx1 && $y1 >= $by0 && $y0 <= $by1} { return 0 }
  }
  return 1
}
set last_fill [fill_shapes $block]
set kept [dict create]
foreach shape $first_fill { dict set kept $shape 1 }
set added 0
set far 0
foreach shape $last_fill {
  if {[dict exists $kept $shape]} {
    dict unset kept $shape
  } else {
    incr added
    incr far [outside $shape $boxes]
  }
}
dict for {shape value} $kept {
  incr far [outside $shape $boxes]
}
utl::info FLW 989 "eco: fill shapes removed [dict size $kept], added $added, of [llength $first_fill] laid before;\
  $far of them outside the reach of the [llength [lsort -unique $touched]] changed nets"

# Check the route and write the layout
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
write_db $::env(RESULTS_DIR)/6_1_fill.odb
