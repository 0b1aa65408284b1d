# Data slew in repair
# The kit's Liberty lets a pin take 2.5 ns of slew, so repair_design kept
# drive-1 buffers on 180 to 310 fF and left stages of 1.2 to 1.4 ns in the
# worst paths of r15 and of the first trials of the new clock tree. The
# repairs after the clock tree and after global routing hold every pin to
# 0.75 ns, a tenth of the period. Placement keeps the kit's limit: the same
# hold there cost 1.5% of cell area and put the placed design over its
# utilization tolerance. The sign-off and the views read the constraints
# alone.
set_max_transition 0.75 [current_design]
