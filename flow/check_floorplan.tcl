# Floorplan and scan checks of the placed design

# DESIGN_ODB names the placed database, OUTLINE_FILE the outline record of the floorplan and
# FLOW_CONFIG the flow's settings.
set check_name "check floorplan"
read_db $::env(DESIGN_ODB)
source [file join [file dirname [info script]] layout_checks.tcl]

# Outline and keep-out
check_outline $::env(OUTLINE_FILE)
check_keepout

# Blockages: routing on every layer and placement over the keep-out
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
proc covers_keepout {box} {
  lassign $::keepout x0 y0 x1 y1
  expr {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1}
}
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [covers_keepout $box] } {
    lappend covered [[$box getTechLayer] getName]
  }
}
foreach layer [$tech getLayers] {
  if { [$layer getType] in {ROUTING CUT} && [$layer getName] ni $covered } {
    fault "no routing blockage covers the keep-out on [$layer getName]"
  }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if { [covers_keepout [$blockage getBBox]] } {
    set placement_blocked 1
  }
}
if { !$placement_blocked } {
  fault "no placement blockage covers the keep-out"
}

# Pins and macros, with 40 um blocked along each macro's pin edge
check_pins
check_macros
set halo [expr {round(40.0 * $dbu)}]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set pin_y [expr {[$inst getOrient] eq "R0" ? [$box yMin] - $halo / 2 : [$box yMax] + $halo / 2}]
  set guarded 0
  foreach blockage [$block getBlockages] {
    set guard [$blockage getBBox]
    if { ![$blockage isSoft] && [$guard xMin] <= [$box xMin] && [$guard xMax] >= [$box xMax] \
           && [$guard yMin] <= $pin_y && [$guard yMax] >= $pin_y \
           && ([$guard dy] >= $halo || [$guard yMin] <= [$core yMin] || [$guard yMax] >= [$core yMax]) } {
      set guarded 1
    }
  }
  if { !$guarded } {
    fault "macro [$inst getName] has no 40 um halo on its pin edge"
  }
}

# Layers: the flow's settings hold signals to Metal5
set config [read [set channel [open $::env(FLOW_CONFIG)]]]
close $channel
if { ![regexp {MAX_ROUTING_LAYER = Metal5\s} $config] || ![regexp {MIN_ROUTING_LAYER = Metal(\d)\s} $config] } {
  fault "the flow does not hold signals to Metal5"
}
check_layers

# Chains, then the spares on them
check_scan
check_spares

finish_checks
