# Scan flop swap

global block
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Find or make the net of the scan enable port
set enable_port [$block findBTerm scan_en]
if { $enable_port eq "NULL" } {
  utl::error FLW 911 "scan swap: the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if { $enable_net eq "NULL" } {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Return the net on a pin, made if the pin is open
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Swap every plain flop for its scan twin under the same name
# The scan data input loops back from the flop's own output until the chains are stitched. Nets of
# the ECO constants are under dont_touch, which is lifted while the new flop joins them.
set swapped 0
set rewired 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if { [dict exists $scan_twin $plain] } {
    set name [$inst getName]
    $inst rename "${name}.plain"
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $plain]] $name]
    set kept {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" } {
        if { [$net isDoNotTouch] } {
          lappend kept $net
          $net setDoNotTouch 0
        }
        [$scan findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $inst
    foreach net $kept {
      $net setDoNotTouch 1
    }
    set inst $scan
    incr swapped
  } elseif { [string match "sg13g2_sdf*" $plain] } {
    incr rewired
  } else {
    continue
  }
  [$inst findITerm SCE] connect $enable_net
  [$inst findITerm SCD] connect [pin_net $inst Q]
}
utl::info FLW 910 "scan swap: $swapped flops swapped, $rewired scan flops rewired to scan_en"
