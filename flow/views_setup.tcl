set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set_thread_count $::env(THREADS)
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "prbx"}]
set regfile [dict get {prbx fakeregfile_64x64 prbx96 fakeregfile_128x64} $design]

# LIBRARIES BY CORNER
# The macros have only a typical view, which stands in at every corner.
proc corner_libraries {corner} {
    set files {}
    foreach vt {RVT LVT SLVT} {
        lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        foreach kind {AO OA SIMPLE} {
            lappend files $::lib_dir/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_211120.lib.gz
        }
        lappend files $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    }
    lappend files $::lib_dir/fakeram7_256x256.lib $::lib_dir/$::regfile.lib
}
