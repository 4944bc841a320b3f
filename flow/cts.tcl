source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] modes.tcl]
load_stage 6_placed
set block [ord::get_db_block]
set db [ord::get_db]

# PORT BUFFERS
# Every input port that reaches more than one buffer, every scan input, and
# every output port not driven by a buffer, gets a buffer of its own at its
# pin. The scan inputs' buffer also covers their hold against scan_clk. buffer_ports
# leaves out the clocks and the inputs under case analysis, so they are made
# here. The kept OCC cells behind the clock pins are freed for the change.
proc port_buffer {port master} {
    set block [ord::get_db_block]
    set net [$port getNet]
    set name [string map {[ _ ] _} [$port getName]]
    set buffer [odb::dbInst_create $block $master ${name}_port_buffer]
    set inner [odb::dbNet_create $block ${name}_port]
    if {[$port getIoType] eq "INPUT"} {
        foreach term [$net getITerms] {
            set kept [[$term getInst] isDoNotTouch]
            [$term getInst] setDoNotTouch 0
            $term disconnect
            $term connect $inner
            [$term getInst] setDoNotTouch $kept
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        $port disconnect
        $port connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    }
    set core [$block getCoreArea]
    lassign [$port getFirstPinLocation] found x y
    set inset [ord::microns_to_dbu 1.0]
    set x [expr {max([$core xMin] + $inset, min($x, [$core xMax] - $inset - [[$buffer getMaster] getWidth]))}]
    set y [expr {max([$core yMin] + $inset, min($y, [$core yMax] - $inset))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

set clock_ports {core_clk u_core_occ scan_clk u_core_occ bf_clk u_bf_occ}
set port_buffers 0
set kept_buffers {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set masters {}
    foreach term [$net getITerms] {
        if {[$port getIoType] eq "INPUT" ? [$term isInputSignal] : [$term isOutputSignal]} {
            lappend masters [[[$term getInst] getMaster] getName]
        }
    }
    if {![llength $masters]} continue
    if {[$port getIoType] eq "INPUT" && [llength $masters] == 1 && [string match BUF* $masters] &&
        ![string match scan_in* [$port getName]]} continue
    if {[$port getIoType] eq "OUTPUT" && [regexp {^(BUF|INV|TIE)} $masters]} continue
    set master [expr {[dict exists $clock_ports [$port getName]] ? "BUFx4f_ASAP7_75t_SL" : "BUFx4f_ASAP7_75t_R"}]
    set buffer [port_buffer $port [$db findMaster $master]]
    lappend kept_buffers [get_cells [$buffer getName]]
    incr port_buffers

    # A clock pin's buffer joins the region of the OCC that it feeds, so
    # that it stands between the pin and the OCC's muxes.
    if {[dict exists $clock_ports [$port getName]]} {
        [$block findGroup [dict get $clock_ports [$port getName]]] addInst $buffer
    }
}
global_connect
# Repair would otherwise merge a port buffer into its own chain on the long
# reset nets, which left both resets unbuffered at their pins.
set_dont_touch $kept_buffers
puts "port buffers: $port_buffers"

# CONTROL FLOP SCAN ENABLES
# Each OCC's control clock takes its first source edge half a source period
# or more after the select falls (about 340 ps at SS after scan_en), and its
# control flops must have left shift by then. Through
# the scan enable tree their enables fell up to 725 ps after the pin on
# route-1, so each OCC's flops take scan_en from a buffer of their own on the
# port buffer's output.
set scan_enable [$block findNet scan_en_port]
if {$scan_enable eq "NULL"} {
    error "scan_en has no port buffer"
}
foreach occ {u_core_occ u_bf_occ} {
    set terms {}
    foreach inst [$block getInsts] {
        if {![string match $occ.* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
        lappend terms [$inst findITerm SE]
    }
    if {[llength $terms] != 5} {
        error "$occ has [llength $terms] scan flops, not its 5 control flops"
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_SL] ${occ}_scan_enable_buffer]
    set branch [odb::dbNet_create $block ${occ}_scan_enable]
    [$buffer findITerm A] connect $scan_enable
    [$buffer findITerm Y] connect $branch
    set x 0
    set y 0
    foreach term $terms {
        $term disconnect
        $term connect $branch
        set box [[$term getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $buffer setLocation [expr {$x / 5}] [expr {$y / 5}]
    $buffer setPlacementStatus PLACED
    [$block findGroup $occ] addInst $buffer
    set_dont_touch [get_cells ${occ}_scan_enable_buffer]
}
global_connect

# CLOCK GATES
# The 899 clock gates from synthesis are RVT and each adds a level to the
# tree, so they take their SLVT twin.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(ICG\w+_ASAP7_75t)_(R|L)$} $master -> stem]} {
        $inst swapMaster [$db findMaster ${stem}_SL]
        incr swapped
    }
}
puts "clock gates on SLVT: $swapped"

# TREE ROOTS
# Each OCC drives its domain from the output mux and its own five control
# flops from the OR gate that merges its two gated legs.
set occs {core_clk u_core_occ bf_clk u_bf_occ}
set roots {}
dict for {clock occ} $occs {
    foreach {root cell} {output u_output_mux.u_output control u_control_merge} {
        set net [[[$block findInst $occ.$cell] findITerm Y] getNet]
        dict set roots $clock $root $net
    }
}
set root_nets [lmap net [concat {*}[dict values [dict map {clock muxes} $roots {dict values $muxes}]]] {$net getName}]

# DOMAINS
set domains [domain_registers]

# MACRO CLOCK GATES
# Each macro clock pin hangs on a clock gate of its own. The tree builder
# would give the gates a tree of their own, clocked well ahead of the flops,
# so they are taken off before the tree and hung on it afterwards.
proc driver_term {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
}

set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[[$term getMTerm] getName] ni {clk rclk wclk}} continue
        set driver [expr {$net eq "NULL" ? "" : [driver_term $net]}]
        if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            error "clock pin [$inst getName]/[[$term getMTerm] getName] has no clock gate of its own"
        }
        set gate_clock [[$driver getInst] findITerm CLK]
        if {[[$gate_clock getNet] getName] ni $root_nets} {
            error "clock gate [[$driver getInst] getName] does not hang on a tree root"
        }
        dict lappend macro_gates $inst $gate_clock
        $gate_clock disconnect
        # ICGx2 gave the macro pin's 25 fF a slew of 137 ps at SS on power-2.
        [$driver getInst] swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
    }
}
if {[dict size $macro_gates] != 10} {
    error "[dict size $macro_gates] macros have clock gates, not 10"
}
set macro_gate_nets [lmap gate [concat {*}[dict values $macro_gates]] {
    [[[$gate getInst] findITerm GCLK] getNet] getName
}]

# REGISTER GATE PLACEMENT
# Release 1.1's register enables brought gates that placement left beside
# their enable logic, up to 118 um from the centre of their registers on
# route-5 (release 1.0: 59 um at most). The tree is balanced to its latest
# branch, so such a detour made every register later: on ctl-2's placement
# the tree stage estimated 347 ps mean arrival at SS, and 315 ps with each
# gate more than 20 um from the centre of its registers moved there first.
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match u_*_occ.* [$inst getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        if {[[$term getInst] isBlock]} { set xs {}; break }
        lassign [$term getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [$inst getLocation] gx gy
    if {abs($cx - $gx) + abs($cy - $gy) <= 20 * [$block getDbUnitsPerMicron]} continue
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    incr moved
}
detailed_placement
puts "register gates moved to their registers: $moved"

# CLOCK TREES
# The trunks run on M5 to M7 with strong SLVT buffers. The gated trees and
# leaves are SLVT too, because they lie on the longest paths of the tree.
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Half the flops sit behind the 899 clock gates. Listed with the roots, each
# gated net would get a tree that is not balanced against the others, and left
# out it gets none. The gated trees are therefore built first, so that the
# root trees see their delay behind each gate and balance it. The controllers'
# pulse gates drive their output muxes, which are the roots.
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match u_*_occ.* [$inst getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL" && [$net getName] ni $macro_gate_nets} { lappend gated_nets [$net getName] }
}
# A gated net holds eleven registers on average and is clocked only while
# its gate is open, so its tree takes small buffers. On power-1 each of 916
# gated nets had a BUFx12f, which drew 0.9 mW with the gates mostly closed.
clock_tree_synthesis -clk_nets $gated_nets -max_skew 25 \
    -buf_list {BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} \
    -sink_clustering_buffer BUFx4f_ASAP7_75t_SL
report_cts -out_file $flow_dir/reports/cts_gated.txt

# GATED BRANCHES
# Behind a register gate the tree builder puts one buffer even where the gate
# could drive the registers itself, and on power-8 the gate, that buffer and
# the extra leaf level made the gated registers the latest sinks (348 ps late
# at SS against 314 ps for the ungated leaves). Where the buffer drives 24
# registers or fewer, it is taken out and the gate, upsized to ICGx4 or ICGx5
# by its load, drives them directly. This comes before the root trees, so
# that they balance the shorter branches.
set direct 0
set dbu [$block getDbUnitsPerMicron]
set gates [lmap inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match u_*_occ.* [$inst getName]]} continue
    set inst
}]
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL" || [$net getName] in $macro_gate_nets} continue
    set loads [lmap term [$net getITerms] { if {![$term isInputSignal]} continue; set term }]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer isDoNotTouch]} continue
    set output [[$buffer findITerm Y] getNet]
    set registers [lmap term [$output getITerms] { if {![$term isInputSignal]} continue; set term }]
    if {[llength $registers] > 24} continue
    # On ctl-1, the first layout of release 1.1.1, a gate drove 12 registers over
    # 36 by 90 um directly, at 82 ps of slew at TT. A spread wider than the root
    # clusters' 60 um keeps its buffer.
    set xs {}
    set ys {}
    foreach inst [concat [list $gate] [lmap term $registers { $term getInst }]] {
        set box [$inst getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$spread > 60.0} continue
    foreach term $registers {
        $term disconnect
        $term connect $net
    }
    [lindex $loads 0] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    $gate swapMaster [$db findMaster [expr {[llength $registers] > 16 ? "ICGx5_ASAP7_75t_SL" : "ICGx4_ASAP7_75t_SL"}]]
    incr direct
}
estimate_parasitics -placement
puts "register gates driving their registers directly: $direct"

