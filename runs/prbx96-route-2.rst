prbx96-route-2: the derivative routed clean, and its first whole sign-off run
=============================================================================

prbx96 rebuilt from synthesis to GDS with the payload regfile's pin column at release 1.2's place against the M5
straps (commit 41e8b43; ``make DESIGN=prbx96 FLOW_DIR=build/prbx96/flow2 build/prbx96/flow2/9_final.gds``), then the
sign-off command from prbx96's root on that layout (``cd prbx96 && signoff run signoff/prbx96.toml -D
flow=build/flow2 -j 7``, run prbx96-2), the project's own checks (``make prbx96-checks`` with the run's
parasitics), their failing inputs and the views.

=========================================  =====================  =====================  =====================
Figure                                     prbx96-route-2         prbx96-route-1         release 1.2
=========================================  =====================  =====================  =====================
router violations                          0                      360                    0
hold ECO on routed wires                   1,045 cells            1,177 cells            352 cells
setup at SS, flow's final report           +25.3 ps               +38.5 ps               +25.5 ps
hold at FF, flow's final report            +10.3 ps               +10.1 ps               +10.6 ps
core insertion / skew, func                326.3 / 55.7 ps        332.1 / 61.2 ps        within 350 / 80
bf insertion / skew, func                  206.7 / 24.5 ps        209.6 / 27.4 ps        within 350 / 80
shift, both domains                        311.1 / 55.7 ps        317.5 / 61.2 ps
=========================================  =====================  =====================  =====================

prbx96-2's verdict::

    SIGNOFF FAIL prbx96 (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults

Every check of the layout passed. record failed because runs/signoff.csv has no prbx96 row: the run was made
without --record, and the row is written by the first whole run with it (signoff/pending, prbx96:record). lock is
not applicable from prbx96's root, which has no ../shared/lock beside it; the main root's lock item compares
signoff/prbx96.limits.toml with the specification's copy (3 of 3 in CI).

.. list-table:: prbx96-2 beside release 1.2
   :header-rows: 1

   * - Figure
     - prbx96 (prbx96-2)
     - release 1.2 (signoff-12)
   * - setup at SS, func / capture / shift
     - +32.3 / +32.3 / +3,507 ps
     - +25.3 ps worst
   * - hold at FF / SS
     - +9.7 / +27.7 ps
     - +10.4 ps
   * - clock latency / skew, port register skew (sign-off)
     - 287.7 / 46.5 ps, 34.5 ps
     - within the limits
   * - cells at synthesis / placed
     - 60,614 / 74,121
     - 51,199
   * - die / core area
     - 72,599 / 70,225 um2
     - 68,953 / 66,642 um2
   * - power / registers and clock tree (goals 49.7 / 21.9 mW)
     - 47.37 / 19.58 mW
     - 44.82 / 18.88 mW
   * - macros / clock tree / registers / logic
     - 22.05 / 9.78 / 9.80 / 5.73 mW
     - 21.23 / 9.49 / 9.39 / 4.71 mW
   * - mutants, all / control; goals
     - 29 of 30 / 20 of 20; 5 of 5
     - 27 of 30 / 19 of 20; 6 of 6

The setup margin of +32.3 ps at SS meets the +30 ps aimed. By unit, the section table's own cells drew 2.25 mW
against release 1.2's 1.36 mW. The DRC deck ran on 154 of the die's 770 windows (the command's own sample).

Own checks on this layout, all passing: scan shift (20,304 flops on 16 chains, 176 spare flops off them, 2,304 bits
compared, none wrong), the controller unit test at SS and FF, the macro-gate, section-forwarding and read-side unit
tests (27,651 drains, 0 errors; these three run at release 1.2's table size and regfile), the controllers' pulses,
the timed controller sweep (596 captures at SS and FF), the unknown-state check, bounds and idle macro outputs on
the 96-section cases (12 runs each), the clock report in every mode, scan_en's fall at SS and FF, SLVT share and
utilization, the spares (88 modules, farthest logic cell 22.1 um). Every failing input of checks-fail was detected,
and the views of prbx96 (GDS, LEF, netlist, SDC and Liberty for each mode, SPEF, cell name prbx96) read back, 13
checks.
