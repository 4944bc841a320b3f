source [file join [file dirname [info script]] platform.tcl]
load_stage 8_route

# FILL
# Plain fillers close every gap in the rows. Decaps are left out, because
# their M1 can break spacing to wires that are already routed.
# Each threshold flavor has its own implant, so gaps take fillers of the
# flavor beside them.
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

# FINAL VIEWS
save_stage 9_final
write_verilog -remove_cells {TAPCELL* FILLER*} $flow_dir/9_final.v
