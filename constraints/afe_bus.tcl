# AFE sample bus, valid 3.5 ns either side of the rising afe_clk edge at the pins

set_input_delay -clock afe_clk -max 11.5 [get_ports {afe_data[*] afe_frame}]
set_input_delay -clock afe_clk -min 3.5 [get_ports {afe_data[*] afe_frame}]
