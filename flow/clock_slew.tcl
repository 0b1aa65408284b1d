# Register clock pins over the clock slew limit at the typical corner, on the
# routed design's nominal extraction, for the ECO
source flow/settings.tcl
set_thread_count $threads
set spef $::env(SLEW_SPEF)
set list_file $::env(SLEW_LIST)

# The sign-off holds register clock pins to 150 ps at the typical corner,
# where it times the nominal extraction. Pins within 10 ps of that are listed.
set slew_limit 0.140

read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
foreach lib [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $sram_dir/lib/${bin_sram}_typ_1p20V_25C.lib \
  $sram_dir/lib/${fifo_sram}_typ_1p20V_25C.lib] {
  read_liberty $lib
}
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $spef

set listed {}
set worst 0.0
set count 0
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */GATE_N]] {
  if {![regexp {^sg13g2_(s?dfr|dll)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  incr count
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $slew_limit} {
    lappend listed [list [get_full_name $pin] $slew]
  }
}
if {$count == 0} {
  error "clock_slew: no register clock pin found"
}
set handle [open $list_file w]
foreach entry $listed {
  puts $handle [format "%s %.4f" {*}$entry]
}
close $handle
puts [format "clock_slew: %d register clock pins, worst %.1f ps, %d over %.0f ps" \
  $count [expr {$worst * 1000}] [llength $listed] [expr {$slew_limit * 1000}]]
