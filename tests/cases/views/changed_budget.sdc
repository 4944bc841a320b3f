create_clock -name core_clk -period 941.176 [get_ports {core_clk}]
set_input_delay -clock core_clk -max 417 [get_ports {fh_tvalid}]
set_output_delay -clock core_clk -max 424 [get_ports {iq_tvalid}]
set_false_path -hold -from [get_ports {fh_tvalid}]
