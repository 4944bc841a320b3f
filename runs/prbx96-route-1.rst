prbx96-route-1: the derivative's first route and first sign-off run
===================================================================

prbx96-place-1's layout through clock trees, routing and GDS (``make prbx96-gds``, commit 9eb26c9's flow), then the
sign-off command on it from prbx96's root (``cd prbx96 && signoff run signoff/prbx96.toml -j 6``, run prbx96-1),
and the project's own checks.

=========================================  =====================  =====================
Figure                                     prbx96-route-1         release 1.2 (route-11)
=========================================  =====================  =====================
routed instances (taps and fill left out)  72,179                 62,154
utilization, routed                        54.7%                  55.0%
hold buffers, global route / routed wires  1,185 / 1,177          1,441 / 352
router violations                          360                    0
setup at SS, func / capture (sign-off)     +36.7 / +71.4 ps       +25.3 ps
hold at FF (sign-off)                      +9.9 ps                +10.4 ps
core_clk insertion / skew, func            332.1 / 61.2 ps        within 350 / 80
bf_clk insertion / skew, func              209.6 / 27.4 ps        within 350 / 80
SLVT share                                 4.4%                   3.5%
=========================================  =====================  =====================

Setup and hold come from ``--only slack,electrical`` (54 of 54 and 19 of 19 items) on this layout; the clock report
with the sign-off parasitics passes in every mode (shift: core 317.5 ps, bf 303.9 ps, 61.2 ps across both). The own
checks that read the layout pass: scan shift (longest chain 1,349 flops), the controllers' pulses, the timed
controller sweep at SS and FF, the unknown-state check, bounds and idle macro outputs on the 96-section cases, SLVT
share and utilization, and spares (88 modules).

All 360 router violations lie on M4 and M5 at the payload regfile's west pin edge (x = 56.2 um): shorts between pin
nets and the regfile's own supply stripes, and spacing and end-of-line faults. The kit's fakeregfile_128x64 ends
its M4 supply stripes 24 nm from its pins, where the 64x64's end 72 nm away. In release 1.2 the regfile's pin column
stands at a fixed place against the M5 straps (5.4 um pitch); in prbx96 the floorplan put it 0.378 um off that
place. A copy with the pins aligned to the M3 track instead still gave 346 violations; a copy with the regfile at
x = 56.592 um, the same place against the straps as in release 1.2, routed with none (setup +25.3 ps at SS, hold
+10.3 ps at FF in the flow's report), and its views read back 13 of 13 with the cell name prbx96. The floorplan now
keeps that place for every design (flow/floorplan.tcl; release 1.2's regfile stays where it was).

The extraction of the hand-off views refuses this layout's shorts (RCX-0577), so its views were not written.

The whole sign-off run prbx96-1 on this layout was stopped after 41 minutes, once the moved regfile had routed
clean in prbx96-route-2, to free the machine for that layout's run. Its items to then::

    PASS design 14 of 14, size 2 of 2, structure 7 of 7, bench 16 of 16, coverage 3 of 3, crossings 12 of 12,
         equiv 6 of 6, rtl 6 of 6, grid 7 of 7, placement 4 of 4
    FAIL lvs 6 of 7: 2 shorts: VDD to VSS to _022609_ to _022612_, _028389_ to _046811_
    N/A  lock (prbx96's root has no ../shared/lock), rebuilt, frozen, antenna
