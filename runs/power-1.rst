Macro clock gates alone (power-1)
=================================

The whole flow at commit df6f000 from an empty build folder: every macro clock pin behind a clock gate of its own
in the RTL, and the tree stage hanging the gates where the macro pins met their lead. The sign-off command's power
and clocks checks then ran on the routed layout (``signoff run --only power,clocks``). Release 1.0 was rebuilt
from its commit beside it and measured the same way (base-1), which reproduced signoff-3's 76.9 mW.

Cause
-----

On the sign-off workload the macros' clock pins drew 32.8 mW of release 1.0's 76.9 mW, charged on every clock edge
by the macros' Liberty, while the layer buffers are accessed in 13.4% of the cycles.

Results
-------

Power at the typical corner on the sign-off workload. The groups below the run's own figures come from the
instance table (``scripts/power_breakdown.py``); the macro row adds the specification's 16.6 mW of assumed macro
power to their Liberty clock energy.

=======================================  ===============  ===============
Figure                                   base-1 (1.0)     power-1
=======================================  ===============  ===============
power_mw                                 76.93            48.08
macro_power_mw                           49.41            21.23
sequential_power_mw                      12.23            11.86
clock_power_mw                           9.16             9.28
combinational_power_mw                   6.12             5.71
leakage_power_mw                         1.42             1.42
registers behind a clock gate            9,971 (56.1%)    9,971 (56.1%)
clock tree cells (buffers / gates)       1,407 / 901      1,443 / 912
clock net capacitance (wire + pins)      19.04 pF         19.38 pF
hold buffers                             2,514            4,351
=======================================  ===============  ===============

The saving lies in the macros' clock pins. Each gated pin now rises in the cycles with an access alone (rising
edges per core_clk edge, from the run's activity)::

    layer buffers     0.134 each (1.000 in base-1)
    weight table      0.014
    regfile rclk      0.030
    regfile wclk      0.037

The clocks check passed. The flow's extraction read the core tree 43 ps later than base-1 (mean 301.4 against
266.0 ps, latest sink 333.1 ps, skew 79.8 ps), and hold repair took 4,351 buffers. Nothing in the tree stage
changed for the registers, so the later tree comes from the placement that the new gates perturbed. Every power
figure through the macros is an estimate, since their views are typical only.

Not checked
-----------

The project's clock report and the other sign-off checks were not run on this layout.
