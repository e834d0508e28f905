# Layout picture

# Read the views and the placed DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Show cells and macros over the floorplan, without the supply grid or signal wires
set hidden {Nets/Power Nets/Ground Nets/Signal Nets/Clock Misc/Instances/Pins}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 1200 {*}$options $::env(IMAGE_FILE)
puts "image: wrote $::env(IMAGE_FILE)"
