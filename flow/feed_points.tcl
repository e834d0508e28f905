# Supply feed points from the chip's TopMetal2 straps

read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set pitch $::env(STRAP_PITCH)
set width $::env(STRAP_WIDTH)

# Take each rail's strap centres from the chip grid's pitch and offsets
# A VSS strap lies half a pitch above each VDD strap, so that the two alternate up the block.
set die_height [expr {[[$block getDieArea] yMax] / 1000.0}]
set offset(VDD) $::env(VDD_OFFSET)
set offset(VSS) [expr {$::env(VDD_OFFSET) + $pitch / 2.0}]

# Put a feed point where each TopMetal2 strap crosses a TopMetal1 strap of its rail
# A crossing counts only where the TopMetal2 strap lies wholly on the TopMetal1 strap, so that its via array fits.
set lines {}
foreach rail {VDD VSS} {
  set points {}
  for {set y $offset($rail)} {$y + $width / 2.0 <= $die_height} {set y [expr {$y + $pitch}]} {
    set row {}
    foreach swire [[$block findNet $rail] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} { continue }
        if {$y - $width / 2.0 < [$box yMin] / 1000.0 || $y + $width / 2.0 > [$box yMax] / 1000.0} { continue }
        lappend row [expr {([$box xMin] + [$box xMax]) / 2000.0}]
      }
    }
    if {![llength $row]} { continue }
    set entries {}
    foreach x [lsort -real $row] { lappend entries [format {["TopMetal1", %.2f, %.2f]} $x $y] }
    lappend points "  [join $entries {, }],"
  }
  lappend lines "sources.$rail = \[" {*}$points "\]"
  puts "feed points: $rail [llength $points] straps, [regexp -all {TopMetal1} [join $points]] points"
}

# Write the power table
set file [open $::env(FEED_FILE) w]
puts $file [join $lines "\n"]
close $file
