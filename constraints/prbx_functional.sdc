# CLOCKS
create_clock -name core_clk -period 941.176 [get_ports core_clk]
set_clock_uncertainty -setup 28.24 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name bf_clk -period 2034.505 [get_ports bf_clk]
set_clock_uncertainty -setup 61.04 [get_clocks bf_clk]
set_clock_uncertainty -hold 8 [get_clocks bf_clk]

source [file join [file dirname [info script]] prbx_common.sdc]
source /opt/signoff/sdc.tcl

# WEST, CORE_CLK
set core_side [at_mean_arrival core_clk]
set west_inputs [get_ports {fh_t* rsp_tready}]
set_input_delay {*}$core_side -max 471 $west_inputs
set_input_delay {*}$core_side -min 0 $west_inputs

set west_outputs [get_ports rsp_t* -filter "direction == output"]
set_output_delay {*}$core_side -max 424 $west_outputs
set_output_delay {*}$core_side -min 0 $west_outputs

# EAST, BF_CLK
set bf_side [at_mean_arrival bf_clk]
set east_readies [get_ports {iq_tready bw_tready}]
set_input_delay {*}$bf_side -max 1323 $east_readies
set_input_delay {*}$bf_side -min 0 $east_readies

# The beamformer samples these against the bf_clk pin, so the tree's insertion
# delay is part of the output path.
set east_outputs [get_ports {iq_t* bw_t*} -filter "direction == output"]
set_output_delay -clock bf_clk -max 1323 $east_outputs
set_output_delay -clock bf_clk -min 0 $east_outputs

# SOUTH, BF_CLK
set_input_delay {*}$bf_side -max 916 [get_ports sym_strobe]
set_input_delay {*}$bf_side -min 0 [get_ports sym_strobe]

# SCAN PORTS
# Chains 0 to 13 hold core_clk flops and chains 14 and 15 bf_clk flops.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set bf_chains [get_ports {scan_in[14] scan_in[15]}]
set_input_delay {*}$core_side -max 470.588 $core_chains
set_input_delay {*}$core_side -min 0 $core_chains
set_input_delay {*}$bf_side -max 1017.253 $bf_chains
set_input_delay {*}$bf_side -min 0 $bf_chains

set core_chains [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set bf_chains [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$core_side -max 470.588 $core_chains
set_output_delay {*}$core_side -min 0 $core_chains
set_output_delay {*}$bf_side -max 1017.253 $bf_chains
set_output_delay {*}$bf_side -min 0 $bf_chains

# CROSSINGS
# Only synchronized signals, Gray pointers and FIFO words held by them cross
# between the asynchronous functional clocks. The path is bounded by one
# core_clk period, so a pointer's bits land within one cycle of each other,
# and hold is left unchecked because the synchronizers sample at any phase.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks bf_clk]
# Hold across the asynchronous crossing is not defined.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks bf_clk]
# The same bound holds from bf_clk to core_clk.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks bf_clk] -to [get_clocks core_clk]
# Hold across the asynchronous crossing is not defined.
set_false_path -hold -from [get_clocks bf_clk] -to [get_clocks core_clk]

# RESETS
# Both resets are asserted asynchronously and released through their own
# synchronizers, so the raw pin keeps only a bound of its domain's period.
set_max_delay 941.176 -ignore_clock_latency -from [get_ports core_rst_n]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports core_rst_n]
# The bf_clk reset is bounded by the bf_clk period.
set_max_delay 2034.505 -ignore_clock_latency -from [get_ports bf_rst_n]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports bf_rst_n]
