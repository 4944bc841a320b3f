Signoff-6: sign-off of route-6 (release 1.1.1 candidate)
=========================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 61a7060 with an empty build folder. The
sign-off command finished. The project's own checks that ``make signoff`` runs after it were cut short when the
session ended, so some of them ran by hand on the same database afterwards, and some did not run.

Verdict
-------

::

    SIGNOFF PASS prbx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures went into runs/signoff.csv. Setup and hold from its timing check, in ps:

=======  ==========  ==========  ==========
Mode     setup SS    setup FF    hold FF
=======  ==========  ==========  ==========
func     +8.6        +192.3      +11.3
capture  +8.6        +233.3      +11.3
shift    +3,223.1    +3,938.5    +11.3
=======  ==========  ==========  ==========

Ten worst setup paths
---------------------

Func and capture share the same ten, all from the rsp_tready input into u_response. The launch is the input
delay's reference register (u_iq_fifo.storage[10][137], 323.5 ps late at SS) plus the 471 ps budget, re-timed on
sign-off's database, parasitics and func SDC with the same result as its own report.

==  ====================  ===============  ==========  ============  =====================  =======
#   Endpoint (u_response)  Capture clock   Data        Hold buffers  Hold buffers' delay    Slack
==  ====================  ===============  ==========  ============  =====================  =======
1   rsp_tdata[20]          290.4            365.2       5             160.3                  +8.6
2   rsp_tdata[58]          290.4            365.0       5             160.4                  +8.7
3   rsp_tdata[41]          291.0            363.0       5             159.1                  +12.0
4   rsp_tdata[23]          291.0            362.8       5             159.3                  +12.2
5   waiting[6][60]         291.1            360.5       4             125.5                  +14.2
6   waiting[6][51]         291.7            358.5       4             124.8                  +17.0
7   waiting[6][62]         291.6            357.0       4             125.4                  +18.3
8   rsp_tdata[50]          290.2            354.8       5             157.2                  +18.5
9   rsp_tdata[53]          291.4            356.6       5             155.0                  +18.8
10  rsp_tdata[0]           291.4            356.6       5             155.0                  +18.9
==  ====================  ===============  ==========  ============  =====================  =======

Launch and capture registers sit at about the same mean arrival (308 and 306 ps). The slack went into 125 to
160 ps of hold buffers on the shared rsp_tready path, which hold repair put there for the late u_response
registers behind clknet_4_0__f (head, rsp_tvalid, waiting[3]) and which every early rsp_tdata register then also
carries. At FF the worst rsp_tready hold is +36.6 ps, so the padding is more than sign-off needs. Release 1.1
(signoff-4) had +49.1 ps on the same start point.

Hold buffers
------------

3,546 ``hold*`` cells in the finished layout. Grouped by the pins they reach: about 1,683 on the east output
registers' paths to the iq and bw ports (1,647 of them from the repair on global routes), 695 at u_parser D pins,
303 at gather macro inputs, 186 at gather SI pins, 156 at u_response D pins, and the rest scattered. In shift at FF
the flow's reference register for the east outputs lay 35.6 ps after sign-off's (u_parser.u_realigner.held[137]
against u_weight_loader.hold_vector[1][229] for iq_tdata[265]), so the flow saw about +10 ps where sign-off saw
+40 to +50 ps before any padding. Sign-off's worst east port hold at FF is +51.0 ps.

Clock report
------------

Run by hand on the routed layout with this run's SS parasitics (see route-6)::

    CLOCK DOMAIN u_bf_occ 1423 182.9 212.7 u_bf_occ.pulse_enable[0]$_DFF_P_/CLK u_east_out.bw_skid[9]$_DFFE_PP_/CLK
    CLOCK DOMAIN u_core_occ 16368 271.2 354.9 u_weight_loader.u_weights.u_macro/clk u_regs.response[16]$_DFFE_PP_/CLK

Core insertion 354.9 ps and skew 83.7 ps miss the specification's 350 and 80 ps, so this layout is not signed off.

Own checks
----------

==================================  ==============================================================
Check                               Result
==================================  ==============================================================
scan-shift                          pass, in the make signoff run
occ-unit, macro-gates,              pass, in the make signoff run
section-forward, read-side
occ-pulses (synthesized, routed)    pass, in the make signoff run
occ-timed SS and FF                 cut short in the make signoff run; run by hand on the
                                    database afterwards: pass at both (0 of 596 failing)
clock report                        run by hand: fails (insertion and skew)
x-check, bounds, idle-read-x,       did not run in this sign-off
vt-util, checks-fail
views-check                         did not run in this sign-off; views-5 on the same layout
                                    passed 13 of 13 in a run of its own
==================================  ==============================================================

The read-side test of this run was the one before read-side-1, which does not sweep the weight write rates.
