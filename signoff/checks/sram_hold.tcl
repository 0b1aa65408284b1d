# Hold at the SRAM inputs at the fast corner in one mode
source flow/settings.tcl

set database $::env(CHECK_DB)
set work $::env(CHECK_WORK)
set mode $::env(CHECK_MODE)
set limit [expr {[info exists ::env(CHECK_LIMIT)] ? $::env(CHECK_LIMIT) : 0.10}]

if {![file exists $database]} {
  puts "SRAM HOLD FAIL: no database $database"
  exit 1
}
file mkdir $work

read_kit fast
read_db $database
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  puts "SRAM HOLD FAIL: $database holds no routed wires"
  exit 1
}

# Parasitics as the sign-off extracts them, scaled for the fast corner
set build_dir $work
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
extract_corners fast

# Every input of a macro but its clocks
set macro_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match A_*CLK $name]} {
      lappend macro_inputs "[$inst getName]/$name"
    }
  }
}
if {[llength $macro_inputs] == 0} {
  puts "SRAM HOLD FAIL: $database has no macro inputs"
  exit 1
}

set worst {}
set unchecked 0
foreach name $macro_inputs {
  set slack [get_property [get_pins $name] slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    incr unchecked
    continue
  }
  if {$worst eq {} || $slack < [lindex $worst 0]} {
    set worst [list $slack $name]
  }
}
if {$worst eq {}} {
  puts "SRAM HOLD FAIL: $mode: none of [llength $macro_inputs] macro inputs has a hold check"
  exit 1
}
set verdict [expr {[lindex $worst 0] >= $limit ? "PASS" : "FAIL"}]
puts [format "SRAM HOLD %s %s: worst %.3f ns at %s (limit %.2f ns), %d inputs checked, %d without a hold check" \
  $verdict $mode [lindex $worst 0] [lindex $worst 1] $limit \
  [expr {[llength $macro_inputs] - $unchecked}] $unchecked]
if {$verdict eq "FAIL"} {
  exit 1
}
