# AFE control clock, data and strobe

# forwarded clock
# The divider register in u_afe_ctl drives the pad through the boundary and
# scan-out muxes. We create the clock on the port, after the register and the
# muxes, because the clock tree builder stops on a clock created on a divider's
# own output.
create_generated_clock -name afe_ctl_clk -source [get_ports core_clk] -divide_by 8 [get_ports afe_ctl_clk]
set_clock_uncertainty -setup 1.8 [get_clocks afe_ctl_clk]
set_clock_uncertainty -hold 0.05 [get_clocks afe_ctl_clk]

# data and strobe, 20 ns either side of the rising edge at the pins
set_output_delay -clock afe_ctl_clk -max 20.0 [get_ports {afe_ctl_data afe_ctl_strobe}]
set_output_delay -clock afe_ctl_clk -min -20.0 [get_ports {afe_ctl_data afe_ctl_strobe}]

# Data and strobe change only on the core_clk edge where afe_ctl_clk falls,
# so we time setup over the four core_clk periods up to the next rising edge
# and hold against the rising edge before the launch. The assertion
# launch_on_falling_edge in afe_ctl checks the launch edge in every simulation.
set_multicycle_path -setup 4 -start -from [get_clocks core_clk] -to [get_clocks afe_ctl_clk]
set_multicycle_path -hold 7 -start -from [get_clocks core_clk] -to [get_clocks afe_ctl_clk]
