# Simulated activity of the final netlist, as tests/gate/vcd_activity.py writes it

# Toggle rate and duty by net name
proc read_activity {file} {
  set activity [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 2]]} {
      close $handle
      error "cannot read '$line' in $file"
    }
    dict set activity [lindex $line 0] [lrange $line 1 2]
  }
  close $handle
  return $activity
}

# Every pin of a net takes the net's toggle rate and duty from the
# simulation, so nothing is left to the timer's default activity.
proc annotate_activity {activity} {
  set pins 0
  set missing {}
  foreach net [get_nets -hierarchical *] {
    set net_name [string map {\\ {}} [get_full_name $net]]
    if {[[sta::sta_to_db_net $net] getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $activity $net_name]} {
      lappend missing $net_name
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      sta::set_power_pin_activity $pin {*}[dict get $activity $net_name]
      incr pins
    }
  }
  if {[llength $missing] > 0} {
    error "the simulation gives no activity for [llength $missing] nets, such as [lindex $missing 0]"
  }
  if {$pins == 0} {
    error "the activity reaches no pin"
  }
  return $pins
}
