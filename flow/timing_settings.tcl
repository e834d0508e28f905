# Timer settings shared with the sign-off's timing

# Take the layout tool's own settings
source $::env(LAYOUT_TIMING_TCL)

# Count every output delay from its reference pin as the sign-off's timer does
# The sign-off takes the clock arrival at the reference pin on the data's own side, late for setup and
# early for hold, with no reconvergence credit. The layout tool takes the other side and gives credit,
# which read output paths 0.05 to 0.19 ns below the sign-off. Each such delay is therefore set again from
# the clock edge, less the pin's arrival, so call this in a session that holds one corner only.
proc time_outputs_like_signoff {} {
  set file [file tempfile path .sdc]
  close $file
  write_sdc $path
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  file delete $path

  # Find the delays with a reference pin
  set pattern {^set_output_delay (\S+) -clock \[get_clocks \{?([^\]\} ]+)\}?\]( -rise| -fall)? -(min|max) -add_delay -reference_pin \[get_pins (\{[^\}]+\}|[^\] ]+)\] \[get_ports (\{[^\}]+\}|[^\] ]+)\]$}
  set delays {}
  foreach line $lines {
    if { [string match "set_output_delay *-reference_pin*" $line] } {
      if { ![regexp $pattern $line -> value clock edge side pin port] } {
        error "timing settings: cannot read the output delay $line"
      }
      lappend delays [list $value $clock [string trim $edge] $side [string trim $pin "{}"] [string trim $port "{}"]]
    }
  }

  # Read each reference pin's early and late arrival
  set arrivals {}
  foreach delay $delays {
    lassign $delay value clock edge side pin port
    if { [dict exists $arrivals $clock,$pin] } continue
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    if { ![regexp "\\($clock \\^\\) r (\[0-9.eE+-\]+):(\[0-9.eE+-\]+)" $text -> early late] } {
      error "timing settings: no rising arrival of $clock at $pin"
    }
    dict set arrivals $clock,$pin [dict create min $early max $late]
  }

  # Set the delays again from the clock edge
  foreach delay $delays {
    lassign $delay value clock edge side pin port
    unset_output_delay -clock $clock -$side [get_ports $port]
  }
  foreach delay $delays {
    lassign $delay value clock edge side pin port
    set shifted [expr {$value - [dict get $arrivals $clock,$pin $side]}]
    set_output_delay $shifted -clock $clock {*}$edge -$side -add_delay [get_ports $port]
  }
  utl::info FLW 990 "timing settings: [llength $delays] output delays counted from the clock edge"
}
