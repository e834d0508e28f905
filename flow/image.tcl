# Layout picture

# Read the views and the DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Show cells and macros over the floorplan, without the supply grid
# A placed picture leaves the signal wires out too; IMAGE_WIRES=1 keeps them for a routed one.
set hidden {Nets/Power Nets/Ground Misc/Instances/Pins}
if { ![info exists ::env(IMAGE_WIRES)] || !$::env(IMAGE_WIRES) } {
  lappend hidden Nets/Signal Nets/Clock
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 1200 {*}$options $::env(IMAGE_FILE)
puts "image: wrote $::env(IMAGE_FILE)"
