# Routing, ROUTE_STEP global (with repair and diodes) or detail
source flow/settings.tcl
set_thread_count $threads
set step $::env(ROUTE_STEP)

read_kit {slow fast}
read_db [expr {$step eq "global" ? "$build_dir/cts.odb" : "$build_dir/groute.odb"}]

package require json
set handle [open $design_json]
set sdc_files [dict get [json::json2dict [read $handle]] flow sdc]
close $handle
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
source flow/sram_hold.tcl
source flow/macro_diodes.tcl

set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set diode sg13g2_antennanp

# Worst paths to a file, slack by group and corner to the log
proc slack_summary {label} {
  global report_dir
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $report_dir/${label}_setup.txt
  report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $report_dir/${label}_hold.txt
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
  }
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}

if {$step eq "global"} {

  # Global routing
  # Metal2 carries the pins and most short wires, and crowding it slows the
  # detailed router most, so it keeps the least of its capacity.
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  pin_access
  if {[catch {
    global_route -congestion_iterations 50 -congestion_report_file $report_dir/groute_congestion.rpt -verbose
  } message]} {
    write_db $build_dir/groute_failed.odb
    error "route: global routing failed (see the congestion report): $message"
  }
  estimate_parasitics -global_routing
  slack_summary groute_start

  # Setup this far from met has come from the placement (slice cells behind
  # their macro, with wires of millimetres around it), which repair cannot
  # mend, so the stage stops before it. Missing a few logic levels' worth is
  # left to repair.
  set start_limit -3.0
  tee -variable worst -quiet {report_worst_slack -max -digits 3}
  regexp {worst slack max (\S+)} $worst -> wns
  if {$wns < $start_limit} {
    write_db $build_dir/groute_failed.odb
    error "route: setup WNS $wns ns after global routing, below $start_limit ns"
  }

  # Clock balance on the global routes
  # The bin SRAMs are walls that no wire below TopMetal1 crosses upright, and
  # the tree's longer branches route round them. On the derivative's first
  # release run (r21) a balance on the placement estimate delayed branches
  # that global routing then made 0.13 ns later on average and up to 0.27 ns,
  # so 306 registers came after 2.0 ns. Branches and early leaves are
  # therefore balanced here, and each pass routes its new nets before the
  # next one reads the arrivals.
  # insert_buffer stops with a floating-point exception in the legalizer while
  # the global routes' parasitics are loaded, so each pass inserts on the
  # placement estimate and reads the arrivals on the routes again after it.
  source flow/clock_balance.tcl
  set ::balance_names 0
  set pass_start {
    estimate_parasitics -placement
    global_route -start_incremental
  }
  set pass_end {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  # The ceiling is the 2.0 ns insertion target less 0.1 ns for what detailed
  # routing adds.
  set ceiling 1.9
  set repeaters [repeat_long_branches 400 0.20 2 $pass_start $pass_end route]
  set branch_buffers [balance_branches 0.12 $ceiling 4 $pass_start $pass_end route]
  # Leaves are delayed where all their registers come 0.15 ns or more
  # before the ceiling. Detailed routing made some early registers up to
  # 0.1 ns earlier still than their global routes did: on r26 (derivative)
  # the balance left 1.661 to 1.977 ns at global route, and the routed chip
  # read 1.563 to 1.992 ns before the ECO, whose 20 skew buffers then left
  # 73 registers more than 0.35 ns before the latest (skew 0.373 ns). At
  # 0.24 the leaves' step stopped near 1.66 ns.
  set leaf_buffers [balance_leaves 0.15 $ceiling 4 $pass_start $pass_end]
  set values [dict values [core_clk_latencies]]
  puts [format "route: core_clk registers %.3f to %.3f ns at the slow corner after %d repeaters, %d balance buffers and %d early-leaf buffers" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $repeaters $branch_buffers $leaf_buffers]

  # Repair with the global routes' parasitics
  source flow/data_slew.tcl
  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/groute_congestion.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0.35 -repair_tns 100
  repair_timing -hold -hold_margin 0.05
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/groute_congestion.rpt

  # Antenna diodes on the global routes
  repair_antennas $diode -iterations 5 -ratio_margin 10
  check_placement -verbose

  estimate_parasitics -global_routing
  slack_summary groute
  write_guides $build_dir/route.guide
  write_db $build_dir/groute.odb

} else {

  # Detailed routing starts only from a clean global route with setup nearly
  # met. Global-route parasitics read about half a nanosecond worse than the
  # extracted ones, hence the limit.
  set wns_limit -0.3
  if {![grt::have_routes]} {
    error "route: the database holds no global routes"
  }
  estimate_parasitics -global_routing
  tee -variable worst -quiet {report_worst_slack -max -digits 3}
  regexp {worst slack max (\S+)} $worst -> wns
  if {$wns < $wns_limit} {
    error "route: setup WNS $wns ns at global route, below $wns_limit ns"
  }

  # Antenna diodes at the SRAMs (flow/macro_diodes.tcl), after the last
  # repair of the global-route stage, with their wires routed globally
  global_route -start_incremental
  macro_diodes $diode
  place_new_cells
  check_placement -verbose
  global_connect
  global_route -end_incremental -congestion_report_file $report_dir/route_diodes_congestion.rpt

  # Detailed routing
  detailed_route \
    -output_drc $report_dir/route_drc.rpt \
    -output_maze $build_dir/route_maze.log \
    -drc_report_iter_step 10 \
    -verbose 1

  # Antennas left by the router get diodes and a second routing pass
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas $diode -iterations 1
    detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
  }
  check_antennas -report_file $report_dir/route_antennas.txt
  if {![design_is_routed]} {
    error "route: nets are left unrouted"
  }
  write_db $build_dir/route.odb

  # Timing on extracted parasitics, which the timer takes only from a SPEF
  extract_corners route
  slack_summary route
}
