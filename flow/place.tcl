# Timing-driven global placement with the functional constraints
source flow/settings.tcl
set_thread_count $threads

read_kit slow
read_db $build_dir/pdn.odb

package require json
set handle [open design.json]
set sdc_files [dict get [json::json2dict [read $handle]] flow sdc]
close $handle

# Constraints. A warning while they are read means that one of them matches
# nothing, so it stops the run.
utl::teeStringBegin
foreach sdc $sdc_files {
  read_sdc $sdc
}
set sdc_log [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $sdc_log]} {
  error "place: the constraints have warnings"
}

set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Slice strips
# Each bin pair's cells are fenced into the strip between its two macros for
# global placement. Left free, about 1,500 of bin 3's cells went behind its
# macro and the baseline SRAM, and a clock gate's registers there spread over
# 500 um. The fences are removed again before the database is written, so that
# the buffers of later repairs are legalized where they are put.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $core_area core_x0 core_y0 core_x1 core_y1
set pairs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bin_sram && [regexp {bin[_\[\\]+(\d+)} [$inst getName] -> index]} {
    dict set pairs [expr {$index / 2}] [expr {$index % 2}] [$inst getBBox]
  }
}
set members {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [regexp {bin[_\[\\]+(\d+)} [$inst getName] -> index]} {
    dict lappend members [expr {$index / 2}] $inst
  }
}
dict for {pair boxes} $pairs {
  set lower [dict get $boxes 0]
  set upper [dict get $boxes 1]
  lassign [lindex $bin_strip_reach [expr {$pair / 2}]] west east
  set x0 [expr {max(round($core_x0 * $dbu), [$lower xMin] - round($west * $dbu))}]
  set x1 [expr {min(round($core_x1 * $dbu), [$lower xMax] + round($east * $dbu))}]
  set region [odb::dbRegion_create $block strip_$pair]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 [$lower yMax] $x1 [$upper yMin]
  set group [odb::dbGroup_create $region strip_$pair]
  foreach inst [dict get $members $pair] {
    $group addInst $inst
  }
  puts "place: strip $pair, [llength [dict get $members $pair]] cells in ([expr {$x0 / double($dbu)}],\
    [expr {[$lower yMax] / double($dbu)}]) to ([expr {$x1 / double($dbu)}], [expr {[$upper yMin] / double($dbu)}])"
}

# The placer counts the notch's blockage as fixed area inside every fence,
# which leaves a fence no free area, so the blockage is lifted while it runs.
# The notch has no rows and the placer already keeps cells out of it.
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [list [[$blockage getBBox] xMin] [[$blockage getBBox] yMin] \
    [[$blockage getBBox] xMax] [[$blockage getBBox] yMax]]
  odb::dbBlockage_destroy $blockage
}

# Global placement
# With fences, the second of two kept timing-driven repairs stops the placer
# on a failed assertion in the timer. The first pass (at an overflow of about
# 0.63) is therefore virtual and only the last one (about 0.19) is kept.
global_placement -timing_driven -routability_driven -density $place_density \
  -keep_resize_below_overflow 0.5
global_connect

foreach box $blockages {
  odb::dbBlockage_create $block {*}$box
}

foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
write_db $build_dir/global.odb
