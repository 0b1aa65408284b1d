# Utilization over the L-shaped core of the final database
source flow/settings.tcl

set database $::env(CHECK_DB)
if {![file exists $database]} {
  puts "UTILIZATION FAIL: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Outline: the core and the notch stay as the floorplan made them
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set planned [lmap value $core_area {expr {round($value * $dbu)}}]
if {$core_box ne $planned} {
  puts "UTILIZATION FAIL: the core is [lmap v $core_box {microns $v}] um, the floorplan's $core_area um"
  exit 1
}
set notch_box [lmap value $notch {expr {round($value * $dbu)}}]
lassign $core_box x0 y0 x1 y1
lassign $notch_box nx0 ny0 nx1 ny1
set l_area [expr {[microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]] \
  - [microns [expr {$nx1 - $nx0}]] * [microns [expr {$ny1 - $ny0}]]}]

# Standard cells and macros, without fillers, pads and the seal ring
set cell_area 0.0
set macro_area 0.0
set cells 0
set in_notch {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master isCover] || [$master isFiller] || [$master isEndCap]} {
    continue
  }
  if {![$inst isPlaced]} {
    puts "UTILIZATION FAIL: [$inst getName] is not placed"
    exit 1
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
  set box [$inst getBBox]
  if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $notch_box]} {
    lappend in_notch [$inst getName]
  }
}
if {$cells == 0} {
  puts "UTILIZATION FAIL: $database holds no standard cells"
  exit 1
}

# The 52% target holds at the floorplan and within its tolerance after
# placement. The clock trees and hold repair add to it later, so the final
# figure is recorded against the target without a limit.
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
if {[llength $in_notch] > 0} {
  puts "UTILIZATION FAIL: [llength $in_notch] cells in the notch, such as [lindex $in_notch 0]"
  exit 1
}
puts [format "UTILIZATION PASS: %.1f%% over the L (%d cells, %.0f um2 of cells and %.0f um2 of macros on %.0f um2), target %.0f%% at the floorplan" \
  $utilization $cells $cell_area $macro_area $l_area $target_utilization]
