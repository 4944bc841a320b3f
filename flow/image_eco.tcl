# Picture of release 1.2.1's ECO: the routed layout around the patch, with only
# the nets that the ECO routed again drawn (touched_nets.txt of the ECO stage).
# The wires of every other net, the supply grid and the fillers are taken out of
# this session's copy, and the tap cells too, so the patch's nets, its spare modules (m30, m38), the
# response queue and the counters show.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(ECO_FLOW_DIR)/9_final.def

set handle [open $::env(ECO_FLOW_DIR)/touched_nets.txt]
set touched {}
foreach line [split [read $handle] \n] {
    if {$line ne "" && ![string match "#*" $line]} { dict set touched $line 1 }
}
close $handle
if {[dict size $touched] == 0} { error "no touched nets listed" }

set block [ord::get_db_block]
foreach net [$block getNets] {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach inst [$block getInsts] {
    if {[string match {FILLER*} [[$inst getMaster] getName]] || [string match {TAPCELL*} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
save_image -area {0 80 60 140} -width 1200 $::env(IMAGE)
