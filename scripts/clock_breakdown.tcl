# Reads the same layout, constraints and parasitics as the clock report and
# splits the path to each domain's latest sink into its stages.
source [file join [file dirname [info script]] clock_report.tcl]

proc stage_of {name master gated} {
    if {$master eq "in"} { return port }
    if {[string match *port_buffer* $name]} { return "port buffer" }
    if {[regexp {^(u_\w+_occ)\.(u_\w+)} $name -> occ unit]} { return "$occ $unit" }
    if {[string match ICG* $master]} { return "clock gate" }
    if {![string match BUF* $master]} { return sink }
    if {$gated} { return "gated tree" }
    if {[string match *leaf* $name]} { return leaf }
    if {[string match *_input* $name] || [string match *_clock* $name]} { return "own buffer" }
    return trunk
}

dict for {domain pins} $domains {
    if {$domain eq "untraced"} continue
    set latest ""
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e9} continue
        if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival $pin] }
    }
    if {$latest eq ""} continue
    lassign $latest arrival pin
    sta::redirect_string_begin
    report_checks -from $pin -path_delay max -format full_clock_expanded -fields {fanout}
    set text [sta::redirect_string_end]
    puts "BREAKDOWN $domain [get_full_name $pin] [format %.1f $arrival]"
    set totals {}
    set order {}
    set levels 0
    set gated 0
    foreach line [split $text \n] {
        if {![regexp {^\s*(\d+)?\s*([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> fanout delay time pin_name master]} {
            continue
        }
        set inst [file dirname $pin_name]
        set stage [stage_of $inst $master $gated]
        if {$stage eq "clock gate"} { set gated 1 }
        if {[lsearch $order $stage] < 0} { lappend order $stage }
        dict set totals $stage [expr {[dict exists $totals $stage] ? [dict get $totals $stage] + $delay : $delay}]
        if {[string match BUF* $master]} { incr levels }
        puts [format "  %8.1f %8.1f  %-16s %s (%s)" $delay $time $stage $pin_name $master]
        if {[string map {\\ {}} $pin_name] eq [string map {\\ {}} [get_full_name $pin]]} break
    }
    foreach stage $order {
        puts [format "STAGE %s %s %.1f" $domain [string map {" " _} $stage] [dict get $totals $stage]]
    }
    puts "STAGE $domain buffer_levels $levels"
}
puts "BREAKDOWN END"
