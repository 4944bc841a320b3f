source [file join [file dirname [info script]] views_setup.tcl]
set mode $::env(MODE)
set corner $::env(CORNER)

# ONE CORNER
# Each model sees one corner's libraries alone, because with a second corner
# loaded a fast model can take the slow clock-to-output and hide hold misses.
foreach library [corner_libraries $corner] {
    read_liberty $library
}
read_db $flow_dir/9_final.odb
read_spef $views_dir/${design}_$corner.spef

# The SDC has no driving cells, which the model would count into every arc.
read_sdc $views_dir/${design}_${mode}_model.sdc

# MODEL
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $views_dir/${design}_${mode}_$corner.lib
