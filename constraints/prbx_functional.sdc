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

# SOUTH, TEST
# scan_clk drives only the OCCs' scan inputs, which are idle here; it
# takes the default budget of half a core_clk period.
set_input_delay {*}$core_side -max 470.588 [get_ports scan_clk]
set_input_delay {*}$core_side -min 0 [get_ports scan_clk]
# test_mode reaches only the two OCCs' pulse gates, and takes half a period
# of each gate's clock.
set_input_delay {*}$core_side -max 470.588 [get_ports test_mode]
set_input_delay {*}$core_side -min 0 [get_ports test_mode]
set_input_delay {*}$bf_side -max 1017.253 -add_delay [get_ports test_mode]
set_input_delay {*}$bf_side -min 0 -add_delay [get_ports test_mode]
# test_mode is static and changes only with every clock stopped, so the
# budget of one domain's clock does not apply at the other domain's gate.
# Those two paths are bounded by one bf_clk period from the pin instead.
set_max_delay 2034.505 -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports test_mode] -to [get_clocks bf_clk]
set_max_delay 2034.505 -ignore_clock_latency -from [get_clocks bf_clk] -through [get_ports test_mode] -to [get_clocks core_clk]

# SCAN PORTS
# Chains 0 to 13 hold core_clk flops and chains 14 and 15 bf_clk flops, so
# each scan pin takes half a period of its own chain's clock.
set core_scan {}
set bf_scan {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain < 14} {
        lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
    } else {
        lappend bf_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
foreach {side budget names} [list $core_side 470.588 $core_scan $bf_side 1017.253 $bf_scan] {
    set inputs [get_ports $names -filter "direction == input"]
    set_input_delay {*}$side -max $budget $inputs
    set_input_delay {*}$side -min 0 $inputs
    set outputs [get_ports $names -filter "direction == output"]
    set_output_delay {*}$side -max $budget $outputs
    set_output_delay {*}$side -min 0 $outputs
}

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
