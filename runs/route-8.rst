Route-8: each corner as a mode of its own (not taken)
=====================================================

signoff-6 showed that about 1,650 of route-6's hold buffers padded the east output registers for the shift hold
check at the east ports, where sign-off found 40 to 50 ps before any padding. The port budgets count from a
reference register that the SDC picks in its mode (``at_mean_arrival``). The flow loaded both corners into one mode
per SDC, so one pick served both, and for iq_tdata[265] the flow's reference at FF lay 35.6 ps after sign-off's,
which picks on one corner per session.

We tried route-7's flow with ``load_modes`` reading each SDC once per corner, as six modes with one scene each, so
that each corner picks its own reference as sign-off does. Tree, route and finish stages on route-6's placement,
in a build folder of its own.

=====================================  ==============  ==============
Figure (flow)                          route-7         route-8
=====================================  ==============  ==============
setup WNS at SS, func / capture (ps)   +60.8 / +60.8   +64.9 / +61.5
hold WNS at FF (ps)                    +12.2           +11.9
hold buffers                           2,383           2,815
of them at output ports                280             116
of them on mixed endpoints via logic   619             1,246
cells added by the routed hold ECO     469             140
router violations                      0               0
=====================================  ==============  ==============

The buffers at the output ports fell as intended, but those on paths that reach several kinds of endpoint
through logic doubled, and the total rose by 432. Timing each corner from its own reference moved the port
budgets of the inputs as well, so hold repair found other paths short. With route-7 already 417 buffers under the
2,800 aimed, the change was not taken, and ``load_modes`` stays as it was. Why the mixed group grew was not looked
into further. Each estimate of the parasitics also took 3.6 s instead of 0.2 s with six modes.
