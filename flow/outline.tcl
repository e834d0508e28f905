# Outline frozen with the RTL

# Sum the cell and macro areas of the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Take the cell area at which the outline was frozen
# The outline follows the 53% rule at the synthesized cell area of the frozen RTL (commit a6ca47d).
# Later RTL changes keep that outline, so their cells raise the starting utilization a little.
set frozen_cell_area 1059945.3

# Size the core at 53% of the room left by macros and keep-out
# The keep-out is 400 um square at the die's corner, so the core holds it less the margin.
set utilization 0.53
set aspect 1.3
set margin_x 7.68
set margin_y 7.56
set keepout 400.0
set keepout_in_core [expr {($keepout - $margin_x) * ($keepout - $margin_y)}]
set core_area [expr {$macro_area + $keepout_in_core + $frozen_cell_area / $utilization}]
set site_width 0.48
set row_height 3.78
set core_height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {ceil($core_height * $aspect / $site_width) * $site_width}]

# Set the die and core for initialize_floorplan
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Record the derivation for the floorplan checks
set record [open $::env(REPORTS_DIR)/outline.txt w]
puts $record "cell_area_um2 [format %.1f $frozen_cell_area]"
puts $record "present_cell_area_um2 [format %.1f $cell_area]"
puts $record "macro_area_um2 [format %.1f $macro_area]"
puts $record "keepout_in_core_um2 [format %.1f $keepout_in_core]"
puts $record "core_width_um [format %.2f $core_width]"
puts $record "core_height_um [format %.2f $core_height]"
puts $record "die_area $::env(DIE_AREA)"
puts $record "core_area $::env(CORE_AREA)"
close $record
puts "outline: cells [format %.0f $cell_area] um2 (frozen at [format %.0f $frozen_cell_area]), macros [format %.0f $macro_area] um2,\
 core [format %.2f $core_width] x [format %.2f $core_height] um"

# Keep the ECO constants' tie cells whole
# Tie fan-out repair would replace them with one tie cell per load, which the metal-only respin
# cannot rewire, so they and their nets stay as synthesized.
foreach inst [$block getInsts] {
  if { [string match "sg13g2_tie*" [[$inst getMaster] getName]] \
         && [regexp {\.u_(high|low)$} [$inst getName]] } {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [$iterm isOutputSignal] } {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
