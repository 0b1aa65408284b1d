# Scan capture at speed

set constraints_dir [file dirname [info script]]

# clocks
set core_period 7.5
set afe_period 15.0
source $constraints_dir/clocks.tcl

# mode
# Scan mode is test_mode high with SCAN in the TAP's decode register, and the
# scan enable on the afe_frame pin is low while the chains capture.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_pins u_tap/extest_reg/Q]
set_case_analysis 0 [get_pins u_tap/sample_reg/Q]
set_case_analysis 1 [get_pins u_tap/scan_ir_reg/Q]
set_case_analysis 0 [get_pins u_tap/bist_req_reg/Q]
set_case_analysis 0 [get_ports afe_frame]

# pins
source $constraints_dir/board.tcl
source $constraints_dir/jtag.tcl
source $constraints_dir/afe_bus.tcl
source $constraints_dir/host.tcl
source $constraints_dir/outputs.tcl
source $constraints_dir/reset.tcl

# scan outputs on the AFE control pads, valid within 10 ns of core_clk at the pins
set_output_delay -clock core_clk -max -2.5 [get_ports {afe_ctl_clk afe_ctl_data afe_ctl_strobe}]
set_output_delay -clock core_clk -min 0.0 [get_ports {afe_ctl_clk afe_ctl_data afe_ctl_strobe}]

# clock domains
source $constraints_dir/crossings.tcl

# clock tree built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
