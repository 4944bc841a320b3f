Whole sign-off of the route-3 layout
====================================

``make signoff`` at commit f96f09f (route-3 rebuilt with the controllers' scan enable buffers renamed), 15:55 to
17:25, the sign-off command on CPUs 0-7 and then the project's checks, checks-fail and the views. The verdict::

    SIGNOFF FAIL prbx (not signed off): 26 passed; failed: clocks, electrical; open: record;
    not applicable: frozen, antenna, rebuilt, levels, faults

electrical failed only on its stale pending row (port buffers now pass), and clocks on one item::

    fail port_skew/capture/FF/core_clk: 0.049809 ns (at most 0.047059),
        u_core_occ.pulse_enable[1]$_DFF_P_/CLK at 0.1602, mean 0.21; 2 of 696 port registers over

The controllers' control flops are aimed a quarter of the way from the func to the capture arrival (cts-2), so in
capture at FF they sit 50 ps ahead of the domain's mean. It stays in signoff/pending for the next layout run.

==========================  ====================  ====================
Figure                      signoff-1 (route-1)   signoff-2 (route-3)
==========================  ====================  ====================
checks passed / failed      22 / 7                26 / 2 (+ record)
setup WNS SS func/capture   +62.9 / +47.6 ps      +50.3 / +29.9 ps
setup WNS SS shift          +3,588 ps             +3,466 ps
hold WNS FF func/capture    +6.6 / +3.1 ps        +7.5 / +7.5 ps
hold WNS FF shift           +4.4 ps               +7.5 ps
IR drop VDD / VSS           2.07% / 2.01%         2.07% / 2.01%
power (workload, TT)        77.4 mW               77.0 mW
routed cells                65,709                62,658
gatesim, equiv, rtl         fail                  pass
crossings, structure        fail                  pass
==========================  ====================  ====================

The project's checks on this layout (same run): scan-shift, occ-unit, occ-pulses (synthesized and routed),
occ-timed at SS and FF (16 captures of two pulses each, every phase within 20 ps of half the source period),
x-check, bounds, vt-util (SLVT 5.4%, utilization 54.9%), checks-fail and views-check (13 checks) pass. The clock
report fails on insertion only::

    capture  u_core_occ    16368      368.5    73.8
    shift    u_core_occ    16368      364.9    73.7
    SS     control  core_clk       5    419.0    141.7    560.7  u_core_occ.u_capture_sync.stage1$_DFF_P_/SE
    FF     control  bf_clk         5    124.2     82.4    206.6  u_bf_occ.u_capture_sync.stage1$_DFF_P_/SE

Not run: the release run (``--release``) and a run with ``--record``, since this run was the first whose misses
were all listed.
