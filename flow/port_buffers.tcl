# Output buffers at the pins

# Move the buffer of every output to its pin before the repair
# Every output has a buffer of its own, or an inverter where timing-driven placement has turned the
# buffer into a pair. Global placement leaves that cell next to its driver, and on the egress bus that put up to
# 1.8 mm of wire between the last buffer and the east pins, with edges of up to 3 ns at the pin. A
# buffer at the pin drives only the pin's own short wire and the chip's load. The repair that follows
# then buffers the wire behind it against the cells' own limits.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]
set moved 0
set unbuffered {}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "OUTPUT" } {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if { $driver eq "" || $loads > 0 || [llength [$net getBTerms]] != 1
       || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]] } {
    lappend unbuffered [$bterm getName]
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]

  # Put the buffer inside the core at the pin's edge, facing the pin
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($pin_y - $row_height / 2, [$core yMin]), [$core yMax] - $row_height)}]
  if { $pin_x <= [$core xMin] } {
    set x [$core xMin]
  } elseif { $pin_x >= [$core xMax] } {
    set x [expr {[$core xMax] - [$master getWidth]}]
  }
  if { $pin_y <= [$core yMin] } {
    set y [$core yMin]
  } elseif { $pin_y >= [$core yMax] } {
    set y [expr {[$core yMax] - $row_height}]
  }
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
if { [llength $unbuffered] } {
  utl::error FLW 960 "port buffers: [llength $unbuffered] outputs have no buffer of their own: [lrange $unbuffered 0 9]"
}
utl::info FLW 961 "port buffers: $moved output buffers moved to their pins"
