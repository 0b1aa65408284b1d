# Hold at the SRAM inputs
# Repair gives the macros' data, address and control inputs 0.07 ns of hold
# beyond its own margin, so that they keep at least 0.10 ns at the fast
# corner once routed (r15 kept 0.04 ns, the margin alone). This uncertainty
# on the macros' clock pins belongs to the repair sessions only and never
# reaches the constraints that the sign-off and the views read.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ A_*CLK"]
set_clock_uncertainty -hold 0.12 $sram_clock_pins

# An uncertainty on a pin replaces the clock's for both checks, so the pins
# get core_clk's setup uncertainty back (3% of the period, as the
# constraints give it). With the hold value alone, repair timed the SRAM
# inputs 0.225 ns early: r32's ECO read +0.35 ns where the sign-off read
# +0.299 ns at an SRAM byte mask.
set core_period [get_property [get_clocks core_clk] period]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] $sram_clock_pins
