set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set flow_dir $::env(FLOW_DIR)
set_thread_count 8

# DESIGN
# prbx96, the derivative with 96 section-table entries, keeps its payload in
# the 128-word regfile.
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "prbx"}]
set regfiles {prbx fakeregfile_64x64 prbx96 fakeregfile_128x64}
if {![dict exists $regfiles $design]} {
    error "DESIGN is prbx or prbx96, not $design"
}
set regfile [dict get $regfiles $design]

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/$regfile.lef

# SLOW CORNER
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach kind {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${kind}_${vt}_SS_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/$regfile.lib

# CELLS KEPT OUT OF REPAIR
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

proc load_stage {name} {
    read_db $::flow_dir/$name.odb
    read_sdc constraints/prbx_func.sdc
    source $::platform/setRC.tcl
}

proc save_stage {name} {
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
}
