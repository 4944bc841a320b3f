set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "prbx"}]
set regfile [dict get {prbx fakeregfile_64x64 prbx96 fakeregfile_128x64} $design]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/$regfile.lef

# PLACED VIEW
# The supply grid would hide the cells, so the picture is drawn from a copy of
# the layout without its special nets.
set source [open $flow_dir/6_placed.def]
set copy [open $flow_dir/6_placed_cells.def w]
set skip 0
while {[gets $source line] >= 0} {
    if {[string match "SPECIALNETS *" $line]} { set skip 1 }
    if {!$skip} { puts $copy $line }
    if {[string match "END SPECIALNETS*" $line]} { set skip 0 }
}
close $source
close $copy
read_def $flow_dir/6_placed_cells.def
save_image -width 1600 doc/images/${design}_placed.png
