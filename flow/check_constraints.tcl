source [file join [file dirname [info script]] platform.tcl]
set mode $::env(MODE)
read_db $flow_dir/$::env(STAGE).odb
read_sdc constraints/prbx_$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
# An endpoint that only a set_max_delay reaches has no hold check by intent,
# so only endpoints without any setup-side check count. A cell that no clock
# of this mode reaches (the OCC pulse gates in shift) is idle, not open.
with_output_to_variable setup_check { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
foreach line [split $setup_check \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pins [get_pins -quiet $name]
    if {![llength $pins]} { set pins [get_ports -quiet $name] }
    if {![llength $pins]} {
        lappend unconstrained $name
    } elseif {![llength [find_timing_paths -to $pins -path_delay max]]} {
        set clocked [$pins is_top_level_port]
        if {!$clocked} {
            foreach pin [get_pins -of_objects [$pins instance]] {
                if {[sta::is_clock $pin]} { set clocked 1 }
            }
        }
        if {$clocked} {
            lappend unconstrained $name
        } else {
            puts "$mode: $name is on a cell that no clock of this mode reaches"
        }
    }
}
set report [open $flow_dir/reports/unconstrained_$mode.txt w]
puts $report [join $unconstrained \n]
close $report
if {[llength $unconstrained]} {
    error "$mode: [llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]"
}
puts "$mode: every endpoint is constrained"
