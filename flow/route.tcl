source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] modes.tcl]
load_stage 7_cts
set domains [domain_registers]
set ::clock_tree_built 1
load_modes
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
if {[catch {
    global_route -congestion_report_file $flow_dir/reports/congestion.rpt -verbose
} message]} {
    save_stage 8_route_failed
    error "global route left overflow, see reports/congestion.rpt: $message"
}

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_route -congestion_report_file $flow_dir/reports/congestion.rpt
estimate_parasitics -global_routing
report_scenes $flow_dir/reports/global_route $domains

# ANTENNAS
# The kit's LEF has no antenna rules and no diode cell, so a violation can
# only be cured by bridges.
set antennas [check_antennas -report_file $flow_dir/reports/antenna.txt]
if {$antennas} {
    repair_antennas "" -jumper_only
}

# DETAILED ROUTE
detailed_route -output_drc $flow_dir/reports/route_drc.rpt -verbose 1
set report [open $flow_dir/reports/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "router violations: $violations"
set antennas [check_antennas -report_file $flow_dir/reports/antenna.txt]
puts "antenna violations: $antennas"

# HOLD ECO ON THE ROUTED WIRES
# Hold repaired on global routes loses up to 12 ps once the wires are routed
# (ctl-2: a scan input port path 1.7 ps short at FF in sign-off). The last
# misses are mended on the extracted wires with a small margin, and only the
# nets whose pins changed or moved are routed again.
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set terms {}
        foreach term [$net getITerms] {
            lappend terms "[[$term getInst] getName]/[[$term getMTerm] getName] [[$term getInst] getLocation]"
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set before [net_pins]
set instances [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
repair_timing -hold -hold_margin 4
detailed_placement
set added [expr {[llength [[ord::get_db_block] getInsts]] - $instances}]
set touched 0
dict for {name terms} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
global_route -end_incremental
puts "hold ECO: $added cells added, $touched nets routed again"
if {$touched} {
    detailed_route -output_drc $flow_dir/reports/route_eco_drc.rpt -verbose 1
    set report [open $flow_dir/reports/route_eco_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
    puts "router violations after the ECO: $violations"
}

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 8_route

# ROUTED TIMING
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_scenes $flow_dir/reports/route $domains
