prbx96-place-1: first placement of the derivative
=================================================

The derivative's first synthesis and placement (``make prbx96-place prbx96-timing prbx96-check-floorplan
prbx96-check-constraints prbx96-equivalence``, commit 65d0524 with the flow changes it carries), in build/prbx96/flow.
Timing is at SS on the placed scan netlist with OCV and the specification's uncertainty, ideal clocks.

The outline follows the plan (Derivative prbx96, Size and outline): 53% of the scan netlist's cells and the ten
macros at 1.6:1 gave 335.2 x 209.5 um, which we moved to 772 rows by 336.906 um so that the north macros' pins fall on
the M4 tracks. A first try kept release 1.2's 64 um west band: the compare then had +175.4 ps and a parser path
+95.0 ps. With the band widened by the core's added width (74.4 um) the figures below were taken.

=====================================  =======================  =========================
Figure                                 prbx96-place-1           release 1.2, same stage
=====================================  =======================  =========================
cells at synthesis (registers)         60,624 (20,304)          51,209 (18,040)
standard cells placed, spares, taps    66,896, 1,584, 9,662     57,166, 1,350, 9,434
core (um), utilization                 336.906 x 208.440, 53.0%  326.484 x 204.120, 53%
spare modules, farthest logic cell     88, 21.9 um              75
core_clk WNS, func (ps)                +117.2                   +117.3
bf_clk WNS, func (ps)                  +266.0
compare (lookup key to hit_q, ps)      +208.9                   +222.3
encode / allocation / forwarding (ps)  +232.7 / +181.9 / +159.1  +276.4 / +222.7 / +128.0
core_clk hold, ideal clocks (ps)       -8.4                     -8.9
global-route estimate, overflow        7 edges, 0.5% over 100%  7 edges, 1.1%
=====================================  =======================  =========================

The worst core path is release 1.2's, the regfile read index into the gather's accept decision
(``u_section_table.result_index_q[4]`` to ``u_gather.desc_accept_q``, 20 levels). The compare path runs from
``lookup_symbol_q[2][2]`` through an INVx2 with 20 loads and a BUFx4 with 39 to ``hit_q[66]``; each of the four key
copies sits beside its own quarter in the west band. No path misses the 47 ps that placement must leave, so the RTL
is unchanged. The floorplan check passes, every endpoint is constrained in all three modes, and the synthesized and
placed netlists are proved equal to the RTL.

The global-route estimate was a separate session without a clock tree, with the routing stage's layer settings.
Release 1.2 lost 92 ps from placement to routing (+117 to +25.5 ps), so prbx96's routed margin is expected to be as
small; nothing after placement was run in this record.
