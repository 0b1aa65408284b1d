# JTAG pins against tck

# TDI and TMS, driven on the falling edge
set_input_delay -clock tck -clock_fall -max 40.0 [get_ports {tdi tms}]
set_input_delay -clock tck -clock_fall -min 0.0 [get_ports {tdi tms}]

# TDO, launched on the falling edge
set_output_delay -clock tck -max 40.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# TAP reset
# trst_n is asynchronous to TCK, so it gets the bound of every asynchronous
# input. Its release is safe in any cycle because TMS is held high then and
# the TAP stays in Test-Logic-Reset.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
