set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(SCAN_ENABLE_CORNER)
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "prbx"}]
set regfile [dict get {prbx fakeregfile_64x64 prbx96 fakeregfile_128x64} $design]

# TECHNOLOGY AND CORNER
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/$regfile.lef
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach kind {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/$regfile.lib

# DESIGN IN CAPTURE MODE
# A netlist without a layout serves the check's own failing case.
if {[string match *.v $::env(SCAN_ENABLE_DEF)]} {
    read_verilog $::env(SCAN_ENABLE_DEF)
    link_design $design
} else {
    read_def $::env(SCAN_ENABLE_DEF)
}
set clock_tree_built 1
read_sdc $::env(SCAN_ENABLE_SDC)

# The capture constraints hold scan_en at 0. Its case is taken off again, so
# that its fall is timed as data into every scan enable pin.
unset_case_analysis [get_ports scan_en]
if {$::env(SCAN_ENABLE_SPEF) ne "none"} {
    read_spef $::env(SCAN_ENABLE_SPEF)
    source [file join [file dirname [info script]] annotation.tcl]
    missing_parasitics SCANEN
}

# The select falls only when both inputs of its OR gate are low, that is
# after the delay line. The gate's direct input is therefore left out of the
# switch time.
foreach controller {u_core_occ u_bf_occ} {
    set_disable_timing -from A -to Y [get_cells $controller.u_control_select]
}

# FIRST SOURCE EDGE OF EACH CONTROL CLOCK
# scan_en falls at the port at time 0 against a virtual reference. The
# clocks have their default waveform, so each source is high for half its
# period.
create_clock -name scan_en_fall -period 100000
set_input_delay -clock scan_en_fall 0 [get_ports scan_en]

# Times the design once, so that the timing graph exists before the first query.
report_wns

proc arrival {pin side edge} {
    set value [get_property [get_pins $pin] arrival_${side}_${edge}]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        puts "SCANEN NOARRIVAL $pin $side $edge"
        exit 1
    }
    return $value
}

set checks {}
foreach {controller clock} {u_core_occ core_clk u_bf_occ bf_clk} {
    set period [get_property [get_clocks $clock] period]
    set gate $controller.u_source_gate.u_cell
    set switch [arrival $controller.u_control_select/Y min fall]
    set gate_rise [arrival $gate/CLK max rise]

    # The select's fall at s is taken as the gate's enable, which follows it
    # through a little logic, so the bound is early by that logic's delay.
    # The source gate's latch is open while its clock is low, so an enable
    # that rises at s can pass rise k of the source at the gate, r_k = kT +
    # gate_rise, only if r_k > s. That edge leaves the source pin at kT, no
    # sooner than s - gate_rise after scan_en falls. The control flops count
    # it, the next two edges load stage 2 and pulse_enable[0], and the pulse
    # gate passes the edge after that, three periods later.
    set control [expr {$switch - $gate_rise}]
    set first [expr {$control + 3 * $period}]
    puts [format "SCANEN SWITCH %s %s period %.3f switch %.1f gate_rise %.1f first_control_edge %.1f first_capture_edge %.1f" \
        $controller $clock $period $switch $gate_rise $control $first]

    # Each check launches scan_en's fall from a virtual clock of the domain's
    # period and captures on the third edge, so the launch offset places that
    # edge at the first capture edge (a) or at the first control edge (b).
    create_clock -name se_capture_$clock -period $period
    create_clock -name se_control_$clock -period $period
    lappend checks capture $controller $clock [expr {3 * $period - $first}]
    lappend checks control $controller $clock [expr {3 * $period - $control}]
}
unset_input_delay -clock scan_en_fall [get_ports scan_en]
set_multicycle_path -setup 3 -from [get_ports scan_en]
set_false_path -from [get_clocks {se_capture_core_clk se_control_core_clk}] -to [get_clocks bf_clk]
set_false_path -from [get_clocks {se_capture_bf_clk se_control_bf_clk}] -to [get_clocks core_clk]

# SCAN ENABLE PINS
# Every SE pin of a scan flop or clock gate that scan_en drives. The OCCs'
# pulse gates have their test enable tied low.
set capture_pins {}
set control_pins {}
foreach pin [get_pins -hierarchical */SE] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    # Repair may buffer a tie cell's net, so the driver is followed back
    # through buffers.
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    while {$driver ne "" && [string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
        set input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"]
    }
    if {$driver ne "" && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
        continue
    }
    if {[regexp {^u_\w+_occ\.} [get_full_name $pin]]} {
        lappend control_pins $pin
    } else {
        lappend capture_pins $pin
    }
}
puts "SCANEN PINS capture [llength $capture_pins] control [llength $control_pins]"

# SLACK PER CHECK
# The fall of every pin, from the one timing update of each launch. A pin of
# the other domain has no path and no slack.
foreach {check controller clock offset} $checks {
    set launch se_${check}_$clock
    set_input_delay -clock $launch $offset [get_ports scan_en]
    set pins [expr {$check eq "capture" ? $capture_pins : $control_pins}]
    set count 0
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin slack_max_fall]
        if {![string is double -strict $slack] || abs($slack) > 1e9} {
            continue
        }
        incr count
        set name [get_full_name $pin]
        set arrival [expr {[get_property $pin arrival_max_fall] - $offset}]
        if {$check eq "control"} {
            puts [format "SCANEN PIN %s %s %.1f %.1f" $clock $name $slack $arrival]
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $name $arrival]
        }
    }
    unset_input_delay -clock $launch [get_ports scan_en]
    if {$worst eq ""} {
        puts "SCANEN NOPATH $check $clock"
        continue
    }
    lassign $worst slack name arrival
    puts [format "SCANEN CHECK %s %s %d %.1f %s %.1f %.1f" $check $clock $count $slack $name $arrival \
        [expr {$arrival + $slack}]]
}
puts "SCANEN END"
