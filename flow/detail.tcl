# Electrical repair, detailed placement and the placed-design reports
source flow/settings.tcl
set_thread_count $threads

read_kit slow
read_db $build_dir/scan.odb

package require json
set handle [open $design_json]
set sdc_files [dict get [json::json2dict [read $handle]] flow sdc]
close $handle

foreach sdc $sdc_files {
  read_sdc $sdc
}
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Electrical repair and legal placement. The mode's case analysis is lifted
# for the repair, since it leaves the scan enable and the other test controls
# constant and repair_design then skips their nets (scan_en reached 8,400
# pins unbuffered).
write_sdc $build_dir/place_mode.sdc
set handle [open $build_dir/place_mode.sdc]
set constants [regexp -all -inline -line {^set_case_analysis \S+ .*$} [read $handle]]
close $handle
foreach constant $constants {
  regexp {^set_case_analysis \S+ (.*)$} $constant -> objects
  eval unset_case_analysis $objects
}
estimate_parasitics -placement
repair_design
foreach constant $constants {
  eval $constant
}
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/place.odb

# Timing at the slow corner, with the constraints' derates and uncertainty
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  > $report_dir/place_paths.txt
utl::redirectStringBegin
report_worst_slack -max -digits 3
report_tns -digits 3
set summary [utl::redirectStringEnd]
regexp {worst slack (?:max )?(\S+)} $summary -> wns
regexp {tns (?:max )?(\S+)} $summary -> tns

# Worst endpoint of each unit
utl::redirectStringBegin
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end
set endpoints [utl::redirectStringEnd]
foreach line [split $endpoints "\n"] {
  if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \(} $line -> endpoint slack]} {
    continue
  }
  set unit top
  if {[regexp {bin[_\[\\]+(\d+)} $endpoint -> index]} {
    set unit bin_$index
  } else {
    foreach {label prefix} $units {
      if {[string match "*$prefix/*" $endpoint]} {
        set unit $label
      }
    }
  }
  if {![info exists worst($unit)] || $slack < [lindex $worst($unit) 0]} {
    set worst($unit) [list $slack $endpoint]
  }
}
# Congestion from a global route that is not kept
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $report_dir/place_congestion.rpt
set route_log [utl::teeStringEnd]
set overflow unknown
regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow

set report [open $report_dir/place_summary.txt w]
puts $report "setup at the slow corner after detailed placement: WNS $wns ns, TNS $tns ns"
puts $report "global route overflow: $overflow"
puts $report [format "%-10s %9s  %s" unit slack_ns endpoint]
foreach unit [lsort -dictionary [array names worst]] {
  puts $report [format "%-10s %9.3f  %s" $unit {*}$worst($unit)]
}
close $report
puts "detail: WNS $wns ns, TNS $tns ns, overflow $overflow"

# Pictures of the placed design, drawn without a display
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 800 $report_dir/place.png
save_image -width 800 -display_option {"Heat Maps/Placement Density" true} $report_dir/place_density.png
save_image -width 800 -display_option {"Heat Maps/Routing Congestion" true} $report_dir/place_congestion.png
