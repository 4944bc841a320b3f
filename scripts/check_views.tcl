source [file join [file dirname [info script]] .. flow views_setup.tcl]
set task $::env(TASK)

# SAME CONSTRAINTS
# The project's SDC and the written one, each read with both corners and the
# parasitics, so that the sign-off helper picks its reference pins as it did
# when the views were written. The caller compares what the timer writes back.
if {$task eq "same"} {
    define_corners SS FF
    foreach corner {SS FF} {
        foreach library [corner_libraries $corner] {
            read_liberty -corner $corner $library
        }
    }
    read_verilog $::env(NETLIST)
    link_design $design
    if {$::env(SPEF) ne ""} {
        foreach corner {SS FF} {
            read_spef -corner $corner [string map [list CORNER $corner] $::env(SPEF)]
        }
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    write_sdc -digits 6 $::env(REPORT)
    exit 0
}

set corner $::env(CORNER)
foreach library [corner_libraries $corner] {
    read_liberty $library
}

# NAMES
# The SDC alone on the netlist; the caller reads the log for warnings of
# names that match nothing.
if {$task eq "names"} {
    read_verilog $::env(NETLIST)
    link_design $design
    read_sdc $::env(SDC)
    puts "read [file tail $::env(SDC)]"
    exit 0
}

# PORT TIMING
# The block from its netlist and parasitics, or the model as the one cell of
# a wrapper. The ports are timed with the same budgets in both sessions.
if {$task eq "block"} {
    read_verilog $::env(NETLIST)
    link_design $design
    read_spef $::env(SPEF)
} else {
    read_liberty $::env(MODEL)
    read_verilog $::env(NETLIST)
    link_design views_top
}
read_sdc $::env(SDC)

set report [open $::env(REPORT) w]
foreach port $::env(PORTS) {
    set object [get_ports $port]
    if {[get_property $object direction] eq "input"} {
        set ends {-from}
    } else {
        set ends {-to}
    }
    foreach side {max min} {
        set paths [find_timing_paths {*}$ends $object -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        set slack none
        foreach path $paths {
            set value [sta::time_sta_ui [$path slack]]
            if {$slack eq "none" || $value < $slack} {
                set slack $value
            }
        }
        puts $report "$port $side $slack"
    }
}
close $report
