# Abstract view of the routed block

read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Drop the routing blockages of the block's own flow, which would count their layers as used
# The keep-out's blockages reach TopMetal2, which the chip routes over the block.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# Close every layer in use over the die
write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)

# Open the PLL keep-out again on every layer
# The layer-wide obstructions cover the whole die, so each is split into the die less the keep-out's
# 400 um square at the southeast corner, where the chip places its PLL.
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set keepout_x [expr {$width - 400.0}]
set keepout_y 400.0
set channel [open $::env(VIEW_FILE)]
set lef [read $channel]
close $channel
set split 0
set lines {}
set layer ""
foreach line [split $lef "\n"] {
  regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
  if { $layer in {TopMetal2 TopVia2} } {
    error "abstract view: the abstract closes $layer, which belongs to the chip"
  }
  if { [regexp {^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;} $line -> indent x0 y0 x1 y1]
       && $x0 == 0 && $y0 == 0 && abs($x1 - $width) < 0.001 && abs($y1 - $height) < 0.001 } {
    lappend lines [format "%sRECT  0 0 %.3f %.3f ;" $indent $keepout_x $height]
    lappend lines [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $keepout_x $keepout_y $width $height]
    incr split
  } else {
    lappend lines $line
  }
}
if { $split == 0 } {
  error "abstract view: no obstruction over the whole die to open at the keep-out"
}
set channel [open $::env(VIEW_FILE) w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "abstract view: wrote $::env(VIEW_FILE), keep-out opened on $split layers"
