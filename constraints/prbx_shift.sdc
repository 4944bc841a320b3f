# MODE
# The OCC muxes pass scan_clk to every flop; scan_en stays live and is timed.
set_case_analysis 1 [get_ports test_mode]

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

source [file join [file dirname [info script]] prbx_common.sdc]
source /opt/signoff/sdc.tcl

# PORTS ON SCAN_CLK
set scan_side [at_mean_arrival scan_clk]
set timed_inputs [get_ports * -filter "direction == input"]
foreach name {core_clk bf_clk scan_clk test_mode core_rst_n bf_rst_n} {
    set timed_inputs [remove_from_collection $timed_inputs [get_ports $name]]
}
set_input_delay {*}$scan_side -max 5000 $timed_inputs
set_input_delay {*}$scan_side -min 0 $timed_inputs
set_output_delay {*}$scan_side -max 5000 [all_outputs]
set_output_delay {*}$scan_side -min 0 [all_outputs]

# RESETS
# Both resets stay asynchronous in shift and are bounded by half a scan period,
# the budget of every other test input.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {core_rst_n bf_rst_n}]
# An asynchronous reset has no hold relation to scan_clk.
set_false_path -hold -from [get_ports {core_rst_n bf_rst_n}]
