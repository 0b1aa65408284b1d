# Functional mode, with BYPASS, IDCODE or SAMPLE in the TAP

set constraints_dir [file dirname [info script]]

# clocks
set core_period 7.5
set afe_period 15.0
source $constraints_dir/clocks.tcl
source $constraints_dir/afe_ctl.tcl

# mode
# test_mode is low in use, which keeps scan mode off whatever the TAP holds,
# and EXTEST belongs to the tap mode. SAMPLE, IDCODE and the start of a BIST run
# stay free, so the BIST request's synchronizer is timed here.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_pins u_tap/extest_reg/Q]

# pins
source $constraints_dir/board.tcl
source $constraints_dir/jtag.tcl
source $constraints_dir/afe_bus.tcl
source $constraints_dir/host.tcl
source $constraints_dir/outputs.tcl
source $constraints_dir/reset.tcl

# clock domains
source $constraints_dir/crossings.tcl

# clock tree built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
