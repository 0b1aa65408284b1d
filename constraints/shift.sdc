# Scan shift at 25 MHz

set constraints_dir [file dirname [info script]]

# clocks
# The tester pulses core_clk and afe_clk together while shifting, so paths
# between them are timed as synchronous and the lockup latches cover the skew.
set core_period 40.0
set afe_period 40.0
source $constraints_dir/clocks.tcl

# mode
# Scan mode with the scan enable on afe_frame high. rst_n stays high while
# the chains shift, since in scan mode it reaches every register.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_pins u_tap/extest_reg/Q]
set_case_analysis 0 [get_pins u_tap/sample_reg/Q]
set_case_analysis 1 [get_pins u_tap/scan_ir_reg/Q]
set_case_analysis 0 [get_pins u_tap/bist_req_reg/Q]
set_case_analysis 1 [get_ports afe_frame]
set_case_analysis 1 [get_ports rst_n]

# pins
source $constraints_dir/board.tcl
source $constraints_dir/jtag.tcl
source $constraints_dir/host.tcl

# scan ports
# The AFE data pins and every output but TDO are timed against core_clk, 10 ns
# from the clock edge at the pins. afe_data[5:0] carry the scan inputs and six
# output pads the scan outputs.
set_input_delay -clock core_clk -max 10.0 [get_ports afe_data[*]]
set_input_delay -clock core_clk -min 0.0 [get_ports afe_data[*]]
set_output_delay -clock core_clk -max 10.0 [get_ports {afe_ctl_clk afe_ctl_data afe_ctl_strobe spi_miso host_irq gpio[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {afe_ctl_clk afe_ctl_data afe_ctl_strobe spi_miso host_irq gpio[*]}]

# core_clk to tck
# The BIST done flag shifts with its chain and reaches the TAP's synchronizer.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

# afe_clk and core_clk registers
# While the chains shift, the scan enable is high under case analysis and every
# scan flop takes SCD, so the D pins of registers fed across afe_clk and
# core_clk (the AFE FIFO's Gray pointer synchronizers and its read side) take
# nothing in this mode. Their hold checks, which the skew between the two trees
# sets, are left out; the scan paths across the two clocks keep theirs, and the
# crossing keeps its setup bound.
# The lockup latches are no flops, so their D pins keep the check, and so do
# the paths from the pads, which the sign-off holds to their budget in every
# mode.
set core_d_pins [get_pins -of_objects [all_registers -clock core_clk -edge_triggered -cells] -filter "name == D"]
set afe_d_pins [get_pins -of_objects [all_registers -clock afe_clk -edge_triggered -cells] -filter "name == D"]
set core_flops [all_registers -clock core_clk -edge_triggered -clock_pins]
set afe_flops [all_registers -clock afe_clk -edge_triggered -clock_pins]
set_false_path -hold -from $afe_flops -to $core_d_pins
set_false_path -hold -from $core_flops -to $afe_d_pins

# clock tree built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
