# MODES AND CORNERS
# Every mode is timed at both corners in one session, each from its own SDC.
# The slow libraries of the platform setup stay the slow corner, and the
# macros' typical views serve both corners.
proc load_modes {} {
    set slow [lmap library [get_libs *] { get_name $library }]
    set fast {}
    foreach vt {RVT LVT SLVT} {
        lappend fast $::lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
        foreach kind {AO OA SIMPLE} {
            lappend fast $::lib_dir/asap7sc7p5t_${kind}_${vt}_FF_nldm_211120.lib.gz
        }
        lappend fast $::lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
    }
    foreach library $fast {
        read_liberty $library
    }
    lappend fast fakeram7_256x256 $::regfile

    # The scenes come before the constraints, because the port budgets count
    # from the clock arrivals that the SDC reads in its own mode.
    foreach mode {func capture shift} {
        set_mode $mode
        define_scene ${mode}_slow -mode $mode -liberty $slow
        define_scene ${mode}_fast -mode $mode -liberty $fast
        estimate_parasitics -placement
        read_sdc -mode $mode constraints/prbx_$mode.sdc
    }
    set_mode func
}

# SLACK AND CLOCK ARRIVALS
# For every scene: worst and total slack, and the arrival of the capturing
# clock at every register and macro with a timing check, from the clock pin
# through the OCC. A sink's arrival is the mean of its early (setup) and late
# (hold) value. Sinks are split into the two domains by name, because scan_clk
# reaches both in shift mode.
proc report_scenes {stem domains} {
    set slack [open $stem.slack.txt w]
    set clocks [open $stem.clocks.txt w]
    puts $slack [format "%-8s %-5s %10s %12s %8s %10s %12s %8s" mode corner setup_wns setup_tns failing hold_wns hold_tns failing]
    puts $clocks [format "%-8s %-5s %-9s %6s %8s %8s %8s %8s" mode corner domain sinks min mean max skew]
    foreach scene [get_scenes] {
        set scene_name [get_name $scene]
        lassign [split $scene_name _] mode corner
        set arrivals {}
        set figures {}
        foreach side {max min} {
            set worst 1e9
            set total 0.0
            set failing 0
            foreach end [find_timing_paths -path_delay $side -scenes $scene_name \
                    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9] {
                set value [sta::time_sta_ui [$end slack]]
                set worst [expr {min($worst, $value)}]
                if {$value < 0} {
                    set total [expr {$total + $value}]
                    incr failing
                }
                if {[$end is_output_delay] || [$end target_clk] eq "NULL"} continue
                set pin [$end pin]
                if {[get_property $pin is_port]} continue
                dict set arrivals [get_name [get_property $pin instance]] $side \
                    [sta::time_sta_ui [expr {[$end target_clk_arrival] - [$end target_clk_time]}]]
            }
            lappend figures $worst $total $failing
        }
        puts $slack [format "%-8s %-5s %10.1f %12.1f %8d %10.1f %12.1f %8d" $mode $corner {*}$figures]

        set sinks {}
        dict for {inst times} $arrivals {
            if {[dict size $times] != 2 || ![dict exists $domains $inst]} continue
            dict lappend sinks [dict get $domains $inst] [expr {([dict get $times max] + [dict get $times min]) / 2}]
        }
        dict for {domain times} $sinks {
            set sorted [lsort -real $times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $clocks [format "%-8s %-5s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $mode $corner $domain \
                [llength $times] [lindex $sorted 0] $mean [lindex $sorted end] \
                [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
        }
    }
    close $slack
    close $clocks
}

# DOMAINS
# Instance name and functional clock of every register and macro, read in
# functional mode before the other modes are loaded.
proc domain_registers {} {
    set domains {}
    foreach clock {core_clk bf_clk} {
        foreach cell [all_registers -clock $clock -cells] {
            dict set domains [get_name $cell] $clock
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set cell [get_cells [$inst getName]]
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            foreach clock [get_property $pin clocks] {
                dict set domains [get_name $cell] [get_name $clock]
            }
        }
    }
    return $domains
}
