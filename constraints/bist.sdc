# Memory BIST, started and read through the TAP with test_mode low

set constraints_dir [file dirname [info script]]

# clocks
set core_period 7.5
set afe_period 15.0
source $constraints_dir/clocks.tcl
source $constraints_dir/afe_ctl.tcl

# mode
# The BIST instruction is held in the TAP's decode register while the run
# goes on, so bist_req stays high and the boundary register is idle.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_pins u_tap/extest_reg/Q]
set_case_analysis 0 [get_pins u_tap/sample_reg/Q]
set_case_analysis 0 [get_pins u_tap/scan_ir_reg/Q]
set_case_analysis 1 [get_pins u_tap/bist_req_reg/Q]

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
