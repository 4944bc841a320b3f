source [file join [file dirname [info script]] views_setup.tcl]
set mode $::env(MODE)
set source_sdc [file normalize constraints/prbx_$mode.sdc]
set constraints_dir [file dirname $source_sdc]

# BOTH CORNERS
# The port budgets count from the register nearest the mean clock arrival at
# every corner loaded, so both corners are loaded to pick one pin for both.
define_corners SS FF
foreach corner {SS FF} {
    foreach library [corner_libraries $corner] {
        read_liberty -corner $corner $library
    }
}
read_db $flow_dir/9_final.odb
foreach corner {SS FF} {
    read_spef -corner $corner $views_dir/${design}_$corner.spef
}

# RECORDER
# Each constraint command that a line of the project's SDC files calls is
# kept with its arguments as evaluated, and objects become their full names.
# Calls from the sign-off helper's own procs are not kept.
set recorded {}
set commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_case_analysis set_driving_cell set_input_transition
    set_load set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_disable_timing set_disable_inferred_clock_gating
    set_max_transition set_max_capacitance set_max_fanout set_sense set_clock_sense
}
foreach command $commands {
    set real [namespace origin $command]
    if {$real eq "::$command"} {
        rename ::$command ::views_real_$command
        set real ::views_real_$command
    }
    proc ::$command {args} [format {
        set caller [info frame [expr {[info frame] - 1}]]
        if {[dict get $caller type] eq "source"
                && [file dirname [file normalize [dict get $caller file]]] eq $::constraints_dir} {
            lappend ::recorded [list [file normalize [dict get $caller file]] [dict get $caller line] %s $args]
        }
        uplevel 1 [list %s {*}$args]
    } $command $real]
}

set ::clock_tree_built 1
source $source_sdc

# MEAN CLOCK ARRIVALS
# The port budgets count from these, at the register picked above.
set arrivals [open $views_dir/${design}_${mode}_clocks.txt w]
puts $arrivals [format "%-9s %9s %9s" clock SS_ps FF_ps]
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $arrivals [format "%-9s %9.1f %9.1f" $name [mean_clock_arrival $name SS] [mean_clock_arrival $name FF]]
}
close $arrivals

# OBJECTS TO NAMES
proc object_query {type} {
    dict get {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets
        LibertyCell get_lib_cells LibertyPort get_lib_pins} $type
}

proc is_object {word} {
    regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $word
}

proc object_name {object} {
    if {[sta::object_type $object] eq "LibertyCell"} {
        return */[get_name $object]
    }
    get_full_name $object
}

proc resolve {word} {
    if {[llength $word] == 0 || ![is_object [lindex $word 0]]} {
        return [list $word]
    }
    set groups {}
    foreach object $word {
        if {![is_object $object]} {
            error "a list mixes objects and words: $word"
        }
        set name [object_name $object]
        set type [sta::object_type $object]
        if {![dict exists $groups $type] || $name ni [dict get $groups $type]} {
            dict lappend groups $type $name
        }
    }
    set queries {}
    dict for {type names} $groups {
        foreach name $names {
            if {[regexp {[\s{}\\]} $name]} {
                error "$name cannot stand in braces"
            }
        }
        lappend queries "\[[object_query $type] {[join [lsort -dictionary $names]]}\]"
    }
    if {[llength $queries] == 1} {
        return [lindex $queries 0]
    }
    return "\[concat [join $queries]\]"
}

# COMMENTS
# Every comment line of a file up to the recorded line that has not been
# written yet, so section labels and the reasons above exceptions follow the
# commands as they do in the project's files.
proc file_lines {path} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    return $lines
}

proc comments_up_to {path line} {
    global written_up_to
    if {![info exists written_up_to($path)]} {
        set written_up_to($path) 0
    }
    set lines [file_lines $path]
    set found {}
    for {set number [expr {$written_up_to($path) + 1}]} {$number <= $line} {incr number} {
        set text [string trim [lindex $lines $number-1]]
        if {[string match "#*" $text]} {
            lappend found $text
        } elseif {$number == $line && [regexp {;\s*(#.*)$} $text -> trailing]} {
            lappend found $trailing
        }
    }
    set written_up_to($path) [expr {max($written_up_to($path), $line)}]
    return $found
}

# WRITE
proc write_constraints {path keep_driving_cells} {
    global written_up_to recorded mode source_sdc design
    array unset written_up_to
    set channel [open $path w]
    puts $channel "# $design, mode $mode, written by flow/views_sdc.tcl from [file tail $source_sdc]"
    puts $channel "# on the routed layout, with every name and number resolved. Times in ps, loads in fF."
    if {!$keep_driving_cells} {
        puts $channel "# Without the driving cells, for write_timing_model."
    }
    puts $channel ""
    set last_file ""
    set blank 1
    foreach entry $recorded {
        lassign $entry file line command arguments
        if {$command eq "set_driving_cell" && !$keep_driving_cells} continue
        set comments [comments_up_to $file $line]
        foreach comment $comments {
            set heading [regexp {^# [A-Z][-A-Z ,_]+$} $comment]
            if {!$blank && ($heading || $file ne $last_file)} {
                puts $channel ""
            }
            puts $channel $comment
            set blank 0
            set last_file $file
        }
        set words [list $command]
        foreach word $arguments {
            lappend words [resolve $word]
        }
        puts $channel [join $words " "]
        set blank 0
    }
    close $channel
}

write_constraints $views_dir/${design}_$mode.sdc 1
write_constraints $views_dir/${design}_${mode}_model.sdc 0
puts "recorded [llength $recorded] constraint commands of $mode"
