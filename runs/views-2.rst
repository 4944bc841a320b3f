Hand-off views of the final layout
==================================

``make views views-check FLOW_DIR=build/flow VIEWS_DIR=build/views_final CPUS=12-13`` on the final layout,
route-3 as built again at commit f96f09f. That commit only renames the clock controllers' two scan enable buffers,
which had their nets' names. The routed netlist differs from route-3's in those two instance names alone.

A first pass read route-3 before the rename (commit 1f75540), while the flow was building the renamed layout on
other cores. It took 3 min 43 s for the views, and its abstract, clock arrivals, port slacks and model deviations
are identical to the pass below. The note takes its figures from the second pass, whose netlist and SPEF carry the
new names.

Results
-------

::

    abstract: 330.804 x 208.44 um, 915 pins, obstructions on M1 M2 M3 M4 M5 M6 M7, 915 of 915 pins as in the DEF
    constraints func: prbx_func.sdc reads as constraints/prbx_func.sdc (2767 lines written back)
    constraints capture: prbx_capture.sdc reads as constraints/prbx_capture.sdc (2767 lines written back)
    constraints shift: prbx_shift.sdc reads as constraints/prbx_shift.sdc (2785 lines written back)
    model func SS: worst deviation -1.0 ps (rsp_tdata[63] min)
    model func FF: worst deviation -0.5 ps (rsp_tdata[63] min)
    model capture SS: worst deviation -1.0 ps (rsp_tdata[63] min)
    model capture FF: worst deviation -0.5 ps (rsp_tdata[63] min)
    model shift SS: worst deviation -1.0 ps (rsp_tdata[63] min)
    model shift FF: worst deviation -0.5 ps (rsp_tdata[63] min)
    views: 13 checks passed

The extraction covers 65,091 nets, 897,211 pieces of metal and 540,921 coupling capacitances, 113.1 pF in all,
and the SS and FF files are the same. Every model warns that pins bw_tlast, rsp_tlast and rsp_tkeep[7:0] have no
timing group. These are the ten outputs that are always 1.

=====================================  ===================  ===================
Figure                                 views-1 (route-1)    views-2 (final)
=====================================  ===================  ===================
worst model deviation (ps)             5.2                  1.0
mean arrival, func core_clk SS/FF      285.6 / 188.6        277.6 / 185.4
mean arrival, capture core_clk SS/FF   321.9 / 210.2        314.1 / 207.1
mean arrival, shift scan_clk SS/FF     324.0 / 206.4        310.7 / 202.0
west inputs setup, hold, SS            103.4, 174.5         113.0, 166.7
east outputs clock-to-output, SS       466.1, 330.1         561.5, 337.8
blocked M3 / M5 / M7                   70.1 / 37.7 / 33.2%  68.3 / 35.0 / 30.6%
views, check (wall time)               2 min 22 s, 54 s     2 min 1 s, 71 s
=====================================  ===================  ===================

The pin places and the M7 straps are unchanged. The east outputs' maximum clock-to-output grew by 95 ps at SS.
Route-2 put port buffers on the pins and more hold buffers on the output ports, but the paths were not traced here.

The scan_en part of the clock report was run again on the renamed layout with these parasitics
(``scripts/check_clock_tree.py --scan-enable`` alone, into build/views_final/scan_enable_check). clock-report-2 had
96 warnings in each session that the wire of the two renamed nets could not be attached. This run had none, and the
control flops' slack came out 2 to 3 ps lower:

::

    SS     control  core_clk       5    420.1    142.9    563.0  u_core_occ.u_capture_sync.stage1$_DFF_P_/SE
    SS     control  bf_clk         5    318.3    126.2    444.5  u_bf_occ.u_capture_sync.stage2$_DFF_P_/SE
    FF     control  core_clk       5    189.5     68.4    257.9  u_core_occ.u_capture_sync.stage1$_DFF_P_/SE
    FF     control  bf_clk         5    122.6     76.8    199.4  u_bf_occ.u_capture_sync.stage1$_DFF_P_/SE

Not checked
-----------

- Memory was not measured from outside. The largest peak that the timer reported in any session was 1,065 MB.
- The whole sign-off run of this layout was still running, so its extraction was not compared with this one.
