source [file join [file dirname [info script]] platform.tcl]
load_stage 4_global

set block [ord::get_db_block]

# DOMAINS
# A chain holds the flops of one functional clock, so that shift and capture
# never cross between the two trees inside a chain. Chains 0 to 13 take the
# core_clk flops and 14 and 15 the bf_clk flops, as the constraints expect.
set chains {core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13} bf_clk {14 15}}
set domain {}
foreach clock [dict keys $chains] {
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[dict exists $domain $inst]} {
            error "flop [$inst getName] is clocked by two functional clocks"
        }
        dict set domain $inst $clock
    }
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain $inst]} {
        error "flop [$inst getName] has no functional clock"
    }
}

# SYNCHRONIZER FIRST STAGES
# The first stage of every synchronizer (stage1 of prbx_sync), and any flop
# whose data comes through buffers alone from a flop of the other clock or
# from a reset pin, must not end a chain.
proc data_source {term} {
    while {1} {
        set net [$term getNet]
        if {$net eq "NULL"} { return {} }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [list port [$port getName]] }
        }
        set driver {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return [list inst $inst]
        }
        set term [lindex [lmap pin [$inst getITerms] {
            if {![$pin isInputSignal]} continue
            set pin
        }] 0]
    }
}
set first_stages {}
dict for {inst clock} $domain {
    lassign [data_source [$inst findITerm D]] kind source
    if {[string match *stage1* [$inst getName]] || ($kind eq "port" && [string match *_rst_n $source]) ||
        ($kind eq "inst" && [dict exists $domain $source] && [dict get $domain $source] ne $clock)} {
        dict set first_stages $inst 1
    }
}

# ORDER BY CLOCK GATE AND PLACE
# A link between flops behind different clock gates sees the skew between
# their gated trees: on route-1 a third of such links needed hold buffers,
# and one of 5,437 links inside a leaf. The flops of each clock gate are
# therefore kept together as a group placed at its centre, and every ungated
# flop is a group of its own. Each domain is cut into upright strips of equal
# flop count, one a chain. A chain runs up the west half of its strip and back
# down the east half, so it starts and ends near its scan pins on the south
# edge.
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return [$driver getName] }
        if {![string match BUF* $master]} break
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc mean {values} {
    expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}
}

set order {}
dict for {clock indices} $chains {
    set groups {}
    dict for {inst flop_clock} $domain {
        if {$flop_clock ne $clock} continue
        set gate [clock_gate $inst]
        dict lappend groups [expr {$gate eq "" ? $inst : $gate}] [list $inst {*}[center $inst]]
    }
    set units [lmap {gate members} $groups {
        list [mean [lmap member $members { lindex $member 1 }]] [mean [lmap member $members { lindex $member 2 }]] $members
    }]
    set flops {}
    foreach unit [lsort -real -index 0 $units] {
        lassign $unit x y members
        foreach member $members { lappend flops [list {*}$member $x $y] }
    }
    set count [llength $indices]
    set total [llength $flops]
    set start 0
    foreach chain $indices {
        set length [expr {$total / $count + ([lsearch $indices $chain] < $total % $count)}]
        set strip [lrange $flops $start [expr {$start + $length - 1}]]
        incr start $length
        set half [expr {($length + 1) / 2}]
        set up [lsort -real -index 4 [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]]
        set down [lsort -real -decreasing -index 4 [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]
        set members [lmap flop [concat $up $down] { lindex $flop 0 }]
        if {[dict exists $first_stages [lindex $members end]]} {
            set last [lsearch -not -exact [lmap member $members {
                expr {[dict exists $first_stages $member] ? "first" : "other"}
            }] first]
            set members [lreplace $members $last $last]
            lappend members [lindex [concat $up $down] $last 0]
        }
        dict set order $chain $members
    }
}

# STITCH
# ASAP7 scan flops have only QN, so every link inverts.
proc output_net {inst} {
    set term [$inst findITerm QN]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $term connect $net
    }
    return $net
}
set report [open $flow_dir/scan_chains.txt w]
puts $report "chain\tposition\tclock\tfirst_stage\tinstance"
dict for {chain members} $order {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    set position 0
    foreach inst $members {
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $net
        set net [output_net $inst]
        set first [dict exists $first_stages $inst]
        puts $report "$chain\t$position\t[dict get $domain $inst]\t$first\t[$inst getName]"
        incr position
    }

    # The RTL ties the scan outputs low; the tie cell goes with its net.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        foreach pin [$tied getITerms] {
            set inst [$pin getInst]
            if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
        }
        odb::dbNet_destroy $tied
    }
}
close $report
puts "scan: [dict size $domain] flops on [dict size $order] chains, [dict size $first_stages] synchronizer first stages"

save_stage 5_chains
write_verilog -remove_cells {TAPCELL*} $flow_dir/5_chains.v
