# Stylus position processor, eight-bin derivative (ten SRAM macros), flat chip
# with pad ring: the specification's limits. Clocks, ports, loads, supply and
# throughput are those of the six-bin chip; the outline is the derivative's own.
kind = "block"
kit = "ihp-sg13g2"

# the specification's planned size: about 32,000 cells
cells = 32000

[limits]
# 2% per rail at 1.25 times the heavier workload, so 1.6% at that workload itself
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
# crossings and asynchronous inputs: one core_clk period
max_delay_ns = 7.5

# Clocks. Setup uncertainty is 3% of the period (tck below is absolute), hold 50 ps.

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "bist", "tap"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "afe_clk"
modes = ["func", "capture", "bist", "tap"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.45]

[[timing.clock]]
name = "afe_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# forwarded AFE control clock, core_clk divided by 8
[[timing.clock]]
name = "afe_ctl_clk"
modes = ["func", "capture", "bist", "tap"]
period_ns = 60.0
uncertainty_ns = [0.05, 1.8]

[[timing.clock]]
name = "afe_ctl_clk"
modes = ["shift"]
period_ns = 320.0
uncertainty_ns = [0.05, 9.6]

# tester jitter on TCK does not scale with its period
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist", "tap"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.225]

# Ports, at the pins. The first entry that matches a port binds.

# AFE sample bus, valid 3.5 ns either side of the afe_clk edge
[[timing.port]]
name = ["afe_data*", "afe_frame"]
modes = ["func", "bist", "capture", "tap"]
input_ns = [3.5, 11.5]

# AFE control, launched on the falling edge of the forwarded afe_ctl_clk and
# sampled on its rising edge: 30 ns each side, of which the chip may use 10
[[timing.port]]
name = ["afe_ctl_data", "afe_ctl_strobe"]
modes = ["func", "bist"]
output_ns = [-20.0, 20.0]

# TAP, 40% of TCK outside the chip
[[timing.port]]
name = ["tdi", "tms"]
modes = ["func", "shift", "capture", "bist", "tap"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["tdo"]
modes = ["func", "shift", "capture", "bist", "tap"]
output_pct = [0.0, 40.0]

# Other pads on core_clk. Outputs are valid 10 ns after core_clk at the pins,
# which gives MISO its 40 ns after the SCK edge.
[[timing.port]]
name = "*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, -2.5]
against = "pin"

# scan shift at 25 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# boundary-scan tests, every pad against TCK
[[timing.port]]
name = "*"
modes = ["tap"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# board load on every output, in every mode
[[timing.port]]
name = "*"
load_ff = 10000

# Throughput and report latency, from the sustained workload of the testbench

[[goal]]
figure = "bench_cycles_per_solution"
max = 32768

[[goal]]
figure = "bench_report_latency_cycles"
max = 2048
