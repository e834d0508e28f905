# Macro placement, keep-out and pins

global block dbu core core_y0 site_width row_height
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set site_width 0.48
set row_height 3.78

proc snap_x {x} {
  expr {round($x / $::site_width) * $::site_width}
}

proc snap_y {y} {
  expr {$::core_y0 + floor(($y - $::core_y0) / $::row_height + 0.5) * $::row_height}
}

# Find a macro by its path, flattened with either separator
proc find_macro {path} {
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] isBlock] && [string map {/ .} [$inst getName]] eq $path } {
      return $inst
    }
  }
  utl::error FLW 901 "floorplan: macro $path not found"
}

proc macro_size {name} {
  set master [[find_macro $name] getMaster]
  list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

# Place a macro with its lower left corner at x y
proc place_at {name x y orient} {
  set inst [find_macro $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-28s %s at %.2f %.2f" $name $orient $x $y]
}

# Block placement for 40 um along a macro's pin edge
# The other edges keep no halo, since the rows around the macros are needed for the cells. The halo
# reaches 2.4 um past the macro's sides, as far as the rows beside the macro stop. Rows cut flush
# with the sides would put the N-well of their end cells over the macro, 1.5 um from the N-well
# that the macro draws 0.225 um beyond its pin edge, against the 1.8 um that rule NW.b1 asks.
proc add_halo {name} {
  set inst [find_macro $name]
  set box [$inst getBBox]
  set halo [expr {round(40.0 * $::dbu)}]
  set side [expr {round(2.4 * $::dbu)}]
  if { [$inst getOrient] eq "R0" } {
    set y0 [expr {max([$::core yMin], [$box yMin] - $halo)}]
    set y1 [$box yMin]
  } else {
    set y0 [$box yMax]
    set y1 [expr {min([$::core yMax], [$box yMax] + $halo)}]
  }
  set x0 [expr {max([$::core xMin], [$box xMin] - $side)}]
  set x1 [expr {min([$::core xMax], [$box xMax] + $side)}]
  odb::dbBlockage_create $::block $x0 $y0 $x1 $y1
}

# Macro sizes
lassign [macro_size u_ingress.u_bank0.u_macro] bank_width bank_height
lassign [macro_size u_queue.u_link.u_macro] link_width link_height
lassign [macro_size u_filter.u_table.u_macro] table_width table_height
lassign [macro_size u_queue.u_count.u_macro] count_width count_height
set pin_halo 40.0

# Derive the bands from the outline
# The channel between the bank rows holds the write registers and the whole read path up to the skid
# entries, which need about 90 um of rows between the two halos. A low core takes its height from the
# channel first, down to 90 um.
set west_strip 60.0
set column_gap 40.0
set north_strip 40.0
set register_strip 25.0
set channel 170.0
set north_row [expr {$core_y1 - $north_strip - $link_height}]
set room [expr {$north_row - $core_y0 - 2 * $bank_height - $channel - $pin_halo - $register_strip}]
if { $room < 0 } {
  set channel [expr {$channel + $room}]
}
if { $channel < 90.0 } {
  utl::error FLW 902 "floorplan: the core is [format %.0f [expr {90.0 - $channel}]] um too low for the bank block and the north row"
}
puts [format "floorplan: channel %.1f um, north row at %.2f" $channel $north_row]

# Banks: a 2 x 2 block on the south edge, pins facing the channel
set bank_west [snap_x [expr {$core_x0 + $west_strip}]]
set bank_east_column [snap_x [expr {$bank_west + $bank_width + $column_gap}]]
set lower_row [snap_y $core_y0]
set upper_row [snap_y [expr {$lower_row + $bank_height + $channel}]]
place_at u_ingress.u_bank2.u_macro $bank_west $lower_row MX
place_at u_ingress.u_bank3.u_macro $bank_east_column $lower_row MX
place_at u_ingress.u_bank0.u_macro $bank_west $upper_row R0
place_at u_ingress.u_bank1.u_macro $bank_east_column $upper_row R0

# North row: stream table and gate list stacked at the west end, links and free cells at the east end
# The queue engine in the east column and the egress use the link and free-cell macros most, and the
# filter beside the input strip reads the stream table. The gate list sits on top of the stream table
# turned MX, with its pins facing the room under the north edge: facing down, they would meet the
# table's top edge with no room for their registers.
set north_row [snap_y [expr {$north_row - $row_height / 2}]]
set free_west [snap_x [expr {$core_x1 - $link_width - $site_width}]]
set link_west [snap_x [expr {$free_west - $link_width - $pin_halo}]]
if { $link_west < $bank_west + $table_width + $pin_halo } {
  utl::error FLW 903 "floorplan: the north row is [format %.0f [expr {$bank_west + $table_width + $pin_halo - $link_west}]] um too wide"
}
place_at u_filter.u_table.u_macro $bank_west $north_row R0
set list_row [snap_y [expr {$north_row + $table_height + 2 * $row_height}]]
place_at u_gate.u_list.u_macro $bank_west $list_row MX

# Block the gap between the table and the gate list, 2.4 um past the table's sides
# The table draws N-well up to its top corners. A row in the gap cut flush with the table's side
# would put the N-well of its end cell 1.79 um above the corner, against the 1.8 um of rule NW.b1.
set gap_x0 [expr {max($core_x0, $bank_west - 2.4)}]
set gap_x1 [expr {min($core_x1, $bank_west + $table_width + 2.4)}]
odb::dbBlockage_create $block [expr {round($gap_x0 * $dbu)}] [expr {round(($north_row + $table_height) * $dbu)}] \
  [expr {round($gap_x1 * $dbu)}] [expr {round($list_row * $dbu)}]

place_at u_queue.u_link.u_macro $link_west $north_row R0
place_at u_queue.u_free.u_macro $free_west $north_row R0

# East column: descriptors above the channel mouth, reference counts above them
# The count macro's pins face down onto a strip of rows over the descriptor macro, which holds its
# write registers, tie cells and read capture flops. Placed on the descriptor's halo instead, its
# pins met no rows, and their nets ran round the macro to cells above it or west of the column.
set descriptor_row [snap_y [expr {$upper_row + $pin_halo}]]
set count_strip 40.0
set free_strip 60.0
set count_row [snap_y [expr {$descriptor_row + $link_height + $count_strip + $pin_halo}]]
if { $count_row + $count_height + $free_strip > $north_row - $pin_halo } {
  utl::error FLW 904 "floorplan: the east column is too low for the descriptor and count macros"
}
place_at u_queue.u_desc.u_macro [snap_x [expr {$core_x1 - $link_width - $site_width}]] $descriptor_row R0
place_at u_queue.u_count.u_macro [snap_x [expr {$core_x1 - $count_width - $site_width}]] $count_row R0

# Hold the input strip beside the banks to half density
# The strip holds the input stage, and left open, gate control's window-end registers spilled down it
# from the north band, where the scan of the window ends missed setup by 1.4 ns and the repair's
# buffers crowded the strip.
set strip_blockage [odb::dbBlockage_create $block [expr {round($core_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round($bank_west * $dbu)}] [expr {round(($upper_row + $bank_height) * $dbu)}]]
$strip_blockage setMaxDensity 50

# Halos
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    add_halo [$inst getName]
  }
}

# Keep the gaps between the bank columns and between the link and free-cell macros for wires
# Cells placed in a 40 um gap take the tracks that the wires across the macro rows need.
proc block_between {west east} {
  set west_box [[find_macro $west] getBBox]
  set east_box [[find_macro $east] getBBox]
  odb::dbBlockage_create $::block [$west_box xMax] [expr {min([$west_box yMin], [$east_box yMin])}] \
    [$east_box xMin] [expr {max([$west_box yMax], [$east_box yMax])}]
}
block_between u_ingress.u_bank0.u_macro u_ingress.u_bank1.u_macro
block_between u_ingress.u_bank2.u_macro u_ingress.u_bank3.u_macro
block_between u_queue.u_link.u_macro u_queue.u_free.u_macro

# Keep the PLL corner free on every layer
# Placement, routing and the grid all stop at the keep-out, which covers the die's southeast 400 um.
set keepout_x0 [expr {round(($die_x1 - 400.0) * $dbu)}]
set keepout_y1 [expr {round(400.0 * $dbu)}]
odb::dbBlockage_create $block $keepout_x0 0 [$die xMax] $keepout_y1
foreach layer [$tech getLayers] {
  if { [$layer getType] in {ROUTING CUT} } {
    odb::dbObstruction_create $block $layer $keepout_x0 0 [$die xMax] $keepout_y1
  }
}

# Pins by edge
# West pins stay beside the banks, south of the north row; east pins lie between the keep-out and the
# descriptor macro, which stands against the east edge; scan pins end 20 um west of the keep-out.
# North pins end west of the link macro. Spread over the whole edge, they drew about 300 nets over
# the link and free-cell row, whose only vertical tracks are the 40 um gap between the two macros.
set keepout_west [expr {$die_x1 - 400.0}]
set bank_block_east [expr {$bank_east_column + $bank_width}]
set_io_pin_constraint -region left:0-[format %.2f $north_row] -pin_names {in_valid in_ready in_data* in_sop in_eop in_bytes* in_stream* in_dest* in_tc*}
set descriptor_bottom [expr {double([[[find_macro u_queue.u_desc.u_macro] getBBox] yMin]) / $dbu}]
set_io_pin_constraint -region right:420-[format %.2f [expr {$descriptor_bottom - 10.0}]] -pin_names {out_valid out_ready out_data* out_port* out_sop out_eop out_bytes* credit_return*}
set_io_pin_constraint -region top:0-[format %.2f [expr {$link_west - 20.0}]] -pin_names {clk reg_clk rst_n reg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata* tod_ns* bist_*}
set_io_pin_constraint -region bottom:[format %.2f [expr {$bank_block_east + 20.0}]]-[format %.2f [expr {$keepout_west - 20.0}]] -pin_names {scan_mode scan_en scan_in* scan_out*}

# Swap the flops for scan flops before the grid
source [file join [file dirname [info script]] scan_swap.tcl]
