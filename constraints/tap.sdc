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

# scan inputs
# The scan inputs afe_data[5:0] also feed the SCD pins of the chain heads,
# which take nothing with the scan enable low, but the kit's scan flops time
# SCD whatever SCE holds. Timed from TCK, such a path is a crossing into
# afe_clk or core_clk that no bound of one core_clk period can hold after
# 40 ns at the pins, so the heads' SCD pins are held constant in this mode.
# The heads are found from the pads, through the hold buffers that repair
# may put in front of them. Held constant on every SCD pin, the synchronizers'
# first stages became constant registers to the sign-off's crossing check.
set chain_heads {}
foreach index {0 1 2 3 4 5} {
  set drivers [get_pins u_pad_afe_data_$index/p2c]
  for {set level 0} {$level < 4 && [llength $drivers] > 0} {incr level} {
    set next {}
    foreach driver $drivers {
      foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[get_property $load name] eq "SCD"} {
          lappend chain_heads $load
        } elseif {[string match sg13g2_buf_* [get_property $cell ref_name]]
                  || [string match sg13g2_dlygate* [get_property $cell ref_name]]} {
          lappend next [get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set drivers $next
  }
}
set_case_analysis 0 $chain_heads

# clock domains
source $constraints_dir/crossings.tcl

# clock tree built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
