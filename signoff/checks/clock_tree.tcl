# Clock skew and insertion delay at the registers of each clock, one corner a session
source flow/settings.tcl

set database $::env(CHECK_DB)
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)
set skew_budget_pct 10.0
set clocks {core_clk afe_clk tck}

if {![file exists $database]} {
  puts "CLOCK FAIL: no database $database"
  exit 1
}
if {$corner ni {slow fast}} {
  puts "CLOCK FAIL: no corner $corner, only slow and fast"
  exit 1
}
file mkdir $work

read_kit $corner
read_db $database

# Functional mode with the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  puts "CLOCK FAIL: $database holds no routed wires"
  exit 1
}

# Parasitics from the routed wires, extracted and scaled for the corner as
# the sign-off does it
set build_dir $work
extract_corners $corner

# The latency of a pin is the arrival of the rising edge there, counted from
# the source edge that caused it, so registers on an inverted clock (the
# boundary register's update stage) count from the falling edge.
set failed 0
foreach name $clocks {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    puts "CLOCK FAIL: $corner: the constraints define no clock $name"
    set failed 1
    continue
  }
  set half [expr {[get_property $clock period] / 2.0}]
  set registers {}
  set macros {}
  set unknown 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall] || abs($rise) > 1e9} {
      incr unknown
      continue
    }
    set latency [expr {$rise > $fall ? $rise - $half : $rise}]
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend macros $latency
    } else {
      lappend registers $latency
    }
  }
  if {[llength $registers] == 0 || $unknown > 0} {
    puts "CLOCK FAIL: $corner: $name reaches [llength $registers] registers, $unknown without an arrival"
    set failed 1
    continue
  }

  set registers [lsort -real $registers]
  set earliest [lindex $registers 0]
  set latest [lindex $registers end]
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set skew [expr {$latest - $earliest}]
  set budget [expr {$skew_budget_pct / 100.0 * 2.0 * $half}]
  set verdict [expr {$skew <= $budget ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  set macro_text ""
  if {[llength $macros] > 0} {
    set macros [lsort -real $macros]
    set macro_text [format ", %d macros %.3f to %.3f ns" [llength $macros] [lindex $macros 0] [lindex $macros end]]
  }
  puts [format "CLOCK %s %s %s: %d registers, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns, budget %.3f ns%s" \
    $verdict $corner $name [llength $registers] $earliest $latest $mean $skew $budget $macro_text]
}

if {$failed} {
  exit 1
}
