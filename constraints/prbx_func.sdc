# MODE
# Scan enable rests low outside shift, so each OCC's output mux passes the
# functional clock through the pulse gate.
set_case_analysis 0 [get_ports scan_en]
# scan_en also keeps each OCC's control flops off scan_clk, whose gate it
# holds closed, so that leg is held low at the control clock's OR gate.
set_case_analysis 0 [get_pins {u_core_occ.u_control_merge/B u_bf_occ.u_control_merge/B}]
# test_mode is 0 and static in functional operation, and holds each pulse gate
# open. It stays live here, because the timer passes no clock through a clock
# gate whose enable is a constant 1. It takes the input budget of the test
# controls.

source [file join [file dirname [info script]] prbx_functional.sdc]
