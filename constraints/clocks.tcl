# Chip clocks, with the periods that the mode file sets

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# afe_clk
create_clock -name afe_clk -period $afe_period [get_ports afe_clk]
set_clock_uncertainty -setup [expr {0.03 * $afe_period}] [get_clocks afe_clk]
set_clock_uncertainty -hold 0.05 [get_clocks afe_clk]

# tck
# The tester's TCK jitter does not scale with its 100 ns period, so its setup
# uncertainty is an absolute 0.225 ns and not 3% of the period.
create_clock -name tck -period 100.0 [get_ports tck]
set_clock_uncertainty -setup 0.225 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
