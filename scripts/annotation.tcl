# PARASITICS
# Every driver whose net has loads must take its parasitics from the SPEF.
# A net that took none would be timed as bare pins, and a SPEF of another
# layout shows up as names that the design lacks. Tie cells and unloaded
# outputs have no wire to annotate.
proc missing_parasitics {tag} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set lines [split $text \n]
    set start [lsearch -regexp $lines {^Found [0-9]+ unannotated drivers}]
    if {$start < 0} {
        puts "$tag UNANNOTATED report missing"
        return
    }
    set missing 0
    foreach line [lrange $lines [expr {$start + 1}] end] {
        set name [string trim $line]
        if {[string match Found* $name]} break
        if {$name eq ""} continue
        set pin [get_pins -quiet [string map {\\ {}} $name]]
        if {$pin eq ""} {
            set pin [get_ports -quiet [string map {\\ {}} $name]]
        }
        if {$pin eq ""} {
            puts "$tag UNANNOTATED $name unknown"
            incr missing
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {![llength $loads]} continue
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && [string match TIE* [get_property $cell ref_name]]} continue
        puts "$tag UNANNOTATED [get_full_name $net] [llength $loads]"
        incr missing
    }
    puts "$tag ANNOTATION $missing"
}
