# Timing of the respin's changed logic

# Views, layout, constraints and extracted wires at the slow corner
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# Whole design
set out [open $::env(REPORT_FILE) w]
puts $out "wns [format %.3f [worst_slack -max]] tns [format %.3f [total_negative_slack -max]] hold [format %.3f [worst_slack -min]]"

# Worst setup and hold slack through each cell that a change touches
# Names are read line by line, since they hold escaped brackets
set names [open $::env(CELL_LIST)]
while { [gets $names name] >= 0 } {
  set cell [get_cells -quiet $name]
  if { $cell eq "" } {
    puts $out "$name absent"
    continue
  }
  set line $name
  foreach delay {max min} {
    set path [find_timing_paths -path_delay $delay -through [get_pins -of_objects $cell -filter "direction == output"]]
    if { $path eq "" } {
      append line " $delay unconstrained"
    } else {
      append line " $delay [format %.3f [get_property $path slack]]"
    }
  }
  puts $out $line
}
close $names
close $out
puts "respin timing: [exec cat $::env(REPORT_FILE)]"
