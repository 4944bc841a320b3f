source [file join [file dirname [info script]] views_setup.tcl]
set mode $::env(MODE)
set corner $::env(CORNER)

# ONE CORNER
# With a second corner loaded, the fast model took the slow clock-to-output.
foreach library [corner_libraries $corner] {
    read_liberty $library
}
read_db $flow_dir/9_final.odb
read_spef $views_dir/prbx_$corner.spef

# The SDC has no driving cells, which the model would count into every arc.
read_sdc $views_dir/prbx_${mode}_model.sdc

# MODEL
write_timing_model -library_name prbx_${mode}_$corner -cell_name prbx $views_dir/prbx_${mode}_$corner.lib
