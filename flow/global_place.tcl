source [file join [file dirname [info script]] platform.tcl]
load_stage 3_scan

# GLOBAL PLACEMENT
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -timing_driven -routability_driven -density 0.60

# SUPPLY CHECK
# Cells are not on their rows yet, so the grid is checked as a floorplan and
# every supply pin by its net.
global_connect
set faults 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
        set kind [[$term getMTerm] getSigType]
        if {$kind in {POWER GROUND} && [$term getNet] eq "NULL"} {
            puts "supply pin [$inst getName]/[[$term getMTerm] getName] is not connected"
            incr faults
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts $message
        incr faults
    }
}
if {$faults} {
    error "$faults supply faults"
}

save_stage 4_global
