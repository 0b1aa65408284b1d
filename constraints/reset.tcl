# Chip reset pin

# rst_n is asynchronous. In use it reaches only the core_clk reset
# synchronizer, and in scan mode it bypasses the synchronizers to every
# register. Either way its paths are bounded to one core_clk period from the
# pin, and removal is left to the synchronizer or to the tester.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
