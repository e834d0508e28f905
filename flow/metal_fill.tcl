# Metal fill

read_db $::env(DESIGN_ODB)
source [file join [file dirname [info script]] fill_layers.tcl]
set block [ord::get_db_block]

# Take out any fill that the layout already holds
# The respin starts from the base's filled layout and routes again, so its fill is made anew.
puts "metal fill: [remove_metal_fill $block] fill shapes removed before filling"

# Fill and report
lay_metal_fill $block $::env(FILL_COLUMN_RULES) $::env(FILL_RULES)
report_metal_fill $block

write_db $::env(FILL_RESULT)
