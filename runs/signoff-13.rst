signoff-13: whole sign-off of release 1.2.2 (commit 97014ad)
=============================================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 97014ad with an empty build folder and an empty
HOME, on 7 CPUs, 97 minutes. make built route-12 from synthesis to GDS, ran the sign-off command, the project's own
checks with the routed clock trees and the run's slow-corner parasitics, their failing inputs, and the hand-off
views with their read-back check::

    SIGNOFF PASS prbx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

record is not applicable because --record wrote the run's 17 figures to runs/signoff.csv, replacing release 1.2's
row for prbx. The routed DEF and the synthesized netlist equal those of the same flow run in the working folder
before the commit (cmp).

=========================================  ======================  ======================
Figure                                     1.2.2 (signoff-13)      1.2 (signoff-8)
=========================================  ======================  ======================
setup at SS / hold at FF, every mode       +41.5 / +10.8 ps        +25.3 / +10.4 ps
worst setup path                           rsp_tready to head      the same
power / registers and clock tree           44.64 / 18.64 mW        44.82 / 18.88 mW
cells at synthesis / placed                51,249 / 60,631         51,199 / 62,154
cell area / utilization                    11,163.2 um2 / 55.2%    11,291.6 um2 / 55.0%
IR drop                                    1.19% (8.3 mV)          0.61% (4.3 mV)
clock slew TT / port register skew         33.9 / 25.6 ps          29.7 / 25.8 ps
coverage, lines / branches                 100% / 99.75%           not recorded
mutants, all / control                     29 of 30 / 20 of 20     27 of 30 / 19 of 20
goals                                      6 of 6                  6 of 6
=========================================  ======================  ======================

The mutant that survives is the reader's ``!next_valid`` stuck at 1 in the previous_entry update
(rtl/prbx_reader.sv, line 272), the survivor that prbx96-bench-1 describes, which we believe changes no output; it
is not proved. The bench's twelve runs passed on the RTL and, as gatesim, on the synthesized and the final netlists
from three random starts and from all ones (24 of 24).

Own checks, all passing:

- scan shift: 18,039 flops on 16 chains, 150 spare flops off the chains, 1,977 bits compared, 0 wrong;
- the controller unit test, and at SS and FF with the cells' delays; OCC pulses on the synthesized and routed
  netlists; occ-timed, 596 of 596 captures at SS and at FF;
- macro gates, section forwarding, the reader and section-queue unit tests, read-side (27,651 drains, 0 errors,
  0 of 27,540 weight-write cases with a gap), the crossing unit test (64 runs);
- unknown-state check (10 control outputs known after reset), pointer bounds (12 runs), idle macro outputs (12
  runs with X outside each read);
- clock report from the routed trees: core_clk 320.4 ps insertion and 57.8 ps skew in func and capture, 308.3 ps
  in shift (57.8 ps across domains); bf_clk 219.4 / 21.0 ps, 276.5 / 11.5 ps in shift;
- scan_en's fall at the control flops: SS core +348.2 ps, bf +292.9 ps; FF core +173.3 ps, bf +120.6 ps;
- SLVT 2,111 cells (3.5% of cells, 4.8% of cell area), utilization 0.548 by the check's count;
- spares: 75 modules, 1,350 cells, farthest logic cell 25.8 um from a module.

checks-fail: every bad input was detected for its reason (reader unit, reader in time, section queue, scan shift
and a flop on no chain, OCC pulses, bounds, unknown state, clock report and an unannotated tree, scan_en timing,
macro gate and a late gate, section forwarding, read side, crossing unit, idle macro outputs, SLVT share, views'
unmatched name and changed budget). The views were written and read back, 13 checks.

release-8 is the release run on this build.
