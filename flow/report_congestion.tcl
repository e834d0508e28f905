# Global route of the placed design

# Read the placed design with the flow's layers and capacities
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source [file join [file dirname [info script]] fastroute.tcl]

# Route with congestion accepted, so that the overflow can be counted
puts "congestion: routing"
global_route -allow_congestion -congestion_report_file $::env(REPORT_FILE) -verbose
