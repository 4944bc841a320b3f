# MODE
# The OCC muxes pass the functional clocks.
set_case_analysis 0 [get_ports test_mode]
# Scan enable rests low outside shift.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] prbx_functional.sdc]
