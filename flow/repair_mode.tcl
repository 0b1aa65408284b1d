# Timing repair with the constraints of one mode alone
source flow/settings.tcl
set_thread_count $threads
set mode $::env(REPAIR_MODE)
set database $::env(REPAIR_DB)

read_kit {slow fast}
read_db $database

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source flow/sram_hold.tcl
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# The flow's other stages see only the functional mode. The scan ports,
# the boundary register's pads and the scan outputs at speed are timed in
# the test modes alone, so each gets its repair here.
set routed [grt::have_routes]
proc slack_by_corner {label} {
  global mode routed
  if {$routed} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  puts "repair_mode: $mode $label"
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
  }
}

slack_by_corner "before repair"

if {$routed} {
  global_route -start_incremental
}
repair_timing -setup -setup_margin 0.35 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
if {$routed} {
  global_route -end_incremental -congestion_report_file $report_dir/repair_${mode}_congestion.rpt
}
check_placement -verbose

slack_by_corner "after repair"
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 3 \
  > $report_dir/repair_${mode}_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3 \
  > $report_dir/repair_${mode}_hold.txt
write_db $database