clock_tree_synthesis -clk_nets $root_nets -max_skew 25 \
    -root_buf BUFx24_ASAP7_75t_SL -tree_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL} \
    -sink_clustering_size 24 -sink_clustering_max_diameter 60 \
    -sink_clustering_buffer BUFx12f_ASAP7_75t_SL
report_cts -out_file $flow_dir/reports/cts.txt
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mid_arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

proc mean_arrival {names} {
    set total 0.0
    foreach name $names {
        set total [expr {$total + [mid_arrival [get_pins $name]]}]
    }
    expr {$total / [llength $names]}
}

# The nearest net at or above the given one that no clock gate stands ahead
# of. A macro must never hang behind a register bank's gate.
proc ungated_net {net} {
    set walk $net
    while {1} {
        set driver [driver_term $walk]
        if {$driver eq ""} { return $net }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [ungated_net [[$inst findITerm CLK] getNet]] }
        if {![string match BUF* $master]} { return $net }
        set walk [[$inst findITerm A] getNet]
    }
}

proc term_pin {term} {
    get_pins [string map {\\ {}} "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

# LATEST REGISTER
# The clock report reads the late arrival, derate included, at every register
# of the domain. On route-6 the aims below took the mean of early and late at
# one register in ten, and the report's latest came out 45.6 ps after the
# stage's. The steps that hang buffers on the tree now read the same measure
# as the report.
proc late_arrival {pin} {
    get_property $pin arrival_max_rise
}

proc latest_register {pins} {
    set latest 0.0
    foreach pin $pins {
        set arrival [late_arrival $pin]
        if {[string is double -strict $arrival] && $arrival < 1e9} {
            set latest [expr {max($latest, $arrival)}]
        }
    }
    return $latest
}

set core_registers {}
dict for {name domain} $domains {
    if {$domain ne "core_clk" || [string match fake* [get_property [get_cells $name] ref_name]]} continue
    lappend core_registers [lindex [get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"] 0]
}

# A buffer hung on a tree net adds its pin and wire to that net and delays
# every register below it. On route-6 the 17 input register buffers all hung
# on one trunk net, each at its registers, and made that net's 7 leaves the
# domain's latest. A buffer is therefore tried beside the driver of each net
# it may hang on, so that its own net carries the long wire, and a hang that
# makes the other registers' latest more than 2 ps later than before the
# steps is refused.
set hang_tolerance 2.0

proc beside_driver {instance net} {
    set driver [[driver_term $net] getInst]
    lassign [$driver getLocation] x y
    $instance setLocation $x [expr {$y + [[$driver getMaster] getHeight]}]
    $instance setPlacementStatus PLACED
}

# A net that the stage makes takes the wire rule of the tree net above it.
proc clock_rule {net parent} {
    $net setSigType CLOCK
    set rule [$parent getNonDefaultRule]
    if {$rule ne "NULL"} { $net setNonDefaultRule $rule }
}

# MACRO CLOCKS
# The fakeram macros need 50 ps of hold. Every macro's clock gates get a
# buffer of their own, hung on the tree net where the macro clock pin's
# arrival lies closest to 30 ps before its writers'. With a lead of 40 ps the
# earliest macro set the domain's skew at 83 ps; hold repair covers the rest
# of the 50 ps.
set macro_lead 30.0

# The candidates are the ancestors of the writers' leaf net and every trunk
# net of the domain's tree whose driver lies near the macro's gates.
# A net whose driver is more than 150 um from the gates is not tried, because
# the placement estimate of the buffer's long wire runs ahead of the routed
# one: on route-9 the section table's buffer beside the root buffer drove
# 260 um, estimated at 67.7 ps and routed at 54.9 ps, and the macro arrived
# 27 ps before the stage's figure.
set macro_reach 150.0

proc tree_root {net} {
    while {1} {
        set driver [driver_term $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc reach {net gates} {
    lassign [[driver_term $net] getAvgXY] found x y
    set distance 0
    foreach gate $gates {
        set box [$gate getBBox]
        set distance [expr {max($distance, abs(2 * $x - [$box xMin] - [$box xMax]) / 2
                                + abs(2 * $y - [$box yMin] - [$box yMax]) / 2)}]
    }
    expr {$distance / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc driver_pin {net} {
    term_pin [driver_term $net]
}

set core_root [dict get $roots core_clk output]
set trunk_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [driver_term $net] eq "" || [tree_root $net] ne $core_root} continue
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
            lappend trunk_nets $net
            break
        }
    }
}

# A macro hung too early sets the domain's skew, so none is hung more than
# 60 ps ahead of the domain's latest register, both read late, unless its
# writers' own leaf is already earlier. The rest of the 80 ps is left to
# routing and the sign-off extraction.
set skew_reach 60.0
set core_latest [latest_register $core_registers]
puts [format "latest register %.1f ps late, macros hung no earlier than %.1f ps" $core_latest \
    [expr {$core_latest - $skew_reach}]]
set macro_pins {}
dict for {inst terms} $macro_gates {
    set gate_pins [lmap term $terms { term_pin $term }]
    set clock_pins [lmap term $terms { term_pin [[$term getInst] findITerm GCLK] }]
    set clock_pins [get_pins -of_objects [get_nets -of_objects $clock_pins] -filter "direction == input"]
    lappend macro_pins {*}$clock_pins
    set inputs [lmap pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[get_property $pin is_register_clock] || $pin in $clock_pins} continue
        set pin
    }]
    set writers [lmap pin [get_fanin -to $inputs -startpoints_only] {
        if {![get_property $pin is_register_clock]} continue
        get_full_name $pin
    }]
    set target [expr {[mean_arrival $writers] - $macro_lead}]
    set floor [expr {$core_latest - $skew_reach}]

    set leaves {}
    foreach name $writers {
        dict incr leaves [ungated_net [[sta::sta_to_db_pin [get_pins $name]] getNet]]
    }
    set leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaves] 0]
    foreach term $terms {
        $term connect $leaf
    }
    set name [string map {\\ {} . _ \[ _ \] _} [$inst getName]]
    set buffer [insert_buffer -load_pins $gate_pins -buffer_cell BUFx8_ASAP7_75t_L \
        -buffer_name ${name}_clock -net_name ${name}_clock]
    set instance [$block findInst [get_name $buffer]]
    set input [$instance findITerm A]

    set gate_cells [lmap term $terms { $term getInst }]
    set tried {}
    set net $leaf
    while {$net ne ""} {
        if {$net eq $leaf || [reach $net $gate_cells] <= $macro_reach} {
            $input connect $net
            beside_driver $instance $net
            estimate_parasitics -placement
            set arrival [mid_arrival [lindex $clock_pins 0]]
            dict set tried $net [list $arrival [late_arrival [lindex $clock_pins 0]] [latest_register $core_registers]]
            if {$arrival < $target} break
        }
        set driver [[driver_term $net] getInst]
        set net ""
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
                set net [$term getNet]
            }
        }
    }

    # trunk nets near the gates that are clocked before the aim, nearest first
    set near {}
    foreach net $trunk_nets {
        if {[dict exists $tried $net]} continue
        set distance [reach $net $gate_cells]
        if {$distance > $macro_reach || [mid_arrival [driver_pin $net]] >= $target} continue
        lappend near [list $net $distance]
    }
    foreach candidate [lsort -real -index 1 $near] {
        set net [lindex $candidate 0]
        $input connect $net
        beside_driver $instance $net
        estimate_parasitics -placement
        dict set tried $net [list [mid_arrival [lindex $clock_pins 0]] [late_arrival [lindex $clock_pins 0]] \
            [latest_register $core_registers]]
    }

    set best ""
    set best_gap 1e9
    set least ""
    set least_latest 1e9
    dict for {net figures} $tried {
        lassign $figures arrival late latest
        if {$latest < $least_latest} {
            set least $net
            set least_latest $latest
        }
        if {$latest <= $core_latest + $hang_tolerance && ($best eq "" || $late >= $floor)
            && abs($arrival - $target) < $best_gap} {
            set best $net
            set best_gap [expr {abs($arrival - $target)}]
        }
        puts [format "    on %-32s %6.1f um, %6.1f ps late, %6.1f ps mid, latest register %.1f ps" \
            [$net getName] [reach $net $gate_cells] $late $arrival $latest]
    }
    if {$best eq ""} {
        set best $least
    }
    $input connect $best
    beside_driver $instance $best
    clock_rule [[$instance findITerm Y] getNet] $best
    estimate_parasitics -placement
    puts [format "%-50s %6.1f ps late, %6.1f ps mid, writers %6.1f ps, on %s, latest register %.1f ps" \
        [$inst getName] [late_arrival [lindex $clock_pins 0]] [mid_arrival [lindex $clock_pins 0]] \
        [expr {$target + $macro_lead}] [$best getName] [latest_register $core_registers]]
}

