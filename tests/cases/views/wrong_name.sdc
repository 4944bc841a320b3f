create_clock -name core_clk -period 941.176 [get_ports {core_clk}]
set_input_delay -clock core_clk -max 471 [get_ports {fh_tvalid}]
# The port is iq_tvalid; the check must report the misspelt name.
set_output_delay -clock core_clk -max 1323 [get_ports {iq_valid}]
