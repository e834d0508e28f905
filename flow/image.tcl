# Layout picture

# Read the views and the placed DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Show cells, macros and the grid's top straps, without signal wires
gui::set_display_controls "*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Instances/Pin Names" visible false
save_image -width 1200 $::env(IMAGE_FILE)
puts "image: wrote $::env(IMAGE_FILE)"
