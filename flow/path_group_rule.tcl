# Path group of a timing path

# Name the group of a path by its ends
# Egress paths end on an output of the egress bus. BIST paths start or end in the BIST unit, its
# ports or a macro's BIST pins. Register-port paths start or end in the register port, on its ports
# or in the reg_clk domain. The rest is the core.
proc path_group {path_end} {
  set end [get_full_name [$path_end endpoint]]
  set start [get_full_name [$path_end startpoint]]
  set target [$path_end target_clk]
  set clock [expr {$target eq "NULL" || $target eq "" ? "" : [get_name $target]}]
  if { [string match "out_*" $end] } {
    return egress
  }
  foreach name [list $start $end] {
    if { [string match "bist_*" $name] || [string match "u_bist.*" $name] || [string match "*/?_BIST*" $name] } {
      return bist
    }
  }
  if { $clock eq "reg_clk" } {
    return register
  }
  foreach name [list $start $end] {
    if { [string match "reg_*" $name] || [string match "u_regport.*" $name] } {
      return register
    }
  }
  return core
}
