# Budget of the ECO's clear path, timed on the inputs of a sign-off timing run.
#
# Reads the libraries, database, parasitics and constraints that a sign-off
# run's timing step used (its sta.tcl in BUDGET_RUN/timing/MODE/CORNER), then
# prints, for each pin listed in BUDGET_PINS, its latest arrival, its worst
# setup slack and the required time there (arrival + slack).
# Times in ps; arrival is the later edge, required the earlier of the two
# edges' (arrival + slack). Written for the PRBX plan, Metal-only ECO; reports
# only.
set run $::env(BUDGET_RUN)
set mode [expr {[info exists ::env(BUDGET_MODE)] ? $::env(BUDGET_MODE) : "func"}]
set corner [expr {[info exists ::env(BUDGET_CORNER)] ? $::env(BUDGET_CORNER) : "SS"}]

set script [file join $run timing $mode $corner sta.tcl]
if {![file exists $script]} { error "no sign-off timing script at $script" }
namespace eval ::so {}
set handle [open $script]
foreach line [split [read $handle] \n] {
    if {[regexp {^set ::so::(libs|odb|spef|sdc|vars|root) } $line]} { eval $line }
}
close $handle
foreach name {libs odb spef sdc vars root} {
    if {![info exists ::so::$name]} { error "$script sets no ::so::$name" }
}
suppress_message STA 1212
foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set ::clock_tree_built 1
dict for {name value} $::so::vars { set ::$name $value; set ::env($name) $value }
set here [pwd]
cd $::so::root
foreach file $::so::sdc { source $file }
cd $here
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation

# Properties come in the timer's user unit, ps here (the Liberty and SDC units).
proc ps {value} { format %.1f $value }
set handle [open $::env(BUDGET_PINS)]
set pins [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle
puts "budget: $mode $corner setup, [llength $pins] pins, run $run"
if {[catch {
foreach name $pins {
    if {[string match "#*" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "no pin $name" }
    set slack [get_property $pin slack_max]
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    set arrival [expr {max($rise, $fall)}]
    # required time of each edge: its arrival plus its own slack
    if {[catch {
        set required [expr {min($rise + [get_property $pin slack_max_rise], $fall + [get_property $pin slack_max_fall])}]
        set line [format "pin %s arrival %s slack %s required %s" $name [ps $arrival] [ps $slack] [ps $required]]
    }]} {
        # a tied or unused pin: no constrained path passes it
        set line "pin $name: no constrained path"
    }
    puts $line
    flush stdout
}
} message]} { puts "budget error: $message"; exit 1 }
flush stdout
