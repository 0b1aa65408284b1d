# SRAM placement and keep-outs
source flow/settings.tcl
set_thread_count $threads

read_kit lef
read_db $build_dir/pads.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $core_area core_x0 core_y0

# num_bins: the chip's bin count, from its design file's defines (flow/settings.tcl)

# SRAMs by master and instance name
set bin_macros {}
set baseline_macros {}
set fifo_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $bin_sram && [regexp {bin[_\[\\]+(\d+)} $name -> index]} {
    lappend bin_macros [list $index $inst]
  } elseif {$master eq $bin_sram && [string match *u_baseline/* $name]} {
    lappend baseline_macros $inst
  } elseif {$master eq $fifo_sram} {
    lappend fifo_macros $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macros: no place for $name ($master)"
  }
}
set bin_macros [lsort -integer -index 0 $bin_macros]
if {[llength $bin_macros] != $num_bins} {
  error "macros: [llength $bin_macros] bin macros for NUM_BINS = $num_bins"
}
if {[llength $baseline_macros] != 1 || [llength $fifo_macros] != 1} {
  error "macros: expected one baseline SRAM and one report FIFO SRAM"
}
set capacity [expr {4 * [llength $bin_columns]}]
if {$num_bins > $capacity} {
  error "macros: the bin columns hold $capacity macros, not $num_bins"
}

proc place_at {inst x y orientation} {
  global core_x0 core_y0
  place_macro -macro_name [$inst getName] \
    -location [list [expr {$core_x0 + $x}] [expr {$core_y0 + $y}]] \
    -orientation $orientation
}

# Bin columns. Each pair faces one strip: the lower macro is mirrored so that
# its pins point up, the upper one keeps them at its bottom edge.
set macro_height [expr {[[[ord::get_db] findMaster $bin_sram] getHeight] / double($dbu)}]
set pair_pitch [expr {2 * $macro_height + $bin_strip_height + $bin_pair_gap}]
set slot 0
foreach entry $bin_macros {
  set inst [lindex $entry 1]
  lassign [lindex $bin_columns [expr {$slot / 4}]] x column_y
  set y [expr {$column_y + ($slot % 4) / 2 * $pair_pitch}]
  if {$slot % 2 == 0} {
    place_at $inst $x $y MX
  } else {
    place_at $inst $x [expr {$y + $macro_height + $bin_strip_height}] R0
  }
  incr slot
}

# Baseline SRAM on the back of the last south-west macro, pins up towards the
# elbow where the magnitudes arrive
place_at [lindex $baseline_macros 0] {*}$baseline_sram_origin MX

# Report FIFO in the north band, pins down towards the host logic
place_at [lindex $fifo_macros 0] {*}$fifo_sram_origin R0

foreach inst [concat [lmap entry $bin_macros {lindex $entry 1}] $baseline_macros $fifo_macros] {
  $inst setPlacementStatus FIRM
}

# Keep-outs: no rows within the halo of a macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build_dir/macros.odb
