# Outputs on core_clk, valid within 10 ns of the clock edge at the pins

set_output_delay -clock core_clk -max -2.5 [get_ports {spi_miso host_irq gpio[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {spi_miso host_irq gpio[*]}]
