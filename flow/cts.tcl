# Clock trees for core_clk, afe_clk and tck, then timing repair at both corners
source flow/settings.tcl
set_thread_count $threads

read_kit {slow fast}
read_db $build_dir/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

package require json
set handle [open design.json]
set sdc_files [dict get [json::json2dict [read $handle]] flow sdc]
close $handle
foreach sdc $sdc_files {
  read_sdc $sdc
}

set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Clock gate clones
# The tree builder hangs every clock gate at the same depth and builds the
# tree below each gate on its own, so a gate whose registers spread over the
# die clocks them up to 1.5 ns later than its neighbours. For a gate of a few
# registers it builds one small H-tree without sink clusters, and in r05 one
# leaf of it drove four registers 520 um apart at 243 ps of slew. A gate whose
# registers span more than 200 um (half perimeter) is therefore split by
# halving its registers along the longer side, and each part gets its own
# copy of the gate at its centre.
set span_limit [expr {round(200.0 * $dbu)}]

proc split_by_span {sinks} {
  global span_limit
  set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span_limit || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap iterm $sinks {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]]] [split_by_span [lrange $sorted $half end]]]
}

set clones 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match sg13g2_slgcp_* [$master getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks [lsearch -all -inline -not [$gated_net getITerms] [$gate findITerm GCLK]]
  set parts [split_by_span $sinks]
  if {[llength $parts] == 1} {
    continue
  }
  set index 0
  foreach part $parts {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $master [$gate getName]_part$index]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block [$gated_net getName]_part$index]
      [$copy findITerm GCLK] connect $copy_net
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr clones
    }
    set x 0
    set y 0
    foreach iterm $part {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    $copy setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "cts: $clones clock gate clones"
detailed_placement

# Clock trees
# Every buffer of the kit has a fanout limit of 8, the tree's own included,
# so a leaf cluster holds 8 sinks at most.
repair_clock_inverters
clock_tree_synthesis \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# Clock nets over the fanout limit
# The tree builder leaves out the buffers of short H-tree branches, so the
# root of a compact gated tree can drive all 16 of its level-4 buffers. Such
# loads are split by position into groups of 8, each behind a copy of the
# driving buffer.
set splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= 8 || $driver eq "NULL"} {
    continue
  }
  set keyed [lmap iterm $loads {list [lindex [[$iterm getInst] getLocation] 0] $iterm}]
  set loads [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set master [[$driver getInst] getMaster]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set name [$net getName]_split[incr splits]
    set buffer [odb::dbInst_create $block $master $name]
    set group_net [odb::dbNet_create $block ${name}_net]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $group_net
    set x 0
    set y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
      $iterm disconnect
      $iterm connect $group_net
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
}
puts "cts: $splits buffers under crowded clock nets"
estimate_parasitics -placement
detailed_placement

# Constraints again with the trees built, so that port delays count from the
# clocks' arrival at the registers
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}

# Electrical repair
# The mode's case analysis leaves the scan enable, the scan-mode net and the
# TAP's EXTEST line constant, and repair_design skips constant nets, so it is
# lifted for this repair alone, as at placement.
estimate_parasitics -placement
write_sdc $build_dir/cts_mode.sdc
set handle [open $build_dir/cts_mode.sdc]
set constants [regexp -all -inline -line {^set_case_analysis \S+ .*$} [read $handle]]
close $handle
foreach constant $constants {
  regexp {^set_case_analysis \S+ (.*)$} $constant -> objects
  eval unset_case_analysis $objects
}
repair_design
foreach constant $constants {
  eval $constant
}

# Timing repair. The functional mode also checks every SCD pin, since the
# kit's scan flops time it whatever SCE holds, so the shift paths get their
# hold repair here too.
set setup_margin 0.1
set hold_margin 0.05
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
write_db $build_dir/cts.odb

# Reports
estimate_parasitics -placement
utl::redirectFileBegin $report_dir/cts_clocks.txt
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
foreach clock {core_clk afe_clk tck} {
  report_clock_latency -clocks $clock -digits 3
}
utl::redirectFileEnd
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $report_dir/cts_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $report_dir/cts_hold.txt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_tns -max -digits 3
report_tns -min -digits 3
report_design_area

# No signal net may drive more than the kit's fanout limit
set crowded {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] > 9} {
    lappend crowded [$net getName]
  }
}
if {[llength $crowded] > 0} {
  error "cts: [llength $crowded] nets over 8 loads: [lrange $crowded 0 9]"
}

# Leaf spread
# A leaf net is a clock net whose loads are all register or latch clock pins,
# clock gates aside.
# Its loads' half perimeter is listed when it exceeds twice the cluster
# diameter.
set spread_limit 120.0
set wide_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
  set masters [lmap iterm $loads {[$iterm getInst] getMaster}]
  if {[llength $loads] == 0 || [lsearch -not [lmap master $masters {$master isSequential}] 1] >= 0
      || [lsearch -glob [lmap master $masters {$master getName}] sg13g2_slgcp_*] >= 0} {
    continue
  }
  set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
  set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$spread > $spread_limit} {
    lappend wide_leaves [list $spread [$net getName] [llength $loads]]
  }
}
set handle [open $report_dir/cts_leaves.txt w]
puts $handle "[llength $wide_leaves] leaf nets whose loads span more than $spread_limit um (half perimeter)"
foreach leaf [lsort -real -decreasing -index 0 $wide_leaves] {
  puts $handle [format "%8.1f um %3d loads  %s" {*}[lrange $leaf 0 0] [lindex $leaf 2] [lindex $leaf 1]]
}
close $handle
puts "cts: [llength $wide_leaves] leaf nets span more than $spread_limit um"
