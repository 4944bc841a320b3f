source [file join [file dirname [info script]] platform.tcl]
set mode $::env(MODE)
read_db $flow_dir/6_placed.odb
read_sdc constraints/prbx_$mode.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# SLACK BY PATH GROUP
# Groups are the capturing clocks, plus the bounded crossings and resets
# (path delay) and the clock gates and muxes (gated clock).
set setup_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
set hold_ends [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1]
set summary {}
foreach end $setup_ends {
    set group [$end path_group]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $summary $group]} {
        dict set summary $group {worst 1e9 total 0.0 failing 0 hold none}
    }
    dict with summary $group {
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
}
foreach end $hold_ends {
    set group [$end path_group]
    if {[dict exists $summary $group]} {
        dict set summary $group hold [format %.1f [sta::time_sta_ui [$end slack]]]
    }
}

set report [open $flow_dir/reports/timing_$mode.txt w]
puts $report "mode $mode, slow corner, placed, ideal clocks"
puts $report [format "%-14s %10s %12s %10s %8s" group setup_wns setup_tns hold_wns failing]
dict for {group figures} $summary {
    dict with figures {
        puts $report [format "%-14s %10.1f %12.1f %10s %8d" [string map {" " _} $group] $worst $total $hold $failing]
    }
}

# WORST PATHS
# Logic depth counts the cells between the launching flop or port and the end.
puts $report "\nworst setup paths: slack, group, logic depth, startpoint, endpoint"
set ranked [lsort -real -index 0 [lmap end $setup_ends { list [$end slack] $end }]]
foreach entry [lrange $ranked 0 19] {
    set end [lindex $entry 1]
    set pins [lreverse [[$end path] pins]]
    while {[llength $pins] > 1 && [sta::is_clock [lindex $pins 0]]} {
        set pins [lrange $pins 1 end]
    }
    set depth 0
    foreach pin [lrange $pins 1 end] {
        if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} { incr depth }
    }
    puts $report [format "%8.1f %-12s %3d %s -> %s" [sta::time_sta_ui [$end slack]] \
        [string map {" " _} [$end path_group]] $depth [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
}
close $report

# CONSTRAINT CHECKS
with_output_to_variable setup_check { check_setup -verbose }
set checks [open $flow_dir/reports/check_setup_$mode.txt w]
puts $checks $setup_check
close $checks
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $flow_dir/reports/paths_$mode.txt
