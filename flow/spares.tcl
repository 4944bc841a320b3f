source [file join [file dirname [info script]] platform.tcl]
load_stage 5_chains

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# MODULE
# Two rows of LVT cells, tie cells first. Every input hangs on the module's
# TIELO net, every output stays open, and TIEHI is left as a constant 1 for an ECO.
set module_rows {
    {tielo TIELOx1 flop SDFHx1 inv INVx2 nand2 NAND2x1 nor2 NOR2x1 aoi21 AOI21x1 aoi22 AOI22x1 xor2 XOR2x1 ao22 AO22x1}
    {tiehi TIEHIx1 flop SDFHx1 inv INVx2 buf BUFx4 nand2 NAND2x1 nor2 NOR2x1 oai21 OAI21x1 oai22 OAI22x1 xnor2 XNOR2x1}
}
set module_width 0
foreach cells $module_rows {
    set width 0
    foreach {kind stem} $cells {
        incr width [[$db findMaster ${stem}_ASAP7_75t_L] getWidth]
    }
    set module_width [expr {max($module_width, $width)}]
}

# GRID
# Every logic cell must lie within 30 um (Manhattan) of a spare module. Modules
# stand on a checkerboard: rows of modules every step_y, and along each row
# every 2 step_x, shifted by step_x from one row to the next, so that a point
# is at most (step_x + step_y) / 2 from a module. 5 um of the reach is kept for
# the snap to free sites beside taps and macros, and the steps divide the core
# evenly, with modules on its edges.
set reach 30.0
set lattice [expr {$reach - 5.0}]
# prbx96 has a fifth more cells in an outline of nearly the same size, so a
# tighter lattice keeps its spares at about 2% of the routed cells.
if {$design eq "prbx96"} {
    set lattice 23.0
}
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set columns [expr {int(ceil($core_width / $lattice))}]
set lines [expr {int(ceil($core_height / $lattice))}]
set step_x [expr {$core_width / $columns}]
set step_y [expr {$core_height / $lines}]
puts [format "spare grid: %.2f um between module rows, %.2f um along a row" $step_y [expr {2 * $step_x}]]

# FREE SITES
# The rows are already cut at the macros' keep-outs. Taps and the clock
# controllers' regions are taken out of them.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_origin [$core xMin]
set segments {}
set row_orient {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
}
set row_ys [lsort -integer [dict keys $segments]]

set blocked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        foreach y $row_ys {
            if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
                dict lappend blocked $y [list [$box xMin] [$box xMax]]
            }
        }
    }
}

proc free_spans {y} {
    set spans {}
    set cuts [expr {[dict exists $::blocked $y] ? [lsort -integer -index 0 [dict get $::blocked $y]] : {}}]
    foreach segment [dict get $::segments $y] {
        lassign $segment low high
        foreach cut $cuts {
            lassign $cut start end
            if {$end <= $low || $start >= $high} continue
            if {$start > $low} { lappend spans [list $low $start] }
            set low [expr {max($low, $end)}]
        }
        if {$high > $low} { lappend spans [list $low $high] }
    }
    return $spans
}

# Nearest place, in site units of the core's grid, where a module fits on two
# free rows: returns distance, x and the lower row's y.
proc module_place {x y} {
    global row_ys row_height module_width site_width row_origin
    set best {}
    foreach lower [lrange $row_ys 0 end-1] upper [lrange $row_ys 1 end] {
        if {$upper != $lower + $row_height} continue
        set rise [expr {abs($upper - $y)}]
        if {[llength $best] && $rise >= [lindex $best 0]} continue
        foreach a [free_spans $lower] {
            foreach b [free_spans $upper] {
                set low [expr {max([lindex $a 0], [lindex $b 0])}]
                set high [expr {min([lindex $a 1], [lindex $b 1])}]
                set low [expr {$row_origin + int(ceil(($low - $row_origin) / double($site_width))) * $site_width}]
                set last [expr {$row_origin + int(floor(($high - $module_width - $row_origin) / double($site_width))) * $site_width}]
                if {$last < $low} continue
                set wanted [expr {$row_origin + round(($x - $module_width / 2 - $row_origin) / double($site_width)) * $site_width}]
                set place [expr {min(max($wanted, $low), $last)}]
                set distance [expr {$rise + abs($place + $module_width / 2 - $x)}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $place $lower]
                }
            }
        }
    }
    return $best
}

# PLACEMENT
# A grid point inside a macro keep-out takes the nearest free place, at the
# edge of the band or channel beside it. Spares are FIRM, like the macros, so
# that detailed placement legalizes the other cells around them, and under
# dont_touch, so that no repair, tree or fill step sizes, buffers, moves or
# removes them.
proc orient_name {orient} {
    dict get {R0 N MX FS MY FN R180 S} $orient
}

