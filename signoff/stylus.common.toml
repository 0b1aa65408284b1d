# Modes, corners, macros, crossings and exceptions that the stylus chip's
# sign-off, the metal-only ECO's sign-off and the eight-bin derivative's
# sign-off share. Each includes it after its own limits file.

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/tap.sdc"]

# The kit's corners, with the pad cells' Liberty added to each
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAMs
# Both are named with the kit's views in sg13g2_sram, which the flow reads too.
# The platform's copy of the 64x64 Liberty, which sign-off would find first,
# gives A_DOUT a max_capacitance of "6.4e-14" pF, a value in farads.
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# Clock-domain crossings and asynchronous inputs

# SAMPLE and EXTEST capture live pins and the core's outputs on TCK
[[crossing]]
scheme = "other"
from = ["afe_data", "afe_frame", "afe_clk", "core_clk", "spi_sck", "spi_cs_n", "spi_mosi", "gpio", "rst_n",
        "u_core.u_host.u_afe_ctl.afe_ctl_*_reg", "u_core.u_host.u_spi.spi_miso*_reg",
        "u_core.u_host.u_regs.host_irq_reg", "u_core.u_host.u_regs.gpio_o*_reg"]
to = ["u_boundary.*serial_out_reg"]
reason = "a boundary capture cell takes a snapshot of its pin or of the core's output by definition, and only the tester reads it"

# trst_n resets the TAP and the boundary register directly
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP asynchronously. trst_n is released with tms high, so the TAP stays in Test-Logic-Reset and every TCK register keeps its reset value on the edge that meets the release"

# Scan mode bypasses the reset synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in scan mode rst_n reaches every register directly and the tester changes it only while the scan clocks are stopped"

# Chip reset and the afe_clk reset behind it
[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_core_reset.stage2_reg", "u_boundary.u_cell_rst_n.hold_reg"]
reason = "rst_n is released through u_core_reset on core_clk, and its output again through u_afe_reset on afe_clk. Under EXTEST the boundary cell of rst_n stands in for the pin"

# Asynchronous host pins
[[crossing]]
scheme = "synchroniser"
from = ["spi_sck", "spi_cs_n", "spi_mosi", "gpio", "u_boundary.u_cell_spi_*.hold_reg", "u_boundary.g_gpio*.u_cell_gpio_in.hold_reg"]
reason = "each SPI and GPIO input has its own 2-flop synchronizer on core_clk, and under EXTEST the boundary cells stand in for the pins"

# AFE FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_afe_rx.u_fifo.wr_*_reg", "u_core.u_afe_rx.u_fifo.rd_*_reg"]
reason = "Gray-coded pointers through sync_2ff. Synthesis shares each pointer's top Gray bit with its binary count, which is the same signal"

# AFE FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_core.u_afe_rx.u_fifo.entry_reg"]
reason = "an entry is read only after the synchronized write pointer has passed it, and it is not written again until the read pointer has come back"

# BIST request and done
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_req_reg", "u_core.u_bist.bist_done_reg"]
reason = "the BIST request crosses into core_clk and done into TCK, each through its own sync_2ff"

# BIST pass bits
[[crossing]]
scheme = "qualified"
from = ["u_core.u_bist.bist_pass_reg"]
reason = "the TAP takes the pass bits only once the synchronized done is high, and they stay unchanged until the next run"

# EXTEST drives the AFE capture registers from the boundary register
[[crossing]]
scheme = "other"
from = ["u_boundary.g_afe_data_*.u_cell_afe_data.hold_reg", "u_boundary.u_cell_afe_frame.hold_reg"]
modes = ["tap"]
reason = "under EXTEST the core's inputs come from the boundary register and nothing the core computes then reaches a pin, so a metastable AFE capture register is harmless"

# Output pads drive the board
[[timing.macro_pin]]
name = ["u_pad_afe_ctl_clk/pad", "u_pad_afe_ctl_data/pad", "u_pad_afe_ctl_strobe/pad", "u_pad_spi_miso/pad",
        "u_pad_host_irq/pad", "u_pad_gpio_*/pad", "u_pad_tdo/pad"]
reason = "the output pads' Liberty limits the pad pin to about 2 pF, while the board load is 10 pF, which their delay tables cover up to 15 pF"

# Scan
[[inserted]]
hold = { test_mode = 0 }
stage = "layout"
reason = "scan chains and lockup latches are stitched after global placement, and test_mode low keeps scan mode and the scan enable off"

# Power from the sustained workload of the testbench
[power]
workload = "test=workload"

# Lockup latches, one wherever a scan chain changes clock
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches that the scan stitch puts wherever a chain passes between afe_clk and core_clk registers"

# No routed signal wire above Metal5 (the ports sit on the TopMetal2 bond pads)
[[goal]]
figure = "wire_length_TopMetal1_um"
max = 0

[[goal]]
figure = "wire_length_TopMetal2_um"
max = 0
