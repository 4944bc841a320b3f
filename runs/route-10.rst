Route-10: a reach limit on the tree stage's hung buffers (not taken)
====================================================================

On route-9, the release layout, the clock report gave 75.7 ps of core skew against the 70 ps aimed, and its
earliest sink, the section table's macro, arrived 27 ps before the tree stage's estimate. The stage had hung that
macro's buffer on the root net, beside the root buffer at the south edge, 260 um from the macro's gate in the
west band. The placement estimate of that one wire was 67.7 ps against 54.9 ps on the sign-off parasitics, and
the BUFx8 ahead of it 44 ps against 35 ps, because a long clock wire is routed on M6 and M7 and the estimate
takes M5.

Three tries on route-9's placement, each the tree, route and finish stages in a build folder of its own:

- The clock estimate on M6 for every step after the tree builder (``set_wire_rc -clock -layer M6``). The stage's
  figures did not move by 0.1 ps, so the placement estimate of the router does not take that setting. Stopped at
  the tree stage.
- No hung buffer tried farther than 100 um from its loads. The layer 0 half 0 macro's only candidate above its
  writers' leaf lay 106 um away, so it stayed on that leaf, 331.2 ps late and 18 ps after its writers, and became
  the latest sink in the estimate. Stopped at the tree stage.
- The same with 150 um. Routed and finished, with the clock report run by hand on an extraction with sign-off's
  rules.

==============================================  ==================  ==================
Figure                                          route-9 (release)   route-10 (150 um)
==============================================  ==================  ==================
core insertion func, clock report (ps)          318.4               318.4
core skew func (ps)                             75.7                50.7
earliest core sink                              section table macro u_parser.beat_data[2]
tree stage's earliest / latest against report   +27.0 / +5.8        +8.2 / +5.5
flow setup WNS at SS, func (ps)                 +50.6               +24.0
flow hold WNS at FF (ps)                        +10.2               +11.4
hold buffers                                    2,649               3,026
==============================================  ==================  ==================

The reach limit meets both clock aims, but the macros now hang one level lower, later against their writers, and
setup fell to +24 ps while hold buffers rose by 377, which misses the other two aims (+30 ps and 2,800). The
release keeps route-9, and the reach limit was not committed. The setup loss was not broken down by path.
