set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(FLOW_DIR)/9_final.def

# ROUTED VIEW
# Signal routing on M2 to M7 over the placed cells; the supply grid and the
# fillers are hidden so that the buses and channels show.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 1600 doc/images/prbx_routed.png
