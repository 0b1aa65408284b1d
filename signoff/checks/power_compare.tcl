# Power of the final netlist under two simulated activities, at the typical corner
source flow/settings.tcl
source signoff/checks/activity.tcl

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

foreach {name file} $activities {
  if {[catch {annotate_activity [read_activity $file]} pins]} {
    puts "POWER FAIL: $name: $pins"
    exit 1
  }

  lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
  puts [format "POWER %s %.3f mW (internal %.3f, switching %.3f, leakage %.4f) on %d pins" \
    $name [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] $pins]
}
