signoff-14: whole sign-off of release 1.2.3 (commit 65ba7a1)
============================================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 65ba7a1 with an empty build folder and an empty
HOME, on 8 CPUs, 89 minutes. make built route-13 from synthesis to GDS, ran the sign-off command, the project's own
checks with the routed clock trees and the run's slow-corner parasitics, their failing inputs, and the hand-off
views with their read-back check::

    SIGNOFF PASS prbx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

record is not applicable because --record wrote the run's 17 figures to runs/signoff.csv, replacing release 1.2.2's
row for prbx. The routed DEF and the synthesized netlist equal those of the same flow run in the working folder
before the commit (cmp).

=========================================  ==========================  ==========================
Figure                                     1.2.3 (signoff-14)          1.2.2 (signoff-13)
=========================================  ==========================  ==========================
setup at SS / hold at FF, every mode       +26.7 / +10.2 ps            +41.5 / +10.8 ps
worst setup path                           rsp_tready to u_regs        rsp_tready to u_response
                                           .counter[5][8]              .head
power / registers and clock tree           44.83 / 18.68 mW            44.64 / 18.64 mW
cells at synthesis / placed                51,346 / 62,556             51,249 / 60,631
hold buffers (route-13, route-12)          3,442                       1,674
cell area / utilization                    11,341.1 um2 / 55.5%        11,163.2 um2 / 55.2%
IR drop                                    0.55% (3.8 mV)              1.19% (8.3 mV)
clock slew TT / port register skew         31.4 / 20.9 ps              33.9 / 25.6 ps
coverage, lines / branches                 100% / 99.75%               100% / 99.75%
mutants caught, all / control              26 / 19 (86.7% / 95%)       27 / 19 (90% / 95%)
goals                                      6 of 6                      6 of 6
=========================================  ==========================  ==========================

Of 30 mutants (20 control), the command proved 2 (2) more equivalent and set 1 aside in each run; signoff-13's
record gave 29 and 20 caught, which counted the proved ones. The same 30 mutants were drawn in both runs. One more
survives than on release 1.2.2: number 11, u_bf_reset.rst stuck at 0 (rtl/prbx_reset_sync.sv, line 20), which the
reset_bf_clear run caught on 1.2.2. In the mutated netlist the stuck value reaches bf_request, the bf side's
crossing reset and four bf-side resets, but the new ``bf_extend`` is loaded from the unmutated reset, so the request
still rises, one bf_clk cycle later, and the crossing reset two. The output stages take the reset directly, and a
probe on the reset_sweeps run with 8-cycle bf resets against a held weight transfer and a held IQ transfer showed
iq_tvalid and bw_tvalid falling on the same edge with and without the mutant. We believe it changes no output: a
strobe in the first two cycles of a bf reset may start a drain on the core side, but the crossing reset then
abandons it and invalidates SYMBOL, as it does to every drain. It is not proved, and no test kills it (README,
Open). The other survivors (1, 21, 31 and control 111) are release 1.2.2's. The bench's twelve runs passed on the
RTL and, as gatesim, on the synthesized and the final netlists from three random starts and from all ones (24 of
24).

Own checks, all passing:

- scan shift: 18,048 flops on 16 chains, 150 spare flops off the chains, 1,984 bits compared, 0 wrong;
- the controller unit test, and at SS and FF with the cells' delays; OCC pulses on the synthesized and routed
  netlists; occ-timed, 596 of 596 captures at SS and at FF;
- macro gates, section forwarding, the reader and section-queue unit tests, read-side (27,651 drains, 0 errors),
  the crossing unit test (96 runs, the shortest power-up from the unknown start among them);
- unknown-state check at the shortest power-up (16 core_clk / 4 bf_clk cycles, 10 control outputs known), pointer
  bounds (12 runs), idle macro outputs (12 runs with X outside each read);
- clock report from the routed trees: core_clk 320.3 ps insertion and 51.3 ps skew in func and capture, 307.6 ps
  in shift (51.3 ps across domains); bf_clk 218.5 / 20.0 ps, 295.0 / 7.4 ps in shift;
- scan_en's fall at the control flops: SS core +346.5 ps, bf +290.0 ps; FF core +172.7 ps, bf +118.3 ps;
- SLVT 2,951 cells (4.7% of cells, 5.5% of cell area), utilization 0.551 by the check's count;
- spares: 75 modules, 1,350 cells, farthest logic cell 25.8 um from a module.

checks-fail: every bad input was detected for its reason, the two new ones among them (the unknown-state check and
the crossing unit test on a copy of the RTL without the crossing reset's counters). The views were written and read
back, 13 checks.

release-9 is the release run on this build.
