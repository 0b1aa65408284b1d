# Power of the final netlist under two simulated activities, at the typical corner
source flow/settings.tcl

set database $::env(CHECK_DB)
set work $::env(CHECK_WORK)
set activities $::env(CHECK_ACTIVITIES)

foreach file [list $database {*}[dict values $activities]] {
  if {![file exists $file]} {
    puts "POWER FAIL: no $file"
    exit 1
  }
}
file mkdir $work

read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $sram_dir/lib/${bin_sram}_typ_1p20V_25C.lib
read_liberty $sram_dir/lib/${fifo_sram}_typ_1p20V_25C.lib
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $work/typical.spef
read_spef $work/typical.spef

# Every pin of a net takes the net's toggle rate and duty from the
# simulation, so nothing is left to the timer's default activity.
set nets [get_nets -hierarchical *]
foreach {name file} $activities {
  array unset activity
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 2]]} {
      puts "POWER FAIL: cannot read '$line' in $file"
      exit 1
    }
    set activity([lindex $line 0]) [lrange $line 1 2]
  }
  close $handle

  set pins 0
  set missing {}
  foreach net $nets {
    set net_name [string map {\\ {}} [get_full_name $net]]
    if {[[sta::sta_to_db_net $net] getSigType] in {POWER GROUND}} {
      continue
    }
    if {![info exists activity($net_name)]} {
      lappend missing $net_name
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      sta::set_power_pin_activity $pin {*}$activity($net_name)
      incr pins
    }
  }
  if {[llength $missing] > 0} {
    puts "POWER FAIL: $name: the simulation gives no activity for [llength $missing] nets, such as [lindex $missing 0]"
    exit 1
  }

  lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
  puts [format "POWER %s %.3f mW (internal %.3f, switching %.3f, leakage %.4f) on %d pins" \
    $name [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] $pins]
}
