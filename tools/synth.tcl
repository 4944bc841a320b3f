# gatesyn synth.tcl OUT_DIR RTL_FILES...
# SYNTH_TOP names the top (prbx, or prbx96 for the derivative) and
# SYNTH_DEFINES the RTL's configuration macros (PRBX96).
set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set top [expr {[info exists ::env(SYNTH_TOP)] ? $::env(SYNTH_TOP) : "prbx"}]
set defines [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : ""}]
set regfile [expr {$top eq "prbx96" ? "fakeregfile_128x64" : "fakeregfile_64x64"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count 8

# LIBRARIES
# The first file sets the units (ps, fF), so the macros' views come last.
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach kind {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${kind}_${vt}_SS_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/$regfile.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/$regfile.lef
flow_source $platform/setRC.tcl

# CELLS
# DFFHQx4 and the other flops below have no scan twin, scan flops and clock
# gates enter only by hand, and the thinnest cells crowd the routing.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* SDF* ICGx1_* ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_SL ICGx2p67DC* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx10* *x1p*_ASAP7* *xp*_ASAP7*}

# REGISTERS
# Registers keep their names and polarity so that the layout's netlist pairs
# with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
# Register banks of eight bits or more that load under one enable get an
# ICGx2 in place of their hold multiplexers. The gates' SE pins are tied low
# here and joined to scan_en by the layout's scan stage. The counters keep
# their multiplexers, so that a change to their update rule reaches them
# through D alone and a spare-cell ECO need not rework a gate's enable.
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 8 -except {u_regs.counter*}

# DESIGN
set define_options {}
foreach define $defines {
    lappend define_options -define $define
}
read_rtl -top $top {*}$define_options {*}$sources
read_sdc -read_dir /opt/signoff constraints/prbx_func.sdc

synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

# EQUIVALENCE REFERENCE
write_reference -findings $out/reference.findings $out/${top}_ref.v

# EQUIVALENCE JOBS
# Each job runs in a folder of its own under equivalence beside the netlist, with
# its inputs copied into the folder in below it. The hints carry the stages and
# the clock gates, which the proof takes as enables. The layout's netlist
# carries the scan chains, so it is compared with scan_en low and without the
# scan outputs.
set libraries {}
foreach vt {LVT RVT SLVT} {
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach kind {AO OA SIMPLE} {
        lappend libraries $lib_dir/asap7sc7p5t_${kind}_${vt}_SS_nldm_211120.lib.gz
    }
    lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
lappend libraries $lib_dir/fakeram7_256x256.lib $lib_dir/$regfile.lib
set quoted [join [lmap library $libraries { string cat ' $library ' }] ", "]
foreach {job reference netlist extra} [list \
    synth ${top}_ref $top {} \
    placed ${top}_ref_noscan ${top}_placed {constants: {scan_en: 0}} \
] {
    set file [open $out/equivalence_$job.yaml w]
    puts $file "input_paths:"
    puts $file "  - \['in/$reference.v', 'in/$reference.v.boxes'\]"
    puts $file "  - \['in/$netlist.v', 'in/$reference.v.boxes'\]"
    puts $file "verilog_design1_top: '$top'"
    puts $file "verilog_design2_top: '$top'"
    puts $file "liberty_files: \[$quoted\]"
    puts $file "mode: replace"
    # The reference holds x at case defaults and at reads past the end of the
    # waiting and queue arrays. Any value passes there, because a free x would
    # ask the proof to show that these states are never reached.
    puts $file "golden_x: dont_care"
    puts $file "coarse_cells: true"
    puts $file "clock: \['core_clk', 'bf_clk', 'scan_clk'\]"
    puts $file "control_rule: off"
    puts $file "clock_gates: as_enables"
    if {$extra ne ""} { puts $file $extra }
    puts $file "hints: \['in/hints'\]"
    puts $file "budget_wall_s: 900"
    puts $file "threads: 8"
    close $file
}
