# Timing-driven global placement with the functional constraints
source flow/settings.tcl
set_thread_count $threads

read_kit slow
read_db $build_dir/spares.odb

package require json
set handle [open $design_json]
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

# Global placement
# The placer's second timing-driven pass with kept repairs stopped it on a
# failed assertion in the timer's required times (Rebuffer::fullyRebuffer)
# in five of eight runs since r08, and no first pass ever did. One pass is
# kept, late enough (25% overflow) for its buffers to stay where it puts them.
global_placement -timing_driven -routability_driven -density $place_density \
  -timing_driven_net_reweight_overflow {25}
global_connect
write_db $build_dir/global.odb
