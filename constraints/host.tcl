# SPI and GPIO inputs

# SCK, CS_N, MOSI and the GPIO inputs are asynchronous and each meets a
# 2-flop synchronizer on core_clk, so their paths are bounded to one core_clk
# period from the pin and have no hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {spi_sck spi_cs_n spi_mosi gpio[*]}]
set_false_path -hold -from [get_ports {spi_sck spi_cs_n spi_mosi gpio[*]}]
