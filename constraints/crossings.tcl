# Bounds between the asynchronous clocks

# afe_clk and core_clk
# The AFE FIFO's Gray pointers meet 2-flop synchronizers and its words are read
# only after their pointer has crossed, so one core_clk period bounds the skew.
# The core reset reaches the afe_clk reset synchronizer the same way.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks afe_clk] -to [get_clocks core_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks afe_clk]
set_false_path -hold -from [get_clocks afe_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks afe_clk]

# core_clk to tck
# BIST done is synchronized into TCK and the pass bits are taken only after it.
# The output cells of the boundary register take a snapshot of the core.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

# tck to core_clk and afe_clk
# The BIST request meets a synchronizer in bist_ctrl. Under EXTEST the update
# stages of the input cells drive the core's inputs, and the core's state means
# nothing then, so these paths need only the bound.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks afe_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks afe_clk]

# afe_clk pins to tck
# Under SAMPLE and EXTEST the input cells of the AFE pins capture a snapshot on
# TCK. The 11.5 ns input delay alone exceeds the 7.5 ns crossing bound, which
# counts it, so we give these paths one more TCK period instead.
set_multicycle_path -setup 2 -end -from [get_clocks afe_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks afe_clk] -to [get_clocks tck]
