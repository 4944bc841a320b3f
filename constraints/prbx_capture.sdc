# MODE
# The OCCs count out their two capture pulses from the functional clocks, so
# the clocks, port budgets and crossing bounds stay as in functional mode.
set_case_analysis 1 [get_ports test_mode]
# Scan enable falls before the capture pulses and stays low through them.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] prbx_functional.sdc]
