# CLOCK
create_clock -name core_clk -period 941.176 [get_ports core_clk]

# PORTS
set budget 471
set_input_delay -clock core_clk -max $budget [get_ports fh_tvalid]
set_output_delay -clock core_clk -max 424 [get_ports iq_tvalid]
# The input is a test port without a hold relation to the clock.
set_false_path -hold -from [get_ports fh_tvalid]
