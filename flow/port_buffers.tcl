# Output buffers at the pins

# Move the buffer of every output to its pin before the repair
# Every output has a buffer of its own, or an inverter where timing-driven placement has turned the
# buffer into a pair. Global placement leaves that cell next to its driver, and on the egress bus
# that put up to 1.8 mm of wire between the last buffer and the east pins, with edges of up to 3 ns
# at the pin. A buffer at the pin drives only the pin's own short wire and the chip's load. Each
# buffer stays as placed here, since a later repair could otherwise remove it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]
set moved 0
set unbuffered {}
set pin_buffers {}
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
  lappend pin_buffers $inst
  incr moved
}
if { [llength $unbuffered] } {
  utl::error FLW 960 "port buffers: [llength $unbuffered] outputs have no buffer of their own: [lrange $unbuffered 0 9]"
}
utl::info FLW 961 "port buffers: $moved output buffers moved to their pins"

# Buffer the egress wires behind their pin buffers at a fixed pitch
# The repair buffers a wire only where it breaks a cell's own limit. On the egress bus it left
# edges of up to 1.8 ns at the slow corner, and the paths lost 0.2 ns against the slow edge at the
# pin that they had before. A sg13g2_buf_4 every 450 um, the first beside the driver, keeps every
# edge of the wire short. The repeaters stay as placed here, like the pin buffers. Outputs on the
# other edges keep their pin buffers alone: their wires are shorter, and on the north edge the
# repeaters crowded the strip above the macro row, where global routing then overflowed.
set pitch [expr {450.0 * $dbu}]
set repeaters 0
set wires 0
set kept_cells {}
foreach inst $pin_buffers {
  if { [lindex [$inst getLocation] 0] + [[$inst getMaster] getWidth] < [$core xMax] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set input $iterm
    }
  }
  set driver ""
  foreach iterm [[$input getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" || [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set from [[$driver getInst] getBBox]
  set to [$inst getBBox]
  set x0 [expr {([$from xMin] + [$from xMax]) / 2.0}]
  set y0 [expr {([$from yMin] + [$from yMax]) / 2.0}]
  set x1 [expr {([$to xMin] + [$to xMax]) / 2.0}]
  set y1 [expr {([$to yMin] + [$to yMax]) / 2.0}]
  set count [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $pitch))}]
  if { $count < 2 } {
    continue
  }

  # Insert from the pin back to the driver, each repeater driving the one after it
  set head [get_pins [$inst getName]/[[$input getMTerm] getName]]
  for {set step [expr {$count - 1}]} {$step >= 0} {incr step -1} {
    set share [expr {double($step) / $count}]
    set location [list [expr {($x0 + $share * ($x1 - $x0)) / $dbu}] [expr {($y0 + $share * ($y1 - $y0)) / $dbu}]]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $head -location $location \
                  -buffer_name output_repeater -net_name output_wire]
    set name [get_full_name $buffer]
    lappend kept_cells [$block findInst $name]
    set head [get_pins $name/A]
    incr repeaters
  }
  incr wires
}
foreach inst [concat $pin_buffers $kept_cells] {
  $inst setDoNotTouch 1
}
utl::info FLW 963 "port buffers: $repeaters repeaters on $wires output wires"

# Keep the buffer of every input
# Setup repair removes buffers that cost delay, and once took the only buffer of out_ready, which
# leaves a port without a buffer of its own. Inputs that case analysis holds have none.
set kept 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" } {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if { [llength $loads] == 1 && [regexp {^sg13g2_(buf|inv)_} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    [[lindex $loads 0] getInst] setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 962 "port buffers: $kept input buffers kept"
