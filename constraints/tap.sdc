# Boundary-scan tests with EXTEST in the TAP

set constraints_dir [file dirname [info script]]

# clocks
set core_period 7.5
set afe_period 15.0
source $constraints_dir/clocks.tcl

# mode
# EXTEST in the TAP's decode register hands every signal pad to the boundary
# register, and test_mode stays low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 1 [get_pins u_tap/extest_reg/Q]
set_case_analysis 0 [get_pins u_tap/sample_reg/Q]
set_case_analysis 0 [get_pins u_tap/scan_ir_reg/Q]
set_case_analysis 0 [get_pins u_tap/bist_req_reg/Q]

# pins
source $constraints_dir/board.tcl
source $constraints_dir/jtag.tcl
source $constraints_dir/afe_bus.tcl

# pads against tck
# The tester drives every input within 40% of the period after the falling
# edge of TCK and samples every output 40% of the period before its rising edge.
set pad_inputs [get_ports {afe_data[*] afe_frame spi_sck spi_cs_n spi_mosi gpio[*] rst_n}]
set pad_outputs [get_ports {afe_ctl_clk afe_ctl_data afe_ctl_strobe spi_miso host_irq gpio[*]}]
set_input_delay -clock tck -clock_fall -max 40.0 -add_delay $pad_inputs
set_input_delay -clock tck -clock_fall -min 0.0 -add_delay $pad_inputs
set_output_delay -clock tck -max 40.0 $pad_outputs
set_output_delay -clock tck -min 0.0 $pad_outputs

# Under EXTEST the core's inputs come from the update stages of the input
# cells, not from the pads, so a pad input reaches a core_clk or afe_clk
# register only as a scan input or through a boundary mux that EXTEST turns
# away. Such a path keeps a bound: the tester's 40 ns after the falling TCK
# edge, which the crossing bound would count as well, plus one core_clk period.
set_max_delay 47.5 -ignore_clock_latency -from $pad_inputs -to [get_clocks {core_clk afe_clk}]
set_false_path -hold -from $pad_inputs -to [get_clocks {core_clk afe_clk}]

# clock domains
source $constraints_dir/crossings.tcl

# clock tree built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
