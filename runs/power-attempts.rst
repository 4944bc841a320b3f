Tree attempts of release 1.1 (power-2 to power-16)
==================================================

After power-1 (macro clock gates alone), each attempt below changed the tree stage, and from power-2 on the RTL's
register enables (commit 3958eac), whose synthesized netlist is the same at every later commit. Each started from
the placement of power-2, so that the tree stage alone differed, and ran through routing where its tree was worth
routing. Only power-1 and power-8 had the sign-off power check (runs/power-1.rst, runs/power-8.rst). For the others
the figures are the flow's and, where stated, the project's clock report on the flow's own extraction (late
arrival at SS with the 5% derate). On release 1.0 that report read 4.2 ps below the sign-off extraction.

The goal was a core insertion under 350 ps with room for the sign-off extraction, skew under 80 ps, and fewer and
smaller tree cells. Each attempt is named by its trial.

======  ====================================================================  =========================================
Trial   Change                                                                Result
======  ====================================================================  =========================================
2       register enables; tree stage of power-1                               macros hung behind a register bank's
                                                                               gate (clockgate$_677): macro pins at
                                                                               405 to 469 ps, 12,380 hold buffers; the
                                                                               macro gate's ICGx2 gave 137 ps of slew
3       gated trees of BUFx6f and BUFx4f                                      root tree 245 to 286 ps at the tree
                                                                               stage; stopped (control flops aimed
                                                                               with too short a chain)
4       macro gates hung on ungated nets only, ICGx4, checked by query;       core 365.8 ps in func (clock report),
        control flops aimed at both corners                                    latest sink a new write register
5       gated trees in one cluster of up to 32 within 150 um                  latest 341.4 ps, skew 79.0 ps (flow)
6       every register gate drives its registers, sized by span               708 ps slew at a register; stopped
7       register gates cloned by the tree builder, no gated trees             815 ps slew; stopped
8       root clusters of 24 within 60 um under BUFx12f                        349.1 ps at the control flops; power
                                                                               check 45.47 mW (runs/power-8.rst)
9       compact gated nets driven by their gate, the rest with a tree         root tree 266 to 288 ps; stopped
10      BUFx24 trunk, clusters of 32 under BUFx16f                            root tree 259 to 295 ps; stopped
11      power-8 and control chain by late arrival, late gates raised one      351.5 ps latest, skew 90.3 ps, hold
        tree level                                                             -0.9 ps in shift (flow)
12      power-8 with buffers up to 120 um apart                               root tree as power-8; stopped
13      power-8 with the control chain stopped short of the latest sink      349.1 ps at a gated register, shift
                                                                               across domains 67.8 ps
14      power-13 with gates of up to 16 registers driving them without       345.1 ps; shift across domains 99.2 ps
        their buffer, after the root trees
15      power-14 with up to 24 registers, before the root trees              341.7 ps, skew 69.1 ps, shift across
                                                                               domains 69.2 ps: passes
16      power-14 with scan_clk's delay aimed level with the other tree       344.8 ps, shift across domains 87.2 ps
======  ====================================================================  =========================================

Flow report after detailed route, core_clk at SS (mean, latest and skew in ps, flow extraction), worst hold at FF
and the hold buffers:

======  ======  ======  =====  ========  ============  ======
Trial   mean    latest  skew   hold FF   hold buffers  cells
======  ======  ======  =====  ========  ============  ======
2       309.9   432.6   157.1  +7.7      12,380        70,106
4       309.4   332.9   60.5   +10.1     5,086         62,824
5       306.4   341.4   79.0   +10.6     4,961         62,391
8       297.2   324.8   65.8   +4.4      3,468         61,227
11      302.3   351.5   90.3   -0.9      2,666         60,515
13      297.9   319.6   59.4   +5.3      3,220         60,977
14      287.8   315.5   56.7   +8.1      4,526         61,102
15      290.8   312.1   61.0   +7.8      3,945         60,688
16      287.6   315.2   56.8   +7.8      3,730         60,365
======  ======  ======  =====  ========  ============  ======

Every tree with the new register gates stood 25 to 40 ps later than release 1.0's at the tree stage (root tree
218 to 247 ps there, 245 to 300 ps here), already so in power-1 with the macro gates alone. We did not find the
cause. Three changes each gave part of it back: root clusters of 24 (power-8), gates that drive their registers
without the buffer that the tree builder puts behind them (power-14), and doing that before the root trees are
built, so that they balance the shorter branches (power-15). The shift balance needed its aim moved, because
routing brought the bf tree about 22 ps earlier and the core tree 14 ps later than the tree stage's estimate
(power-14, power-16). The final tree stage is that of power-15 with scan_clk's delay aimed 15 ps behind the other
tree, and its layout is route-5.

Not checked
-----------

No attempt other than power-1 and power-8 had a power run. power-14 to power-16 used the flow's extraction for
their clock report, not the sign-off parasitics.