# Each macro gate hangs on an ungated tree net and drives its own macro's
# clock pin alone.
dict for {inst terms} $macro_gates {
    foreach term $terms {
        set gate [$term getInst]
        if {[ungated_net [$term getNet]] ne [$term getNet]} {
            error "[$gate getName] hangs behind a clock gate"
        }
        set loads [lmap load [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set load
        }]
        if {[llength $loads] != 1 || [[lindex $loads 0] getInst] ne $inst} {
            error "[$gate getName] does not drive [$inst getName] alone"
        }
    }
}

# INPUT REGISTERS
# Input hold is timed from the domain's mean clock arrival with a minimum
# delay of 0, so a register on a late leaf took up to eight hold buffers on
# route-1 (u_parser.beat_data). The ungated core registers that an input
# reaches through buffers alone are moved, leaf by leaf, to a buffer of their
# own. These buffers share one branch buffer, hung where the tree's arrival
# lies closest to 15 ps before the domain's mean, so that the tree takes one
# load for them rather than one on a trunk net for each (route-6: 17).
set input_lead 15.0
set control_ports {core_clk bf_clk scan_clk scan_en test_mode core_rst_n bf_rst_n}

proc buffered_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend loads {*}[buffered_loads [[$inst findITerm Y] getNet]]
        } else {
            lappend loads $term
        }
    }
    return $loads
}

