# Metal fill of the block

# Fill the core around the PLL keep-out, which holds nothing of the block on any layer
# The fill command takes one rectangle, so the core is filled as the band above the keep-out and
# the part west of it. The western part stops a TopMetal1 fill space below the band.
proc lay_metal_fill {block column_rules rules} {
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set core_x1 [expr {[$core xMax] / double($dbu)}]
  set core_y1 [expr {[$core yMax] / double($dbu)}]
  set keepout_x0 [expr {[$die xMax] / double($dbu) - 400.0}]
  set keepout_y1 400.0
  set band [list $core_x0 $keepout_y1 $core_x1 $core_y1]
  set west [list $core_x0 $core_y0 $keepout_x0 [expr {$keepout_y1 - 3.0}]]

  # Fill the east column beside the keep-out first, at the kit's smallest space on Metal2
  # The 800 um windows over the keep-out corner hold only the logic of the east column, whose Metal2
  # routing leaves gaps too narrow for the general fill, so their own part stayed near 16% Metal2 and
  # 23% Metal4. Strips up to 3 um wide at 0.42 um from other metal on Metal2 and 0.6 um on Metal4 fill
  # them, between the bank block's east edge and the descriptor macro's south edge, which keeps the
  # closer fill away from the worst setup paths in the north and west (runs/fill_own_area.rst).
  set bank [$block findInst u_ingress.u_bank3.u_macro]
  set descriptor [$block findInst u_queue.u_desc.u_macro]
  if { $bank == "NULL" || $descriptor == "NULL" } {
    error "metal fill: the bank or descriptor macro that bounds the east column is missing"
  }
  set column_x0 [expr {[[$bank getBBox] xMax] / double($dbu)}]
  set column_y1 [expr {[[$descriptor getBBox] yMin] / double($dbu)}]

  # Take the column's fill out to 1 um from the die's east and south edges
  # The window over the keep-out corner came out at 24.8% Metal2 once the walk-list RTL was routed, and
  # the margin between core and die is the only free room left in it.
  set edge_x1 [expr {[$die xMax] / double($dbu) - 1.0}]
  set edge_y0 [expr {[$die yMin] / double($dbu) + 1.0}]
  foreach rules_file $column_rules {
    density_fill -rules $rules_file -area [list $column_x0 $keepout_y1 $edge_x1 $column_y1]
    density_fill -rules $rules_file -area [list $column_x0 $edge_y0 $keepout_x0 [expr {$keepout_y1 - 3.0}]]
  }
  puts [format "metal fill: east column from (%.2f, %.2f) to (%.2f, %.2f) um filled first" $column_x0 $core_y0 $core_x1 $column_y1]

  # Fill with strips along each layer's routing direction, then with squares in what is left
  # Metal3 and Metal5 keep the kit's smallest space of 0.42 um to other metal, which their density
  # needs. Outside the east column, Metal1, Metal2 and Metal4 keep 1.0 um, because the smaller space
  # there adds delay to long wires and passes no further rule (runs/metal_fill.rst).
  foreach rules_file $rules {
    density_fill -rules $rules_file -area $band
    density_fill -rules $rules_file -area $west
  }
}

# Remove every fill shape and return how many there were
proc remove_metal_fill {block} {
  set removed 0
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr removed
  }
  return $removed
}

# Report the fill of each layer
proc report_metal_fill {block} {
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set chip_area [expr {[$die dx] * double([$die dy])}]
  set shapes {}
  set area {}
  foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    dict incr shapes $layer
    set before [expr {[dict exists $area $layer] ? [dict get $area $layer] : 0.0}]
    dict set area $layer [expr {$before + [$rect dx] * double([$rect dy])}]
  }
  if { [dict size $shapes] == 0 } {
    error "metal fill: no fill shape was made"
  }
  foreach layer [dict keys $shapes] {
    puts [format "metal fill: %-9s %7d shapes %10.0f um2 %5.2f%% of the die" $layer [dict get $shapes $layer] \
      [expr {[dict get $area $layer] / $dbu / $dbu}] [expr {100.0 * [dict get $area $layer] / $chip_area}]]
  }
}
