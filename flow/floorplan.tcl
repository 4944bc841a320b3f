source [file join [file dirname [info script]] platform.tcl]

read_verilog $flow_dir/synth/$design.v
link_design $design
read_sdc constraints/prbx_func.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLOCK CONTROLLER CELLS
# The controllers' kit cells are instantiated by hand. Repair would take the
# select delay line for a removable buffer chain and resize the mux and gate
# cells, so every one is kept as it is from here to the final netlist.
foreach pattern {u_*_occ.u_select_delay* u_*_occ.u_control_select u_*_occ.u_control_merge
                 u_*_occ.u_*_mux.u_* u_*_occ.u_pulse_gate.u_cell u_*_occ.u_source_gate.u_cell u_*_occ.u_scan_gate.u_cell} {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
        error "no clock controller cell matches $pattern"
    }
    set_dont_touch $cells
}

# OUTLINE
# The outline is fixed, so that a netlist change no longer moves the die.
# Utilization counts the cells of the scan netlist and the macros over the
# core, each flop as the scan flop that replaces it.
set row_height 0.270
set margin 2.160
set max_utilization 0.58
switch $design {
    prbx {
        set core_width 326.484
        set core_height 204.120
    }
    prbx96 {
        # The first synthesis gives 11,801.7 um2 of cells and 25,417.9 um2 of
        # macros, which at 53% need 70,226 um2, 335.20 x 209.50 um at 1.6:1.
        # The north macros' pins land on M4 tracks only with a row count of 4
        # modulo 8, so the core takes 772 rows and the width that keeps the
        # area. The macros' keep-outs (3,878 um2) stay out of the count, as in
        # release 1.2, and the north row keeps its gaps of 16.1 um.
        set core_width 336.906
        set core_height 208.440
    }
}
set rows [expr {round($core_height / $row_height)}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $rows * $row_height}]]
source $platform/openRoad/make_tracks.tcl

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $rows * $row_height)}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.3f" \
    $cell_area $macro_area $core_width [expr {$rows * $row_height}] $utilization]