proc gated {net} {
    while {$net ne "NULL"} {
        set driver [driver_term $net]
        if {$driver eq ""} { return 0 }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        if {![string match BUF* $master]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

set input_leaves {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getIoType] ne "INPUT" || $name in $control_ports || [string match scan_in* $name]} continue
    foreach term [buffered_loads [$port getNet]] {
        set inst [$term getInst]
        if {[[$term getMTerm] getName] ne "D" || ![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock_pin [term_pin [$inst findITerm CLK]]
        set cell [get_name [get_property $clock_pin instance]]
        if {![dict exists $domains $cell] || [dict get $domains $cell] ne "core_clk"} continue
        set leaf [[$inst findITerm CLK] getNet]
        if {[gated $leaf]} continue
        dict lappend input_leaves $leaf $clock_pin
    }
}
set domain_mean {}
foreach clock {core_clk} {
    set sample {}
    set index 0
    dict for {name domain} $domains {
        if {$domain ne $clock || [incr index] % 10} continue
        set pin [lindex [get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"] 0]
        if {$pin ne ""} { lappend sample [get_full_name $pin] }
    }
    dict set domain_mean $clock [mean_arrival $sample]
}
set moved 0
set input_pins {}
set input_buffers {}
set input_target 0.0
dict for {leaf pins} $input_leaves {
    set clock [dict get $domains [get_name [get_property [lindex $pins 0] instance]]]
    set input_target [expr {[dict get $domain_mean $clock] - $input_lead}]
    if {[mid_arrival [lindex $pins 0]] <= $input_target} continue
    set name [string map {\\ {} . _ \[ _ \] _} [$leaf getName]]
    set buffer [insert_buffer -load_pins $pins -buffer_cell BUFx8_ASAP7_75t_SL \
        -buffer_name ${name}_input -net_name ${name}_input]
    set instance [$block findInst [get_name $buffer]]
    clock_rule [[$instance findITerm Y] getNet] $leaf
    lappend input_buffers $instance
    lappend input_pins {*}$pins
    incr moved [llength $pins]
}

if {[llength $input_buffers]} {
    # every input buffer onto the first one's leaf, then the branch ahead of them
    set start [[[lindex $input_buffers 0] findITerm A] getNet]
    set x 0
    set y 0
    foreach instance $input_buffers {
        set term [$instance findITerm A]
        $term disconnect
        $term connect $start
        lassign [$instance getLocation] bx by
        incr x $bx
        incr y $by
    }
    set location [list [expr {$x / double([llength $input_buffers]) / $dbu}] \
        [expr {$y / double([llength $input_buffers]) / $dbu}]]
    set branch [insert_buffer -load_pins [lmap instance $input_buffers { term_pin [$instance findITerm A] }] \
        -buffer_cell BUFx12f_ASAP7_75t_SL -location $location -buffer_name input_branch -net_name input_branch]
    set branch [$block findInst [get_name $branch]]
    set input [$branch findITerm A]
    set moved_names {}
    foreach pin $input_pins {
        dict set moved_names [get_full_name $pin] 1
    }
    set others [lmap pin $core_registers { if {[dict exists $moved_names [get_full_name $pin]]} continue; set pin }]
    set sample [lmap pin $input_pins { get_full_name $pin }]

    set best ""
    set best_gap 1e9
    set least ""
    set least_latest 1e9
    set net $start
    while {$net ne ""} {
        $input connect $net
        beside_driver $branch $net
        estimate_parasitics -placement
        set arrival [mean_arrival $sample]
        set latest [latest_register $others]
        if {$latest < $least_latest} {
            set least $net
            set least_latest $latest
        }
        if {$latest <= $core_latest + $hang_tolerance && abs($arrival - $input_target) < $best_gap} {
            set best $net
            set best_gap [expr {abs($arrival - $input_target)}]
        }
        puts [format "input branch on %-32s inputs %6.1f ps, other registers' latest %6.1f ps" \
            [$net getName] $arrival $latest]
        if {$arrival < $input_target} break
        set driver [[driver_term $net] getInst]
        set net ""
        if {[string match BUF* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm A] getNet]
        }
    }
    if {$best eq ""} {
        set best $least
    }
    $input connect $best
    beside_driver $branch $best
    clock_rule [[$branch findITerm Y] getNet] $best
    estimate_parasitics -placement
    puts [format "input branch on %s: inputs %6.1f ps against an aim of %6.1f ps" [$best getName] \
        [mean_arrival $sample] $input_target]
}
estimate_parasitics -placement
puts [format "input registers moved: %d on %d leaves, core mean %.1f ps, latest register %.1f ps late" $moved \
    [llength $input_buffers] [dict get $domain_mean core_clk] [latest_register $core_registers]]

# A leaf whose every register was moved is left driving nothing. Such tree
# buffers, and any that only fed them, are removed.
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK" && ![string match clk* [$output getName]]} continue
        if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set found 1
    }
}
puts "clock buffers without a load removed: $removed"

# MODES AND CORNERS
set ::clock_tree_built 1
load_modes
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# EARLY ARRIVALS
# Mean early arrival of the clock at the given register clock pins in one
# scene. Only the early value is read, because in shift mode scan_en reaches
# the clock pins through the test mux as data.
proc early_arrival {scene pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
        with_output_to_variable text { report_arrival -scene $scene $pin }
        if {![regexp {\) r ([-0-9.]+):} $text -> early]} continue
        set total [expr {$total + $early}]
        incr count
    }
    expr {$total / $count}
}

