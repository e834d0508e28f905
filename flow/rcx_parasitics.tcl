# Parasitics by OpenROAD's extractor

# Read the layout
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
source [file join [file dirname [info script]] extraction.tcl]
set_lef_via_resistance $::env(TECH_LEF)

# Give the metal fill to the extractor as grounded wires when asked
# The extractor passes over fill shapes. As wires of a ground net they load each signal wire beside
# them as grounded metal, the pessimistic reading of floating fill.
set block [ord::get_db_block]
set fills [$block getFills]
if { $::env(COUNT_FILL) } {
  set net [odb::dbNet_create $block fill_ground]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  foreach fill $fills {
    set box [$fill getRect]
    odb::dbSBox_create $wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
  }
  puts "rcx parasitics: [llength $fills] fill shapes counted as grounded wires"
} else {
  puts "rcx parasitics: [llength $fills] fill shapes left out"
}

# Extract the typical corner
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(RCX_RULES)
set typical $::env(SPEF_PREFIX)_typ.spef
write_spef $typical

# Write each other corner with its capacitance factor
foreach corner $::env(CORNERS) {
  if { $corner eq "typ" } continue
  write_corner_spef $typical [dict get $corner_capacitance $corner] $::env(SPEF_PREFIX)_$corner.spef
}
puts "rcx parasitics: wrote $::env(SPEF_PREFIX) at $::env(CORNERS)"
