Spares-1: spare modules in the base layers (release 1.2)
========================================================

The spares stage on route-9's stitched layout (the 1.1.1 build up to ``5_chains``), then detailed placement,
tree, route, finish and GDS with the committed stage scripts of a17469b. Synthesis, floorplan, grid, scan swap,
global placement and stitching were not run again.

Spares stage
------------

::

    spare grid: 22.68 um between module rows, 46.64 um along a row
    spares: 75 modules, 1350 cells
    spare modules in west band                     19
    spare modules in middle band                   10
    spare modules in east band                     14
    spare modules in north layer 0 channel          4   (and 4 in each other north channel or gap)
    spare modules in south layer 2/layer 3 gap      8   (and 4 in each south channel)

The stage took 2.4 s, detailed placement 20 s, and the tree, route, finish and GDS steps 7 min 35 s on seven
cores. Every row site lies within 30 um of a spare. The floorplan check on the placed layout passed, with the
farthest logic cell 25.7 um from a spare. ``make check-spares`` on the finished layout passed too: all 1,350 spares
stand where the list puts them, FIXED, inputs on their tie nets and outputs open, and the farthest of 63,023 logic
cells lies 25.8 um from a spare. Equivalence of the placed netlist with the RTL passed (``make equivalence``).

Timing and clock trees
----------------------

Flow report after detailed route and the hold ECO (flow extraction), and the instance counts of the routed
netlist:

=====================================  =============  =============
Figure                                 route-9        spares-1
=====================================  =============  =============
setup WNS func SS (ps)                 +50.6          +35.7
setup WNS capture SS (ps)              +56.6          +53.4
hold WNS SS / FF (ps)                  +27.1 / +10.2  +29.6 / +11.7
setup WNS at global route, func SS     +35.8          +3.2
core tree latency, tree builder (ps)   223.3-249.4    242.8-261.8
tree estimate, latest core sink (ps)   324.2          363.9
core skew, route report func SS (ps)   66.6           89.6
hold buffers                           2,649          4,674
router violations                      0              0
=====================================  =============  =============

The root tree of core_clk came out 13 to 20 ps later with the spares. The tree stage then found no hang for the
input registers' branch within its 2 ps tolerance (the macro hangs had already taken 1.8 ps of it) and fell back
to a leaf, 334.3 ps against an aim of 286.7 ps, which made the input registers the latest sinks (367.8 ps). The
larger skew cost 2,025 hold buffers and 15 ps of setup.

The cause lies in the tree builder, not in the spares' status or place. On the same placement, with the tree
stage alone:

=========================================  ==============  ==========================
Spares present at the tree stage           core latency    latest register, root tree
=========================================  ==============  ==========================
none                                       228.0-256.0     329.8
all 75 modules (FIRM, LOCKED or PLACED)    242.8-261.8     336.3
all, without dont_touch                    246.4-262.9     337.0
all but the spare flops                    242.8-261.8     336.3
the 14 east band modules only              242.8-261.8     336.3
7 of those 14 (either half), or one        228.0-256.0     329.8
=========================================  ==============  ==========================

The builder switches between two trees (28 ps of internal skew and early, or 19 ps and later) on a change of a
few cells far from the core tree, so the spares are a trigger and not the cause. The mix and grid are kept.

Sign-off
--------

``signoff run --only slack,electrical`` on the finished layout passed both groups (19 and 54 items): setup slack
+37.6 ps and hold slack +11.4 ps, against +50.8 ps and +9.9 ps on route-9 (signoff-7).

Not run
-------

The clock report on the sign-off parasitics was stopped after 8 minutes without a result. Its timer sessions
counted 150 clock pins held by tie cells, which the report leaves out. The full sign-off and the project's
simulation checks (scan shift, controller pulses) were not run on this layout; the scan shift check's chain
membership passed on the routed netlist (18,040 flops on 16 chains, 150 spare flops off them). The release needs the tree stage made robust against this
switch before the clock targets can be signed off.