proc clock_pins {domains clock {step 1}} {
    set pins {}
    set index 0
    dict for {name domain} $domains {
        if {$domain ne $clock || [incr index] % $step} continue
        lappend pins [lindex [get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"] 0]
    }
    return $pins
}

# OCC CONTROL FLOPS
# The five control flops of each OCC sit on the control clock's OR gate, a
# short net of their own, behind a chain of SLVT delay buffers. They lie on port paths, so
# the clocks check holds them within 5% of the period of the port registers'
# mean at every corner, and the chain scales unlike the tree: on route-4, aimed
# 15 ps ahead of the mean at SS, they were 45 ps ahead at FF. The chain grows
# until they are at most 25 ps ahead of the domain's mean at FF, but stops
# before their late arrival at SS comes within 10 ps of the domain's latest
# register, because the chain's derate makes them the latest sinks (power-8:
# 300.6 ps early, 349.0 ps late at SS).
proc arrivals {scene pins} {
    set early 0.0
    set late 0.0
    set count 0
    foreach pin $pins {
        with_output_to_variable text { report_arrival -scene $scene $pin }
        if {![regexp {\) r ([-0-9.]+):([-0-9.]+)} $text -> min max]} continue
        set early [expr {$early + $min}]
        set late [expr {max($late, $max)}]
        incr count
    }
    list [expr {$early / $count}] $late
}

# A delay buffer that did not help is taken out again: its loads go back to
# its input net.
proc undo_buffer {buffer} {
    set block [ord::get_db_block]
    set inst [$block findInst [get_name $buffer]]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach term [$output getITerms] {
        if {[$term isInputSignal]} {
            $term disconnect
            $term connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set delay_cells {}
set dbu [$block getDbUnitsPerMicron]
dict for {clock occ} $occs {
    set sample [clock_pins $domains $clock 10]
    lassign [arrivals func_slow $sample] slow_mean slow_latest
    lassign [arrivals func_fast $sample] fast_mean fast_latest
    set mux [$block findInst $occ.u_control_merge]
    set loads [lmap term [[[$mux findITerm Y] getNet] getITerms] {
        if {![$term isInputSignal]} continue
        term_pin $term
    }]
    set flops [get_fanout -from $loads -endpoints_only]
    if {[llength $flops] != 5} {
        error "$occ control clock reaches [llength $flops] pins, not its 5 control flops"
    }
    lassign [[$mux findITerm Y] getAvgXY] found x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 1.0}]]
    set chain 0
    while {$chain < 30} {
        lassign [arrivals func_fast $flops] fast_early
        if {$fast_mean - $fast_early <= 25.0} break
        # The OR gate is under dont_touch, so each delay buffer goes in ahead of the
        # net's loads rather than behind its driver.
        set loads [lmap term [[[$mux findITerm Y] getNet] getITerms] {
            if {![$term isInputSignal]} continue
            term_pin $term
        }]
        set buffer [insert_buffer -load_pins $loads \
            -buffer_cell BUFx2_ASAP7_75t_SL -location $location \
            -buffer_name ${occ}_control_delay -net_name ${occ}_control_clk]
        estimate_parasitics -placement
        lassign [arrivals func_slow $flops] slow_early slow_late
        if {$slow_late > $slow_latest - 10.0} {
            undo_buffer $buffer
            estimate_parasitics -placement
            break
        }
        lappend delay_cells $buffer
        incr chain
    }
    lassign [arrivals func_slow $flops] slow_early slow_late
    lassign [arrivals func_fast $flops] fast_early
    puts [format "%s control flops behind %d delay buffers: %.1f ps ahead of the mean at SS and %.1f ps at FF, late %.1f ps against the latest register's %.1f ps at SS" \
        $occ $chain [expr {$slow_mean - $slow_early}] [expr {$fast_mean - $fast_early}] $slow_late $slow_latest]
}

# SHIFT BALANCE
# In shift mode scan_clk runs through both OCCs. Routing moves the core tree
# about 30 ps later against the bf tree than this estimate (route-12: core
# 15.2 ps ahead here, 13.4 ps behind once routed), so the branch to one OCC is
# delayed until the core tree's mean arrival lies 15 ps ahead of the bf
# tree's here. A core tree already further ahead delays the core branch.
set shift_aim -15.0
set core_pins [clock_pins $domains core_clk 10]
set bf_pins [clock_pins $domains bf_clk]
set core_shift [early_arrival shift_slow $core_pins]
set bf_shift [early_arrival shift_slow $bf_pins]
set delayed_occ [expr {$core_shift - $bf_shift > $shift_aim ? "u_bf_occ" : "u_core_occ"}]
puts [format "shift arrival before the delay: core %.1f ps, bf %.1f ps" $core_shift $bf_shift]
proc shift_excess {delayed_occ core_shift bf_shift aim} {
    set lead [expr {$core_shift - $bf_shift - $aim}]
    expr {$delayed_occ eq "u_bf_occ" ? $lead : -$lead}
}
# The OCC's output mux and scan gate hang on scan_clk's port net, or behind
# one buffer that repair put on the long branch. The delay goes ahead of
# whichever of the two the port net drives.
proc occ_gate_terms {net occ} {
    set terms {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [string match $occ.* [[$term getInst] getName]]} {
            lappend terms $term
        }
    }
    return $terms
}
set loads {}
set gate_terms [occ_gate_terms [$block findNet scan_clk_port] $delayed_occ]
foreach term $gate_terms {
    lappend loads [get_full_name [term_pin $term]]
}
if {![llength $gate_terms]} {
    foreach term [[$block findNet scan_clk_port] getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set branch [occ_gate_terms [[$inst findITerm Y] getNet] $delayed_occ]
        if {[llength $branch]} {
            set gate_terms $branch
            lappend loads [get_full_name [term_pin $term]]
            puts "scan_clk reaches $delayed_occ through [$inst getName]"
        }
    }
}
if {[llength $gate_terms] != 2 || [llength $loads] > 2} {
    error "scan_clk reaches [llength $gate_terms] gates of $delayed_occ, not its output mux and scan gate"
}
# The delay stands beside scan_clk's port buffer, so that the long branch to
# the far controller hangs on the delay rather than on the other tree's path.
lassign [[[$block findInst scan_clk_port_buffer] findITerm Y] getAvgXY] found x y
set scan_location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 1.0}]]
# The two scan gates are under dont_touch, which also bars a buffer ahead of
# their pins. It is lifted while the delay goes in and the gates stay as they
# are.
set scan_gates [get_cells [lmap term $gate_terms { get_full_name [get_property [term_pin $term] instance] }]]
unset_dont_touch $scan_gates
set scan_delay 0
while {[shift_excess $delayed_occ $core_shift $bf_shift $shift_aim] > 0.0} {
    if {$scan_delay >= 16} {
        error [format "shift arrivals core %.1f ps and bf %.1f ps still apart after %d delay buffers" \
            $core_shift $bf_shift $scan_delay]
    }
    set buffer [insert_buffer -load_pins [get_pins $loads] -buffer_cell BUFx2_ASAP7_75t_R \
        -location $scan_location -buffer_name ${delayed_occ}_scan_delay -net_name ${delayed_occ}_scan_clk]
    lappend delay_cells $buffer
    set loads [list [get_full_name $buffer]/A]
    incr scan_delay

    # The buffer drives the long branch, so its size sets most of the delay.
    # It takes the size that leaves the two trees closest to the aim.
    set instance [$block findInst [get_full_name $buffer]]
    set best ""
    set best_gap 1e9
    foreach master {BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} {
        $instance swapMaster [$db findMaster $master]
        estimate_parasitics -placement
        set gap [expr {abs([early_arrival shift_slow $core_pins] - [early_arrival shift_slow $bf_pins] - $shift_aim)}]
        if {$gap < $best_gap} {
            set best $master
            set best_gap $gap
        }
    }
    $instance swapMaster [$db findMaster $best]
    estimate_parasitics -placement
    set core_shift [early_arrival shift_slow $core_pins]
    set bf_shift [early_arrival shift_slow $bf_pins]
    puts [format "scan delay %d (%s): core %.1f ps, bf %.1f ps" $scan_delay $best $core_shift $bf_shift]
}
puts [format "shift arrival core %.1f ps, bf %.1f ps" $core_shift $bf_shift]
puts "scan delay buffers: $scan_delay"
set_dont_touch $scan_gates
foreach cell $delay_cells {
    set_dont_touch $cell
}
detailed_placement

# TIMING REPAIR
# Every mode at both corners, with port budgets now counted from the tree's
# mean arrival. Hold is repaired without margin here, because routing repairs
# it again on global routes: with a margin of 10 ps at both stages, route-1
# took 4,719 hold buffers here and 3,240 more there.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 0
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_scenes $flow_dir/reports/cts $domains

# The tree's estimate in the clock report's terms: the late arrival over
# every scene at every core register and macro clock pin.
set earliest {1e9 {}}
set latest {0.0 {}}
foreach pin [concat $core_registers $macro_pins] {
    set arrival [late_arrival $pin]
    if {![string is double -strict $arrival] || $arrival > 1e9} continue
    if {$arrival < [lindex $earliest 0]} { set earliest [list $arrival [get_full_name $pin]] }
    if {$arrival > [lindex $latest 0]} { set latest [list $arrival [get_full_name $pin]] }
}
puts [format "tree estimate core_clk: earliest %.1f ps at %s, latest %.1f ps at %s, skew %.1f ps" \
    {*}$earliest {*}$latest [expr {[lindex $latest 0] - [lindex $earliest 0]}]]

save_stage 7_cts
