Signoff-8: sign-off of release 1.2 (route-11)
=============================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 526de0c with an empty build folder: the whole
flow (route-11), the sign-off command, every own check, the failing cases of the checks and the hand-off views.
runs/signoff.csv holds the figures that it wrote.

Verdict
-------

::

    SIGNOFF PASS prbx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=======  ==========  ==========  ==========
Mode     setup SS    setup FF    hold FF
=======  ==========  ==========  ==========
func     +25.3       +185.8      +10.4
capture  +25.3       +220.5      +10.4
shift    +3,413.6    +4,031.1    +10.4
=======  ==========  ==========  ==========

Setup at SS misses the +30 ps aimed: the worst path is rsp_tready into u_response.head (route-11). Clock slew at
typical is 29.7 ps, port register skew 25.8 ps against 47.1 ps, static IR drop 0.61% (4.3 mV), 0 router
violations and 0 DRC markers beyond the stock ones. Mutants 27 of 30 and 19 of 20 control.

Power (typical corner, func workload, estimates through the macros), from the instance table
(``scripts/power_breakdown.py``)::

    power_mw 44.819   sequential 9.385   clock 9.492   combinational 4.712   macro 21.230   leakage 1.384
    register_and_clock_power_mw 18.877
    group                  cells       mW
    macros                    10    21.23   (4.63 plus the assumed 16.6)
    registers, free         5721     7.05
    registers, gated       12319     2.34
    clock tree              1731     9.49
    hold buffers            2746     0.31
    logic                  38287     4.40
    spares                  1350     0.0015 (leakage alone, 1.54 uW)

The counters' 144 flops are now free-running (0.187 mW), which is most of the rise in register power against
release 1.1.1 (9.21 mW).

Own checks
----------

============================  ================================================================================
Check                         Result
============================  ================================================================================
scan-shift                    pass: 18,040 flops on 16 chains, every chain shifts, 150 spare flops on none
occ-unit                      pass
macro-gates, section-forward  pass
read-side                     pass
reader-unit, section-queue    pass
occ-pulses                    pass on the synthesized and routed netlists
occ-timed SS and FF           pass: 596 captures a corner, 0 failing
x-check, bounds, idle-read-x  pass
clock report                  pass: core 331.3 ps, skew 62.7 ps (func and capture), 318.5 / 62.6 ps (shift,
                              both domains); bf 228.4 / 14.5 ps (func), 288.6 / 8.4 ps (shift)
scan_en timing                pass: control flops SS core +341.7 ps, bf +304.4 ps; FF core +172.9, bf +127.2
vt-util                       pass: SLVT 3.5% of cells, utilization 55.0% with the spares
check-spares                  pass: 1,350 spares as listed, farthest logic cell 25.7 um from a module
checks-fail                   every failing case detected for its reason
views-check                   pass: 13 of 13 read-back checks
============================  ================================================================================
