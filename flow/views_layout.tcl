source [file join [file dirname [info script]] platform.tcl]
set_thread_count $::env(THREADS)
set views_dir $::env(VIEWS_DIR)
read_db $flow_dir/9_final.odb
source $platform/setRC.tcl

# ABSTRACT
# Shapes grow by the default factor before they merge, so the obstructions
# follow the routing on M1 to M7 and leave its free tracks open.
write_abstract_lef $views_dir/$design.lef

# NETLISTS
write_verilog $views_dir/${design}_physical.v
write_verilog -remove_cells {TAPCELL* FILLER*} $views_dir/$design.v
write_verilog -include_pwr_gnd $views_dir/${design}_lvs.v

# PARASITICS
# The platform's rules hold one model, so one extraction serves every corner.
# The via resistances come from the platform's RC settings above.
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {SS FF} {
    write_spef $views_dir/${design}_$corner.spef
}