if {$utilization > $max_utilization} {
    error [format "the netlist fills %.1f%% of the fixed core, more than %.0f%%" \
        [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
}

# TRACK GRID
# The macros' pins are short M4 stubs on their west edge, which the router
# reaches only where a horizontal M4 track runs through their middle.
set m4 [[$db getTech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_pitch

proc pin_middle {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach box [[lindex [$mterm getMPins] 0] getGeometry] {
            if {[$box getTechLayer] eq $::m4} {
                return [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    error "[$master getName] has no signal pin on M4"
}

proc track_gap {y} {
    expr {($y - $::track_origin) % $::track_pitch}
}

# The north row is flipped and flush with the top of the core, so its pins
# stand at the core's top edge less their height in the master, which must
# land on a track.
set ram_pin [pin_middle [$db findMaster fakeram7_256x256]]
if {[track_gap [expr {[[$block getCoreArea] yMax] - $ram_pin}]]} {
    error "the north macros' pins miss the M4 tracks in the fixed core"
}
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# MACROS
# Each layer's two buffer halves face each other across one channel, which
# holds that layer's write fan-out, read mux and read register. Layers 0 and 1
# and the weight table stand in the north row, layers 2 and 3 in the south
# row, both flush with the core edge, between the west and east bands.
set buffers {}
set weights {}
set payload {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {g_layer\\?\[(\d)\\?\]\.g_half\\?\[(\d)\\?\]} $name -> layer half]} {
        dict set buffers $layer $half $name
    } elseif {[string match *u_weights* $name]} {
        set weights $name
    } elseif {[string match *u_payload* $name]} {
        set payload $name
    } else {
        error "macro $name has no place in the floorplan"
    }
}

set ram_master [[$block findInst [dict get $buffers 0 0]] getMaster]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
set west_band 64.0
if {$design eq "prbx96"} {
    # The section table grows by about 1,500 um2 at 96 entries, so the west
    # band takes all of the width that prbx96's core adds to release 1.2's.
    set west_band 74.422
}
set east_band 32.0
set channel 16.0
set pair_width [expr {2 * $ram_width + $channel}]
set north_y [expr {$core_uy - $ram_height}]
set south_y $core_ly
set macros_lx [expr {$core_lx + $west_band}]
set macros_ux [expr {$core_ux - $east_band}]
set north_gap [expr {($macros_ux - $macros_lx - 2 * $pair_width - $ram_width) / 2}]
if {$north_gap < 0} {
    error "the core is [format %.1f [expr {-2 * $north_gap}]] um too narrow for the north row"
}

proc on_grid {value} { expr {round($value / 0.054) * 0.054} }

# The kit's RAMs have every pin on their west edge, address and clock at the
# top. MY and R180 turn the pins east, MX and R180 bring address and clock
# down to the middle band in the north row.
foreach layer {0 1 2 3} {
    set pair_x [expr {$macros_lx + ($layer % 2) * ($pair_width + $north_gap)}]
    if {$layer >= 2} {
        set pair_x [expr {$layer == 2 ? $macros_lx : $macros_ux - $pair_width}]
    }
    set y [expr {$layer < 2 ? $north_y : $south_y}]
    set left [expr {$layer < 2 ? "R180" : "MY"}]
    set right [expr {$layer < 2 ? "MX" : "R0"}]
    place_macro -macro_name [dict get $buffers $layer 0] -exact \
        -location [list [on_grid $pair_x] $y] -orientation $left
    place_macro -macro_name [dict get $buffers $layer 1] -exact \
        -location [list [on_grid [expr {$pair_x + $ram_width + $channel}]] $y] -orientation $right
}
place_macro -macro_name $weights -exact -orientation MX \
    -location [list [on_grid [expr {$macros_ux - $ram_width}]] $north_y]

# The payload regfile stands at the inner edge of the west band, mid height,
# with its pins towards the section table.
set payload_master [[$block findInst $payload] getMaster]
set payload_height [expr {[$payload_master getHeight] / double($dbu)}]
set payload_width [expr {[$payload_master getWidth] / double($dbu)}]
set payload_y [expr {round(($core_ly + $core_uy - $payload_height) / 2 * $dbu)}]
set payload_y [expr {$payload_y - [track_gap [expr {$payload_y + [pin_middle $payload_master]}]]}]

# Its pin column keeps release 1.2's place against the M5 straps (5.4 um, 100
# steps of 0.054 um; release 1.2's regfile stands at step 848). The 128-word
# regfile's M4 supply stripes end 24 nm from its pins, and seven steps off
# that place the router left 360 shorts and spacing faults there
# (prbx96-route-1).
set payload_step [expr {round(($macros_lx - $payload_width - 12.0) / 0.054)}]
set payload_phase [expr {($payload_step - 848) % 100}]
set payload_step [expr {$payload_phase > 50 ? $payload_step + 100 - $payload_phase : $payload_step - $payload_phase}]
place_macro -macro_name $payload -exact -orientation R0 -location [list \
    [expr {$payload_step * 0.054}] [expr {$payload_y / double($dbu)}]]

# Every macro must lie in the core, on the manufacturing grid, clear of the
# others, and with each signal pin on an M4 track.
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
foreach inst $macros {
    $inst setPlacementStatus FIRM
    set off_track 0
    foreach term [$inst getITerms] {
        if {[$term getSigType] ne "SIGNAL"} continue
        set pin [$term getBBox]
        if {[track_gap [expr {([$pin yMin] + [$pin yMax]) / 2}]]} { incr off_track }
    }
    if {$off_track} {
        error "macro [$inst getName] has $off_track pins off the M4 tracks"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    set grid [[$db getTech] getManufacturingGrid]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
            [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# KEEP-OUTS AND TAPS
set halo 2.0
tapcell -distance 25 -halo_width_x $halo -halo_width_y $halo \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# PINS
# Stream ports sit on the edges of their bands. core_clk and scan_clk enter
# between the south pairs beside the core OCC, bf_clk at the south-east corner.
set die_ux [expr {$core_ux + $margin}]
set south_gap_lx [expr {$macros_lx + $pair_width}]
set south_gap_ux [expr {$macros_ux - $pair_width}]
set gap_middle [expr {($south_gap_lx + $south_gap_ux) / 2}]
place_pin -pin_name core_clk -layer M5 -location [list $gap_middle 0] -force_to_die_boundary
place_pin -pin_name scan_clk -layer M5 -location [list [expr {$gap_middle + 2.0}] 0] -force_to_die_boundary
place_pin -pin_name bf_clk -layer M5 -location [list [expr {$die_ux - 6.0}] 0] -force_to_die_boundary

set west [get_ports {fh_* rsp_*}]
set east [get_ports {iq_* bw_*}]
set south_test [get_ports {core_rst_n bf_rst_n test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $south_test \
    -region bottom:[expr {$south_gap_lx + 4}]-[expr {$south_gap_ux - 4}]
set_io_pin_constraint -pin_names [get_ports sym_strobe] \
    -region bottom:[expr {$macros_ux + 4}]-[expr {$die_ux - 10}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# OCC REGIONS
# Each OCC stands beside its clock pin, so that its mux is the root of a short
# tree: the core OCC in the gap between the south pairs, the bf OCC in the
# south-east corner of the east band.
proc occ_region {name box} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
    set group [odb::dbGroup_create $region $name]
    foreach inst [$block getInsts] {
        if {[string match "${name}.*" [$inst getName]]} { $group addInst $inst }
    }
}
set occ_size 10.0
occ_region u_core_occ [list [expr {$gap_middle - $occ_size}] $core_ly \
    [expr {$gap_middle + $occ_size}] [expr {$core_ly + $occ_size}]]
occ_region u_bf_occ [list [expr {$core_ux - 2 * $occ_size}] $core_ly $core_ux [expr {$core_ly + $occ_size}]]

save_stage 1_floorplan
