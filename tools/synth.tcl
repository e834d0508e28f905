# Synthesis of vqm

# Arguments: output folder, QUEUES_PER_PORT (or "default"), constraints, sources
set sources [lassign $argv out_dir queues sdc]
if { $out_dir eq "" || $sdc eq "" || ![llength $sources] } {
  error "usage: gatesyn tools/synth.tcl OUT_DIR QUEUES_PER_PORT|default SDC SOURCES.."
}
file mkdir $out_dir
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
  RM_IHPSG13_1P_2048x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
}

# Pin the thread count, to the flow's when it gives one
set threads 8
if { [info exists ::env(FLOW_THREADS)] } {
  set threads $::env(FLOW_THREADS)
}
set_thread_count $threads

# Read the slow corner, cells first since they set the units
puts "synth: reading libraries"
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the layers, cells and macros for the wire estimate
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Bar cells that the layout or the scan swap cannot take
# Plain flops must have a scan twin of the same pins, and the scan flops themselves are left to the
# swap after the floorplan; sdfbbp_1 stays free because it is the only cell with a set pin.
set_dont_use {
  sg13g2_dfrbp_2
  sg13g2_sdfrbp_*
  sg13g2_sdfrbpq_*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dl*
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_antennanp
}

# Tie cells
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_design_rules -same_polarity -keep_tap_names

# Keep every register by its source name
# Constant-from-reset registers and the ECO overhead flops stay, so that the sign-off RTL comparison
# pairs each register and the metal-only change finds its flops and tie cells.
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n reg_rst_n}

# Sources
puts "synth: reading [llength $sources] sources"
set options {}
if { $queues ne "default" } {
  lappend options -parameter QUEUES_PER_PORT=$queues
}
read_rtl -top vqm {*}$options {*}$sources
link_design vqm

# Constraints
read_sdc -read_dir /opt/signoff $sdc

# Build
puts "synth: building"
synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt

# Sum the counts and areas of cells and macros for the run record
set cells 0
set cell_area 0.0
set macro_area 0.0
set usage [open $out_dir/cells.txt]
while { [gets $usage line] >= 0 } {
  if { [regexp {^\s+(\d+)\s+([\d.]+)\s+((?:sg13g2|RM)_\S+)$} $line -> count area name] } {
    if { [string match "RM_*" $name] } {
      set macro_area [expr {$macro_area + $area}]
    } else {
      incr cells $count
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
close $usage
set size [open $out_dir/size.txt w]
puts $size "queues_per_port $queues"
puts $size "cells $cells"
puts $size "cell_area_um2 [format %.1f $cell_area]"
puts $size "macro_area_um2 [format %.1f $macro_area]"
close $size
puts "synth: $cells cells of [format %.0f $cell_area] um2 besides the macros"

# Write
write_netlist $out_dir/vqm.v
write_register_record $out_dir/registers.txt
puts "synth: wrote $out_dir/vqm.v"
