set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "prbx"}]
set regfile [dict get {prbx fakeregfile_64x64 prbx96 fakeregfile_128x64} $design]
set leaf_limit 100

# TECHNOLOGY AND SLOW CORNER
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/$regfile.lef
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach kind {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${kind}_${vt}_SS_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/$regfile.lib

# DESIGN
read_def $::env(CLOCK_DEF)
read_sdc $::env(CLOCK_SDC)

# SINKS BY CONTROLLER
# Each clock pin is traced back through buffers, inverters and clock gates
# to the controller's output mux, or to the OR gate of its own control flops.
proc controller_of {net} {
    global source_of
    if {[info exists source_of($net)]} {
        return $source_of($net)
    }
    set result untraced
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 1} {
        set cell [get_cells -of_objects $drivers]
        set name [get_full_name $cell]
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {[regexp {^(u_\w+_occ)\.(u_output_mux\.u_output|u_control_merge)$} $name -> controller]} {
            set result $controller
        } elseif {[string match ICG* [get_property $cell ref_name]]} {
            set result [controller_of [get_nets -of_objects [get_pins $name/CLK]]]
        } elseif {[llength $inputs] == 1} {
            set result [controller_of [get_nets -of_objects $inputs]]
        }
    }
    set source_of($net) $result
    return $result
}

# A spare flop's clock pin stays on its module's tie cell until an ECO
# clocks it, so such pins are no sinks.
proc tied {net} {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} { return 1 }
    }
    return 0
}

set sinks {}
set tied_pins 0
foreach pin [all_registers -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [tied $net]} {
        incr tied_pins
        continue
    }
    lappend sinks $pin
}
puts "CLOCK TIED $tied_pins"
set fanout {}
set domains {}
foreach pin $sinks {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        puts "CLOCK UNCONNECTED [get_full_name $pin]"
        continue
    }
    dict incr fanout [get_full_name $net]
    dict lappend domains [controller_of $net] $pin
}
puts "CLOCK SINKS [llength $sinks]"

# A net that feeds more clock pins than any leaf of a tree would means the
# database holds no clock tree, and its arrivals would mean nothing.
lassign [lsort -stride 2 -index 1 -integer -decreasing $fanout] widest_net widest
puts "CLOCK WIDEST $widest_net $widest"
if {$widest > $leaf_limit} {
    puts "CLOCK NOTREE $widest_net drives $widest clock pins"
    exit
}

# ARRIVALS
# Only the mode's clock sources start arrivals. A functional clock pin that
# shift times as data would otherwise reach the clock pins through the
# controller's muxes.
set sources {}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
        lappend sources [get_full_name $pin]
    }
}
foreach port [all_inputs] {
    if {[lsearch -exact $sources [get_full_name $port]] < 0} {
        set_disable_timing $port
    }
}
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    source [file join [file dirname [info script]] annotation.tcl]
    missing_parasitics CLOCK
} else {
    estimate_parasitics -placement
}

dict for {domain pins} $domains {
    set earliest ""
    set latest ""
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
            puts "CLOCK NOARRIVAL $domain [get_full_name $pin]"
            continue
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival [get_full_name $pin]]
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
    }
    if {$earliest eq ""} {
        continue
    }
    puts [format "CLOCK DOMAIN %s %d %.1f %.1f %s %s" $domain [llength $pins] \
        [lindex $earliest 0] [lindex $latest 0] [lindex $earliest 1] [lindex $latest 1]]
}
# The part of each insertion that comes from the driving cell that the SDC
# models outside the block, read at the pin's first load with the pin's short
# wire included.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [get_nets -quiet [get_full_name $source]]
        if {$net eq ""} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set arrival [get_property $load arrival_max_rise]
            if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
                puts [format "CLOCK PIN %s %.1f" [get_full_name $source] $arrival]
                break
            }
        }
    }
}
puts "CLOCK END"