set modules {}
for {set line 0} {$line <= $lines} {incr line} {
    for {set column [expr {$line % 2}]} {$column <= $columns} {incr column 2} {
        set x [expr {round([$core xMin] + $column * $step_x * $dbu)}]
        set y [expr {round([$core yMin] + $line * $step_y * $dbu)}]
        set place [module_place $x $y]
        if {![llength $place]} {
            error [format "no free place for a spare module near (%.1f, %.1f) um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
        lassign $place distance left bottom
        set module [format m%02d [dict size $modules]]
        set cells {}
        foreach row_cells $module_rows row_y [list $bottom [expr {$bottom + $row_height}]] {
            set cell_x $left
            set counts {}
            foreach {kind stem} $row_cells {
                set master [$db findMaster ${stem}_ASAP7_75t_L]
                set index [expr {[llength [lsearch -all -exact [lmap cell $cells { lindex $cell 1 }] $kind]] + 1}]
                set inst [odb::dbInst_create $block $master spare_${module}_${kind}_$index]
                $inst setOrient [dict get $row_orient $row_y]
                $inst setLocation $cell_x $row_y
                $inst setPlacementStatus FIRM
                lappend cells [list $inst $kind]
                incr cell_x [$master getWidth]
            }
            dict lappend blocked $row_y [list $left $cell_x]
        }

        set tie_net [odb::dbNet_create $block spare_${module}_tielo]
        foreach cell $cells {
            set inst [lindex $cell 0]
            foreach term [$inst getITerms] {
                if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
                if {[$term getIoType] eq "INPUT" || [[$inst getMaster] getName] eq "TIELOx1_ASAP7_75t_L"} {
                    $term connect $tie_net
                }
            }
            $inst setDoNotTouch 1
        }
        $tie_net setDoNotTouch 1
        dict set modules $module [lmap cell $cells { lindex $cell 0 }]
    }
}
global_connect

# REACH
# Every site of every row, so every cell that any later stage may place,
# must lie within the reach of a spare cell's origin.
set origins {}
dict for {module insts} $modules {
    foreach inst $insts {
        lappend origins [$inst getLocation]
    }
}
set reach_dbu [expr {round($reach * $dbu)}]
set far 0
foreach y $row_ys {
    set covered {}
    foreach origin $origins {
        lassign $origin ox oy
        set left [expr {$reach_dbu - abs($y - $oy)}]
        if {$left >= 0} { lappend covered [list [expr {$ox - $left}] [expr {$ox + $left}]] }
    }
    set covered [lsort -integer -index 0 $covered]
    foreach segment [dict get $segments $y] {
        lassign $segment low high
        set reached $low
        foreach span $covered {
            if {[lindex $span 0] > $reached} break
            set next [expr {$row_origin + (int(floor(([lindex $span 1] - $row_origin) / double($site_width))) + 1) * $site_width}]
            set reached [expr {max($reached, $next)}]
        }
        if {$reached < $high} {
            incr far
            if {$far <= 5} {
                puts [format "site (%.3f, %.3f) um is beyond %.0f um of every spare" \
                    [expr {$reached / double($dbu)}] [expr {$y / double($dbu)}] $reach]
            }
        }
    }
}
if {$far} {
    error "$far row segments reach beyond $reach um of every spare module"
}

# REGIONS
# Macros in the north and south rows, flush with the core, bound the west and
# east bands, the middle band between the rows and the channels between the
# macros of a row.
proc macro_label {inst} {
    if {[regexp {g_layer\\?\[(\d)} [$inst getName] -> layer]} { return "layer $layer" }
    if {[string match *u_weights* [$inst getName]]} { return weights }
    return [$inst getName]
}
set north {}
set south {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] == [$core yMax]} { lappend north [list [$box xMin] [$box xMax] [$box yMin] [macro_label $inst]] }
    if {[$box yMin] == [$core yMin]} { lappend south [list [$box xMin] [$box xMax] [$box yMax] [macro_label $inst]] }
}
set north [lsort -integer -index 0 $north]
set south [lsort -integer -index 0 $south]
set west_edge [expr {min([lindex $north 0 0], [lindex $south 0 0])}]
set east_edge [expr {max([lindex $north end 1], [lindex $south end 1])}]
set north_edge [tcl::mathfunc::min {*}[lmap macro $north { lindex $macro 2 }]]
set south_edge [tcl::mathfunc::max {*}[lmap macro $south { lindex $macro 2 }]]

proc channel {macros x} {
    foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
        if {$x >= [lindex $left 1] && $x <= [lindex $right 0]} {
            if {[lindex $left 3] eq [lindex $right 3]} { return "[lindex $left 3] channel" }
            return "[lindex $left 3]/[lindex $right 3] gap"
        }
    }
    return "inside a macro row"
}

proc region_of {insts} {
    global west_edge east_edge north_edge south_edge north south
    set box [[lindex $insts 0] getBBox]
    set x [expr {[$box xMin] + $::module_width / 2}]
    set y [$box yMax]
    if {$x < $west_edge} { return "west band" }
    if {$x > $east_edge} { return "east band" }
    if {$y > $north_edge} { return "north [channel $north $x]" }
    if {$y < $south_edge} { return "south [channel $south $x]" }
    return "middle band"
}

# LIST AND RUN RECORD
set list [open $flow_dir/spares.txt w]
puts $list "# generated by flow/spares.tcl from the layout after scan stitching"
puts $list "name\tmaster\tx\ty\torientation\tmodule"
set by_master {}
set by_region {}
dict for {module insts} $modules {
    dict lappend by_region [region_of $insts] $module
    foreach inst $insts {
        lassign [$inst getLocation] x y
        puts $list [format "%s\t%s\t%.3f\t%.3f\t%s\t%s" [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [orient_name [$inst getOrient]] $module]
        dict incr by_master [[$inst getMaster] getName]
    }
}
close $list

puts "spares: [dict size $modules] modules, [tcl::mathop::+ {*}[dict values $by_master]] cells"
dict for {master count} $by_master {
    puts [format "spares %-22s %4d" $master $count]
}
foreach region [lsort [dict keys $by_region]] {
    puts [format "spare modules in %-28s %3d  %s" $region [llength [dict get $by_region $region]] [dict get $by_region $region]]
}

save_stage 5_spares
