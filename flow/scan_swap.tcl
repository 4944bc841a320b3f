source [file join [file dirname [info script]] platform.tcl]
load_stage 2_power

# SCAN FLOPS
# Every plain flop becomes the kit's scan flop of the same drive and
# threshold, under the same name, with its enable on scan_en. The masters
# differ in pin count, so each flop is made anew. Scan inputs are joined once
# the flops are placed.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $scan $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
        }
        incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        error "flop [$inst getName] ($master) has no scan twin"
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set enable [$inst findITerm SE]
        $enable disconnect
        $enable connect $scan_enable
    }
}

# CLOCK GATES
# Synthesis leaves the test enable of its clock gates tied low, so shift
# could not clock the flops behind them; scan_en opens them. The OCCs' own
# gates keep their tie, because scan_en must never open them.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match u_*_occ.* [$inst getName]]} continue
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $scan_enable
    incr gates
}
puts "scan: $gates clock gates opened by scan_en"
puts "scan: $swapped flops swapped"
global_connect

save_stage 3_scan
