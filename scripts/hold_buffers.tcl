# Counts the hold buffers of a layout by the class of the pins they end on.
set platform $::env(FLOW_HOME)/platforms/asap7
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "prbx"}]
set regfile [dict get {prbx fakeregfile_64x64 prbx96 fakeregfile_128x64} $design]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/$regfile.lef
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]

proc is_hold {inst} { regexp {^hold\d+$} [$inst getName] }

proc endpoint_class {term} {
    set inst [$term getInst]
    set master [$inst getMaster]
    set pin [[$term getMTerm] getName]
    if {[$master isBlock]} {
        return [expr {[string match *regfile* [$master getName]] ? "regfile input" : "ram input"}]
    }
    if {[string match SDFH* [$master getName]]} {
        return [expr {$pin eq "SI" ? "scan input SI" : ($pin eq "D" ? "flop D" : "flop $pin")}]
    }
    if {[string match ICG* [$master getName]]} { return "clock gate $pin" }
    return "logic input"
}

# A buffer ahead of a gate is counted by the registers and macros that the
# gate's cone reaches within a few levels.
proc cone_class {term} {
    set classes {}
    set front [list [$term getInst]]
    set seen {}
    for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
        set next {}
        foreach inst $front {
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal]} continue
                set net [$out getNet]
                if {$net eq "NULL"} continue
                if {[llength [$net getBTerms]]} { dict set classes "output port" 1 }
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set class [endpoint_class $load]
                    if {$class ne "logic input"} {
                        dict set classes $class 1
                    } elseif {![dict exists $seen [$load getInst]]} {
                        dict set seen [$load getInst] 1
                        lappend next [$load getInst]
                    }
                }
            }
        }
        set front $next
    }
    if {[dict size $classes] == 1} { return "[lindex [dict keys $classes] 0] via logic" }
    return "mixed via logic"
}

# ENDPOINTS BEHIND EACH BUFFER
proc endpoints {inst} {
    set found {}
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} { return {} }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        if {[is_hold [$term getInst]]} {
            lappend found {*}[endpoints [$term getInst]]
        } else {
            lappend found $term
        }
    }
    foreach port [$net getBTerms] { lappend found $port }
    return $found
}

set buffers 0
set by_class {}
set endpoint_class {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr buffers
    set classes {}
    foreach term [endpoints $inst] {
        if {[catch {$term getInst}]} {
            set class "output port"
        } else {
            set class [endpoint_class $term]
            if {$class eq "logic input"} { set class [cone_class $term] }
            dict set endpoint_class "[[$term getInst] getName]/[[$term getMTerm] getName]" $class
        }
        dict set classes $class 1
    }
    set class [expr {[dict size $classes] == 1 ? [lindex [dict keys $classes] 0] : "mixed"}]
    dict incr by_class $class
}
set endpoints_by_class {}
dict for {pin class} $endpoint_class { dict incr endpoints_by_class $class }
puts [format "HOLD %-16s %8s %10s" class buffers endpoints]
foreach class [lsort [dict keys $by_class]] {
    set count [expr {[dict exists $endpoints_by_class $class] ? [dict get $endpoints_by_class $class] : 0}]
    puts [format "HOLD %-16s %8d %10d" $class [dict get $by_class $class] $count]
}
puts [format "HOLD %-16s %8d %10d" total $buffers [dict size $endpoint_class]]
