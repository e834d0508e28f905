# Blocked routing tracks by layer

read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set categories {wires vias macros keepout}

# Add a shape's blocked span to every track that it closes
# A track is closed where a minimum-width wire on it would break the spacing to the shape.
proc add_shape {layer category xlo ylo xhi yhi} {
  upvar #0 track_origin origin track_pitch pitch track_count count is_vertical is_vertical spans spans
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [expr {min($xhi - $xlo, $yhi - $ylo)}]
  set length [expr {max($xhi - $xlo, $yhi - $ylo)}]
  set bloat [expr {[$tech_layer findV55Spacing $width $length] + [$tech_layer getWidth] / 2}]
  if {$is_vertical($layer)} {
    set across_lo [expr {$xlo - $bloat}]
    set across_hi [expr {$xhi + $bloat}]
    set along [list [expr {$ylo - $bloat}] [expr {$yhi + $bloat}]]
  } else {
    set across_lo [expr {$ylo - $bloat}]
    set across_hi [expr {$yhi + $bloat}]
    set along [list [expr {$xlo - $bloat}] [expr {$xhi + $bloat}]]
  }
  set first [expr {max(0, ($across_lo - $origin($layer)) / $pitch($layer) + 1)}]
  set last [expr {min($count($layer) - 1, ($across_hi - $origin($layer) - 1) / $pitch($layer))}]
  for {set track $first} {$track <= $last} {incr track} {
    lappend spans($layer,$category,$track) {*}$along
  }
}

# Merge spans into sorted, disjoint intervals
proc merge_spans {flat} {
  set pairs {}
  foreach {lo hi} $flat { lappend pairs [list $lo $hi] }
  set merged {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair lo hi
    if {[llength $merged] && $lo <= [lindex $merged end]} {
      lset merged end [expr {max($hi, [lindex $merged end])}]
    } else {
      lappend merged $lo $hi
    }
  }
  return $merged
}

# Length of two merged interval lists in common
proc common_length {first second} {
  set total 0
  set j 0
  foreach {lo hi} $first {
    foreach {other_lo other_hi} $second {
      set overlap [expr {min($hi, $other_hi) - max($lo, $other_lo)}]
      if {$overlap > 0} { incr total $overlap }
    }
  }
  return $total
}

# Read the track grids and the gcell grid of the global route
set die [$block getDieArea]
set gcells [$block getGCellGrid]
if {$gcells eq "NULL"} {
  puts "track blockage: the database has no gcell grid, so gcells are not counted"
}
foreach grid [$block getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  if {$layer ni $layers} { continue }
  set is_vertical($layer) [expr {[[$grid getTechLayer] getDirection] eq "VERTICAL"}]
  if {$is_vertical($layer)} {
    set positions [$grid getGridX]
    set track_length($layer) [$die dy]
  } else {
    set positions [$grid getGridY]
    set track_length($layer) [$die dx]
  }
  if {$gcells ne "NULL"} {
    set windows($layer) [expr {$is_vertical($layer) ? [$gcells getGridY] : [$gcells getGridX]}]
    lappend windows($layer) $track_length($layer)
  }
  set track_origin($layer) [lindex $positions 0]
  set track_pitch($layer) [expr {[lindex $positions 1] - [lindex $positions 0]}]
  set track_count($layer) [llength $positions]
  puts "track blockage: $layer $track_count($layer) tracks at [expr {$track_pitch($layer) / 1000.0}] um"
}

