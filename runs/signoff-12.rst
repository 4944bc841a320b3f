signoff-12: whole sign-off of releases 1.2 and 1.2.1 (commit dd53dff)
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit dd53dff with an empty build folder and an empty
HOME, on 8 CPUs. The commit moves the ECO's 26 pin moves from comment lines into a table
(``eco/clear_on_read.moves``) and adds the stage's four refusals of bad tables; the patch's cells, nets and moves are
unchanged. make built release 1.2 (route-11), applied the ECO and ran both configurations with the project's own
checks::

    SIGNOFF PASS prbx-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prbx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both layouts were rebuilt byte for byte: the base's 9_final.def is route-11's and the ECO's is signoff-11's (cmp
against signoff-11's build). The router's edits differ from signoff-11's only in their header line, which now names
the table. The --record runs wrote runs/signoff.csv unchanged.

=========================================  ======================  ======================  =====================
Figure                                     prbx-eco (1.2.1)        prbx (1.2)              signoff-11 / signoff-8
=========================================  ======================  ======================  =====================
setup at SS / hold at FF                   +13.6 / +10.4 ps        +25.3 / +10.4 ps        the same
power / registers and clock tree           44.82 / 18.88 mW        44.82 / 18.88 mW        the same
equivalence                                6 of 6                  6 of 6                  the same
mutants, all / control                     27 of 30 / 19 of 20     27 of 30 / 19 of 20     the same
goals                                      11 of 11                6 of 6                  the same
=========================================  ======================  ======================  =====================

The ECO's own checks: check-spares (75 modules, 16 spares connected), eco-stage-fail with all eight bad inputs
refused for their reasons (polarity, outside, left-out, reach, unparsed, empty, missing, comment), and the views of
1.2.1 read back, 13 checks. The base's own checks all passed: scan shift (18,040 flops on 16 chains, 150 spare flops
off the chains, 1,976 bits compared), the controller unit test at SS and FF, the timed controller sweep (596
captures at SS and FF), the section forwarding and read-side unit tests (27,651 drains, 0 errors), the unknown-state
check, bounds, idle macro outputs, the clock report, scan_en timing, SLVT share and utilization, the spares check,
every failing input of checks-fail detected, and the views, 13 checks.

release-6 and release-7 ran on this build.
