# Hold at the SRAM inputs
# Repair gives the macros' data, address and control inputs 0.07 ns of hold
# beyond its own margin, so that they keep at least 0.10 ns at the fast
# corner once routed (r15 kept 0.04 ns, the margin alone). This uncertainty
# on the macros' clock pins belongs to the repair sessions only and never
# reaches the constraints that the sign-off and the views read.
set_clock_uncertainty -hold 0.12 \
  [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ A_*CLK"]