# Collect supply wires and supply vias
# Each via's shapes are read once for its kind and moved to every place that it stands.
set supply_shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [[$box getTechLayer] getName]
        if {$layer in $layers} {
          add_shape $layer wires [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        incr supply_shapes
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      set name [$via getName]
      if {![info exists via_boxes($name)]} {
        set via_boxes($name) {}
        foreach shape [$via getBoxes] {
          set layer [[$shape getTechLayer] getName]
          if {$layer in $layers} {
            lappend via_boxes($name) [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
      lassign [$box getViaXY] x y
      foreach shape $via_boxes($name) {
        lassign $shape layer xlo ylo xhi yhi
        add_shape $layer vias [expr {$x + $xlo}] [expr {$y + $ylo}] [expr {$x + $xhi}] [expr {$y + $yhi}]
      }
      incr supply_shapes
    }
  }
}
puts "track blockage: $supply_shapes supply shapes read"

# Collect macro obstructions and pins, and the macro outlines
set macro_outlines {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  set outline [$inst getBBox]
  lappend macro_outlines [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
  set transform [$inst getTransform]
  set shapes [$master getObstructions]
  foreach term [$master getMTerms] {
    foreach pin [$term getMPins] { lappend shapes {*}[$pin getGeometry] }
  }
  foreach shape $shapes {
    set layer [[$shape getTechLayer] getName]
    if {$layer ni $layers} { continue }
    set rect [odb::Rect]
    $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    $transform apply $rect
    add_shape $layer macros [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}
puts "track blockage: [llength $macro_outlines] macros read"

# Collect routing obstructions of the block, such as the keep-out
set keepout_outlines {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer in $layers} {
    add_shape $layer keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  lappend keepout_outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keepout_outlines [lsort -unique $keepout_outlines]

# Sum blocked length by layer, cause and area
set report [open $::env(REPORT_FILE) w]
puts $report "layer direction tracks track_m macro_share wires vias macros keepout any any_cells any_macros gcells_cells gcells_macros"
foreach layer $layers {
  puts "track blockage: summing $layer"
  set total 0.0
  set in_macros 0.0
  set in_keepout 0.0
  foreach category [concat $categories any] { set blocked($category) 0.0 }
  set blocked_cells 0.0
  set blocked_macros 0.0
  foreach kind {cells macros} { set gcell_count($kind) 0; set gcell_blocked($kind) 0 }
  for {set track 0} {$track < $track_count($layer)} {incr track} {
    set position [expr {$track_origin($layer) + $track * $track_pitch($layer)}]

    # Find where the track runs over macros and the keep-out
    foreach kind {macro keepout} outlines [list $macro_outlines $keepout_outlines] {
      set flat {}
      foreach outline $outlines {
        lassign $outline xlo ylo xhi yhi
        if {$is_vertical($layer) && $position > $xlo && $position < $xhi} { lappend flat $ylo $yhi }
        if {!$is_vertical($layer) && $position > $ylo && $position < $yhi} { lappend flat $xlo $xhi }
      }
      set area($kind) [merge_spans $flat]
    }
    set total [expr {$total + $track_length($layer)}]
    set in_macros [expr {$in_macros + [common_length $area(macro) {0 1000000000}]}]
    set in_keepout [expr {$in_keepout + [common_length $area(keepout) {0 1000000000}]}]

    # Merge each cause's spans, clipped to the die, and all causes together
    set every {}
    foreach category $categories {
      if {![info exists spans($layer,$category,$track)]} { continue }
      set merged [merge_spans $spans($layer,$category,$track)]
      set blocked($category) [expr {$blocked($category) + [common_length $merged [list 0 $track_length($layer)]]}]
      lappend every {*}$merged
    }
    set merged [merge_spans $every]
    set length [common_length $merged [list 0 $track_length($layer)]]
    set over_macros [common_length $merged $area(macro)]
    set over_keepout [common_length $merged $area(keepout)]
    set blocked(any) [expr {$blocked(any) + $length}]
    set blocked_macros [expr {$blocked_macros + $over_macros}]
    set blocked_cells [expr {$blocked_cells + $length - $over_macros - $over_keepout}]

    # Count the gcells that the track cannot cross, by the area at their centre
    if {$gcells eq "NULL"} { continue }
    set next 0
    foreach start [lrange $windows($layer) 0 end-1] end [lrange $windows($layer) 1 end] {
      set centre [expr {($start + $end) / 2}]
      if {[common_length $area(keepout) [list $centre [expr {$centre + 1}]]] > 0} { continue }
      set kind [expr {[common_length $area(macro) [list $centre [expr {$centre + 1}]]] > 0 ? "macros" : "cells"}]
      incr gcell_count($kind)
      while {$next < [llength $merged] && [lindex $merged [expr {$next + 1}]] <= $start} { incr next 2 }
      if {$next < [llength $merged] && [lindex $merged $next] < $end} { incr gcell_blocked($kind) }
    }
  }

  # Give shares of the track length
  set cell_length [expr {$total - $in_macros - $in_keepout}]
  set row [list $layer [expr {$is_vertical($layer) ? "V" : "H"}] $track_count($layer) \
    [format %.1f [expr {$total / 1e6}]] [format %.3f [expr {$in_macros / $total}]]]
  foreach category [concat $categories any] {
    lappend row [format %.3f [expr {$blocked($category) / $total}]]
  }
  lappend row [format %.3f [expr {$blocked_cells / $cell_length}]] [format %.3f [expr {$blocked_macros / $in_macros}]]
  foreach kind {cells macros} {
    if {$gcell_count($kind)} {
      lappend row [format %.3f [expr {double($gcell_blocked($kind)) / $gcell_count($kind)}]]
    } else {
      lappend row "-"
    }
  }
  puts $report [join $row " "]
  puts "track blockage: [join $row " "]"
}
close $report
