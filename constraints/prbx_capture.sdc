# MODE
# The OCCs count out their two capture pulses from the functional clocks, so
# the clocks, port budgets and crossing bounds stay as in functional mode.
set_case_analysis 1 [get_ports test_mode]
# Scan enable falls before the capture pulses and stays low through them.
set_case_analysis 0 [get_ports scan_en]
# scan_en also keeps each OCC's control flops off scan_clk, whose gate it
# holds closed, so that leg is held low at the control clock's OR gate.
set_case_analysis 0 [get_pins {u_core_occ.u_control_merge/B u_bf_occ.u_control_merge/B}]

source [file join [file dirname [info script]] prbx_functional.sdc]
