# Timing of a placed stage at the slow corner

# Views, layout and functional constraints; wires from the placement
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)
if { [info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT) } {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if { [info exists ::clock_tree_built] } {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Summary, then the worst paths of each group
set out $::env(REPORT_FILE)
puts "timing: writing $out"
report_tns > $out
report_wns >> $out
report_worst_slack -max >> $out
report_worst_slack -min >> $out
report_checks -path_delay max -group_path_count 20 -format end -digits 3 >> $out
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $out
report_checks -path_delay min -group_path_count 2 -digits 3 >> $out
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out
puts "timing: tns [format %.3f [total_negative_slack -max]] wns [format %.3f [worst_slack -max]]\
 hold [format %.3f [worst_slack -min]]"

# Carry paths from the ECO overhead flops, which the respin makes live
report_checks -path_delay max -from [get_cells -hierarchical *overhead_q*] -digits 3 >> $out
