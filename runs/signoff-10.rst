Signoff-10: whole sign-off of commit e3f8543 (release 1.2 and the ECO of eco-2, attempt 3)
===========================================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` in a clean clone of commit e3f8543 with an empty build
folder (empty HOME, CPUS 0-7). It built release 1.2 (route-11: 9_final.def byte for byte release 1.2's), the patched
sources and their synthesis (51,318 cells), the ECO stage (proof on 144 points, 16 spares, 26 base pins, 36 nets
routed again, 0 router violations) and the ECO's GDS, then ran the ECO's configuration (``signoff-eco``) first.

The ECO's configuration (prbx-eco)
----------------------------------

::

    SIGNOFF FAIL prbx-eco (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels,
    faults, record
    fail cells_added: 1 (at most 0)

Every other item passed: slack 54 of 54 (setup +14.1 ps at SS in func and capture, hold +10.4 ps at FF),
electrical 19 of 19, frozen 5 of 5 (placement, base layers, pins, pin order and outline are release 1.2's), equiv
6 of 6 (the ECO's routed netlist against the patched synthesis), rtl 6 of 6, bench 16 of 16, gatesim 24 of 24,
coverage, mutants (27 of 30, 19 of 20), structure, crossings, placement, macros, grid, routing, power, ir, drc,
lvs, corners, parasitics, clocks, sdc, constrained and exceptions.

The failing figure: the patch tied the AO22's B2 pin to module m38's TIEHI (spare_m38_tiehi_1), which release
1.2's netlist holds with no connection (``TIEHIx1_ASAP7_75t_L spare_m38_tiehi_1 ();``). The instance stands in
both DEFs at the same place, and the frozen item's start and final instance lists are equal, but the goals count it
as added once it drives a net. The patch of commit e100eb6 gives the AO22 g on both B pins instead, so that no tie
cell is used (signoff-11).

Own checks after the command: ``check-spares`` on the ECO's layout (17 spares connected, counting the TIEHI;
``spare targets met``), ``make eco-stage-fail`` (each of the four bad patches refused for its reason), and the views
of 1.2.1 written from the ECO's layout and read back (``views: 13 checks passed``). ``make signoff-eco`` exited 1
for the sign-off command's FAIL, and make stopped there: the order of ``signoff`` had no ``-k``, so the base's
configuration was not reached in this make. Commit 9d7eda8 makes ``make signoff`` run both and fail at the end.

Release 1.2's configuration (prbx)
----------------------------------

``make signoff-base SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` on the same build right after (the same clone and the
same empty-started build, release 1.2's layers as built above)::

    SIGNOFF PASS prbx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks after it all passed and ``make signoff-base`` exited 0: scan-shift (18,040 flops on 16 chains, 150
spare flops off the chains), occ-unit, macro-gates, section-forward, read-side (0 failing cases), reader-unit,
section-queue, occ-pulses, occ-timed (596 of 596 captures at SS and at FF), x-check, bounds, idle-read-x, the clock
report, scan_en timing, vt-util and check-spares; checks-fail found every failing case; the views of release 1.2
were written and read back (``views: 13 checks passed``). release 1.2's figures are signoff-8's: runs/signoff.csv's
prbx rows are unchanged by this run's --record.

Figures
-------

=================================  ==========================  ==========================
Figure                             release 1.2 (this run)      release 1.2.1, e3f8543
=================================  ==========================  ==========================
Setup SS (func, capture)           +25.3 ps                    +14.1 ps
Hold FF                            +10.4 ps                    +10.4 ps
power_mw / registers and clock     44.82 / 18.88 mW            44.82 / 18.88 mW
Cells at synthesis                 51,199                      51,318 (patched RTL)
Wire length                        680,245 um                  680,567 um
Nets routed again                  -                           36
Cells added, removed, moved, sized -                           1 (the TIEHI), 0, 0, 0
=================================  ==========================  ==========================
