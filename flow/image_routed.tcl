set platform $::env(FLOW_HOME)/platforms/asap7
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "prbx"}]
set regfile [dict get {prbx fakeregfile_64x64 prbx96 fakeregfile_128x64} $design]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/$regfile.lef
read_def $::env(FLOW_DIR)/9_final.def

# ROUTED VIEW
# Display controls need the GUI, so the supply grid and the fillers are taken
# out of this session's copy instead, and the buses and channels show.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
save_image -width 1600 doc/images/${design}_routed.png
