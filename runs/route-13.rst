route-13: release 1.2.3 layout (crossing reset counters, shift balance aimed by direction)
==========================================================================================

The flow of commit 65ba7a1, run whole from an empty build folder in a clean clone (the same run as signoff-14). The
floorplan, grid, trees, spares and flow settings are route-12's (release 1.2.2) but for the shift balance below. The
RTL adds the crossing reset's two counters (PRBX plan, Resets). Synthesis gave 51,356 cells in its own report and
18,048 registers, against 51,259 and 18,039 for release 1.2.2. A run of the same inputs in the working folder before
the commit gave a byte-identical synthesized netlist and routed DEF (cmp), so the flow repeats exactly.

First layout of the new RTL
---------------------------

With the flow of route-12 unchanged, the first layout of this RTL reached the routed DEF with flow setup +18.6 ps at
SS and hold +10.7 ps at FF, but with 5,546 hold buffers (``make hold-buffers``), against 1,674 on route-12. Before
its hold repair the route stage met -10.9 ps on 1,241 endpoints, against +2.0 ps and 262 on route-12. The clock
reports showed the cause in shift mode: the core tree's mean arrival lay 40 ps after the bf tree's at SS once
routed (core 323.2 ps, bf 283.2 ps), where route-12 had it 13.4 ps after, so every path between the domains in
shift lost that much hold.

The tree stage's shift balance had delayed the wrong branch::

    route-12:      shift arrival before the delay: core 273.8 ps, bf 238.7 ps
                   scan delay 2 (BUFx12f_ASAP7_75t_SL): core 253.9 ps, bf 269.1 ps
    first layout:  shift arrival before the delay: core 253.2 ps, bf 264.6 ps
                   scan delay 2 (BUFx12f_ASAP7_75t_SL): core 285.1 ps, bf 263.1 ps

It delayed the earlier tree until it lay 15 ps after the other. Routing moves the core tree about 30 ps later
against the bf tree than this estimate, so the rule holds only when the bf tree is the earlier one, as on every
layout before. Here the core tree started earlier, its branch was delayed, and routing added to the gap.

Fix (flow/cts.tcl, commit 65ba7a1): the aim is the core tree 15 ps ahead of the bf tree at this estimate, reached by
delaying the bf branch when the core tree is later than that and the core branch otherwise. route-12's decision is
the same under it. On this layout scan_clk reached the bf OCC through a buffer that repair had placed on the long
branch (load_slew8873), which the stage did not expect, so it now finds the OCC's gates on the port net or behind
one buffer and places the delay ahead of that buffer::

    scan_clk reaches u_bf_occ through load_slew8873
    scan delay 1 (BUFx12f_ASAP7_75t_SL): core 251.6 ps, bf 275.0 ps

Results
-------

============================================  ==================  ==================  ==================
Figure                                        route-12 (1.2.2)    first layout        route-13 (1.2.3)
============================================  ==================  ==================  ==================
Shift arrival, SS routed, core / bf mean      289.5 / 276.1 ps    323.2 / 283.2 ps    265.7 / 265.9 ps
Flow setup WNS, func SS                       +43.3 ps            +18.6 ps            +25.8 ps
Flow hold WNS, FF                             +10.9 ps            +10.7 ps            +10.1 ps
Hold buffers (``make hold-buffers``)          1,674               5,546               3,442
Router violations                             0                   0                   0
============================================  ==================  ==================  ==================

The shift arrivals of route-12 are those of its global route; the others are of the routed layout.

The hold buffers of route-13 by class: 1,314 on RAM inputs (992 endpoints), 775 on flop D inputs, 636 on scan
inputs, 359 on RAM inputs through logic, 183 on mixed fan-outs through logic, 152 on flop D through logic, and 23
elsewhere. 609 of them go in at the tree stage, where the worst hold before repair was a scan input at -45.9 ps
(u_reader.word[3][24]), and 2,301 at the route stage's first repair. Against route-12 the RAM inputs take 969 more.
The macros' clock arrivals at the tree stage are within a few ps of route-12's, and why the RAM inputs need more was
not looked into. The count is over the plan's 2,800.
