Signoff-7: sign-off of release 1.1.1 (route-9)
==============================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit fd46f2f with an empty build folder: the whole
flow (route-9), the sign-off command, every own check, the failing cases of the checks and the hand-off views. Every
part finished in the same run. runs/signoff.csv holds the figures that it wrote.

Verdict
-------

::

    SIGNOFF PASS prbx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=======  ==========  ==========  ==========
Mode     setup SS    setup FF    hold FF
=======  ==========  ==========  ==========
func     +50.8       +196.1      +9.9
capture  +61.9       +235.3      +9.9
shift    +3,232.8    +3,916.7    +9.9
=======  ==========  ==========  ==========

The worst func path is the bound on test_mode into the core controller's pulse and source gate enables (+50.8 and
+52.8 ps), and the worst capture path is rsp_tready into u_response.tail (+61.9 ps); signoff-6's ten worst,
rsp_tready into the response words at +8.6 to +18.9 ps, now lie above +73 ps. Clock slew at typical is 29.0 ps,
port register skew 27.3 ps against 47.1 ps, static IR drop 0.90% (6.3 mV), 0 router violations and 0 DRC markers
beyond the stock ones. Mutants 27 of 30 and 19 of 20 control, coverage 100% of lines and 99.7% of branches.

Power (typical corner, func workload, estimates through the macros), from the instance table
(``scripts/power_breakdown.py``)::

    power_mw 44.401   sequential 9.206   clock 9.173   combinational 4.792   macro 21.231   leakage 1.388
    register_and_clock_power_mw 18.378
    group                  cells       mW
    macros                    10     4.63   (plus the assumed 16.6)
    registers, free         5609     6.89
    registers, gated       12431     2.31
    clock tree              1820     9.17
    hold buffers            2655     0.38
    logic                  38178     4.42

Own checks
----------

============================  ================================================================================
Check                         Result
============================  ================================================================================
scan-shift                    pass: 18,040 flops on 16 chains, every chain shifts
occ-unit                      pass, every part (sweeps at every ps, glitches, stopped sources, stages-only load)
macro-gates, section-forward  pass
read-side                     pass: 0 of 27,540 weight write cases failing, 27,651 drains, 0 errors
occ-pulses                    pass on the synthesized and routed netlists
occ-timed SS and FF           pass: 596 captures a corner, 0 failing
x-check, bounds, idle-read-x  pass
clock report                  pass: core 318.4 ps, skew 75.7 ps; bf 237.7 ps (func), 273.5 ps (shift)
scan_en timing                pass: control flops SS core +347.7 ps, bf +305.4 ps; FF core +173.4, bf +128.3
vt-util                       pass: SLVT 3.8% of cells, utilization 54.7%
checks-fail                   every failing case detected for its reason
views-check                   pass: 13 of 13 read-back checks (views-6)
============================  ================================================================================

The clock report's lines are in route-9.

Release run
-----------

release-3 is ``signoff run signoff/prbx.toml --release`` on the same build, started once the sign-off command had
written runs/signoff.csv, in an output folder of its own while the own checks ran::

    PASS  goals        6 of 6 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS prbx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
