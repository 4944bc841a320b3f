source [file join [file dirname [info script]] platform.tcl]
load_stage 5_spares
set_routing_layers -signal M2-M7 -clock M4-M7

# ELECTRICAL REPAIR
# scan_en is held by case analysis in functional mode, so its net is
# buffered here only on request; it reaches every flop.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# SUPPLY CHECK
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 6_placed
write_verilog -remove_cells {TAPCELL*} $flow_dir/6_placed.v
