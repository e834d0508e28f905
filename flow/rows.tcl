# Rows around macros, halos and the keep-out

# Cut the rows under the macros
cut_rows

# Drop row stretches under placement blockages, and stretches too narrow to hold a strap of each supply
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set least_width [expr {round(33.0 * $dbu)}]
set blocked {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    lappend blocked [[$blockage getBBox] getBox]
  }
}
set dropped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set stretches [list [list [$box xMin] [$box xMax]]]
  foreach cut $blocked {
    if { [$cut yMin] >= [$box yMax] || [$cut yMax] <= [$box yMin] } {
      continue
    }
    set left {}
    foreach stretch $stretches {
      lassign $stretch x0 x1
      if { [$cut xMax] <= $x0 || [$cut xMin] >= $x1 } {
        lappend left $stretch
        continue
      }
      if { [$cut xMin] > $x0 } {
        lappend left [list $x0 [$cut xMin]]
      }
      if { [$cut xMax] < $x1 } {
        lappend left [list [$cut xMax] $x1]
      }
    }
    set stretches $left
  }
  if { [llength $stretches] == 1 && [lindex $stretches 0] eq [list [$box xMin] [$box xMax]] } {
    continue
  }

  # Remake the row from its stretches, on its own site grid
  set site [$row getSite]
  set pitch [$site getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  incr dropped
  set part 0
  foreach stretch $stretches {
    lassign $stretch x0 x1
    set first [expr {$origin_x + (($x0 - $origin_x + $pitch - 1) / $pitch) * $pitch}]
    set sites [expr {($x1 - $first) / $pitch}]
    if { $sites * $pitch >= $least_width } {
      odb::dbRow_create $block ${name}_$part $site $first $origin_y $orient HORIZONTAL $sites $pitch
      incr part
    }
  }
}
utl::info FLW 920 "rows: $dropped rows cut at halos, the keep-out and narrow gaps"
