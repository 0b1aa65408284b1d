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

# scan data pins
# The scan inputs afe_data[5:0] also feed the SCD pins of the chain heads.
# With the scan enable low no SCD pin takes anything, but the kit's scan flops
# time SCD whatever SCE holds. Timed from TCK, a scan input's path is a
# crossing into afe_clk or core_clk that no bound of one core_clk period can
# hold after 40 ns at the pins, so every SCD pin is held constant in this mode.
set scan_data_pins [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "name == SCD"]
set_case_analysis 0 $scan_data_pins

# clock domains
source $constraints_dir/crossings.tcl

# clock tree built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
