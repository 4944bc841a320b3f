# MODE
# Scan enable stays high through the shift, so every OCC output mux selects
# scan_clk. The selects are held at their mux pins rather than at the port,
# because an ICG whose test enable is a constant 1 passes no clock in the
# timer. scan_en stays live and is timed to the scan enable pins.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_pins {u_core_occ.u_output_mux.u_select_inverter/A u_core_occ.u_output_mux.u_pass1/A}]
set_case_analysis 1 [get_pins {u_bf_occ.u_output_mux.u_select_inverter/A u_bf_occ.u_output_mux.u_pass1/A}]
# The control flops take scan_clk through their scan gate. Their source leg is
# closed while test_mode and scan_en are high, once its gate's latch has seen
# one low phase, so the leg is held low at the OR gate.
set_case_analysis 0 [get_pins {u_core_occ.u_control_merge/A u_bf_occ.u_control_merge/A}]

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

source [file join [file dirname [info script]] prbx_common.sdc]
source /opt/signoff/sdc.tcl

# PORTS ON SCAN_CLK
# Every port takes half a scan period. The functional clocks run in shift but
# reach only the OCCs' gates and select latches, which time nothing here.
set scan_side [at_mean_arrival scan_clk]
set timed_inputs [get_ports {fh_t* rsp_tready iq_tready bw_tready sym_strobe scan_en scan_in* core_clk bf_clk}]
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

# OCC MUXES
# The output mux selects scan_clk while test_mode and scan_en are both high.
# test_mode changes only with every clock stopped, and scan_en only while
# scan_clk is held low and the pulse gate is closed, so neither of its clocks
# is high when it switches.
set_disable_inferred_clock_gating [get_cells {u_core_occ.u_output_mux.u_* u_bf_occ.u_output_mux.u_*}]
# The control clock's OR gate merges two gated legs, each of which passes only
# whole pulses of its own clock, so it is no clock gate.
set_disable_inferred_clock_gating [get_cells {u_core_occ.u_control_merge u_bf_occ.u_control_merge}]
