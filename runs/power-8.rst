Register enables and a tree for power (power-8)
===============================================

The flow from the placement of power-2 (commit 3958eac: the gather's layer write word and PRB load only for a
write to their layer, its read word only after a read, the weight table's write data and address only for an
access) through routing, with the tree stage of power-4 and the root trees built from clusters of up to 24 sinks
under BUFx12f. The sign-off command's power check then ran on the routed layout.

Cause
-----

The instance table of power-1 listed the gather's write and read words (956 and 940 bits, 1.6 and 1.2 mW) and the
weight table's write data (256 bits, 0.4 mW) among the free-running registers with the most clock energy, each
loaded in a few percent of the cycles. Synthesis gives each of them a clock gate once the RTL states the load
condition, which already existed.

Results
-------

=======================================  ===============  ===============  ===============
Figure                                   base-1 (1.0)     power-1          power-8
=======================================  ===============  ===============  ===============
power_mw                                 76.93            48.08            45.47
sequential_power_mw                      12.23            11.86            9.28
clock_power_mw                           9.16             9.28             10.14
sequential + clock                       21.39            21.14            19.41
registers behind a clock gate            56.1%            56.1%            68.4%
clock tree cells (buffers / gates)       1,407 / 901      1,443 / 912      1,676 / 1,098
clock net capacitance (wire + pins)      19.04 pF         19.38 pF         21.94 pF
hold buffers                             2,514            4,351            3,468
=======================================  ===============  ===============  ===============

The registers fell by 2.6 mW. The tree rose by 0.9 mW: the tree builder sized the gated trees' single buffers to
BUFx12f (1,460 BUFx12f drew 4.8 mW) although the list named BUFx6f and BUFx4f, and the tree's wire grew from 35.6
to 44.2 mm. Sequential and clock together missed the goal of 19.3 mW by 0.1 mW.

On the flow's extraction the project's clock report read the core insertion at 349.1 ps, at the core controller's
control flops. Their 17-buffer delay chain, aimed by its early arrival, came 48 ps later at its late arrival
(300.6 against 349.0 ps at SS), so the chain is now stopped before its late arrival nears the latest register.
The latest register of the tree itself was a gated one at 348.3 ps.

Not checked
-----------

The other sign-off checks were not run on this layout.
