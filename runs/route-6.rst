Route-6: release 1.1.1's layout and where its clock insertion came from
======================================================================

The whole flow at commit 61a7060 from an empty build folder (``make gds``, then ``make signoff``): the second
controller form with the done condition that includes stage 2, and the tree stage of 6bc2944 (register gates moved
to their registers' centre, 60 um spread limit for a gate that drives its registers directly). Its sign-off run is
signoff-6.

Clock report
------------

The project's clock report on the routed layout with signoff-6's slow-corner parasitics, run by hand after the
session's own check pass was cut short::

    CLOCK DOMAIN u_bf_occ 1423 182.9 212.7 u_bf_occ.pulse_enable[0]$_DFF_P_/CLK u_east_out.bw_skid[9]$_DFFE_PP_/CLK
    CLOCK DOMAIN u_core_occ 16368 271.2 354.9 u_weight_loader.u_weights.u_macro/clk u_regs.response[16]$_DFFE_PP_/CLK
    (func and capture; shift: core 255.9 to 339.6, bf 289.4 to 305.3)

Core insertion is 354.9 ps against the specification's 350 ps, and core skew 83.7 ps against 80 ps. Both miss.
The tree stage had printed 309.3 ps for the latest register of its sample.

Where the 45.6 ps came from
---------------------------

We took the 20 latest core sinks, the mean, the earliest register and the ten macro clock pins at four points, all
in func at SS. The points were the tree stage just before its timing repair (a copy of the stage cut there, which
printed the same lines as the run's log), 7_cts after repair and detailed placement, the route stage's own
extraction of 8_route, and the clock report's setup on signoff-6's parasitics. The arrival is the late one with the
5% derate, as the clock report reads it, and the mid value is the mean of early and late.

============================================  ============  ============  ============  ============
Sink (late / mid, ps)                         tree stage    after repair  route extr.   sign-off
============================================  ============  ============  ============  ============
u_regs.response[16] (latest, clockgate$_878)  363.8 / 333.8 363.6 / 333.7 350.9 / 321.4 354.9 / 324.8
u_regs.response[40] (20th)                    361.6 / 331.7 361.4 / 331.6 348.9 / 319.5 352.8 / 322.7
mean of 16,358 registers                      331.0 / 303.4 330.9 / 303.4 317.1 / 290.0 319.6 / 291.9
earliest register u_reader.word[2][126]       312.0 / 287.6 312.0 / 287.6 292.7 / 268.9 295.2 / 270.8
weight table macro (earliest sink)            280.5 / 259.9 280.5 / 259.9 267.4 / 247.4 271.2 / 250.5
gather layer 3 half 1 macro (latest macro)    315.6 / 292.4 315.6 / 292.4 295.5 / 273.3 297.7 / 274.9
core skew, late                               83.3          83.1          83.5          83.8
============================================  ============  ============  ============  ============

=====================================================  ====================  ==================
Part of the gap (ps)                                   u_regs.response[16]   weight table macro
=====================================================  ====================  ==================
stage's figure (sample's latest, mid)                  309.3                 259.9 (mid)
stage steps after that figure                          +24.4                 0
one register in ten missing the tail                   +0.1                  
derate on the clock path (late against mid)            +30.0                 +20.6
repair and detailed placement                          -0.1                  0.0
route extraction against the placement estimate        -12.7                 -13.1
sign-off extraction against the route stage's          +4.0                  +3.7
clock report                                           354.9                 271.2
=====================================================  ====================  ==================

- Derate. The stage aimed at mid arrivals and the report reads late ones: 30 ps at the latest sink, and 9.4 ps of
  the skew, because the derate grows with the path.
- The stage's own later steps. Snapshots inside the stage put response[16] at 2.9 ps below the sample's latest
  after the tree builder. The section table's macro buffer then went onto trunk clknet_2_0_0, above the latest
  branch (+8.2 ps), and all 17 input-register buffers (145 registers) went onto one trunk net, clknet_4_0__f,
  each placed at its own registers, which took that net from 7 to 24 loads and added 13.8 ps on its wire to
  clkbuf_leaf_20 (+16.5 ps in all). The final detailed placement added 2.7 ps. Every register under
  clknet_4_0__f became late, and 1,600 core registers ended above 335 ps at sign-off.
- The sample missed nothing, and repair moved no clock cell.
- Routing took 12.7 ps off, most of it on the long M6 and M7 trunks, and sign-off's extraction put 4.0 ps back
  along clknet_2_0_0 to clknet_4_0__f. Why the two extractions differ there was not looked into.
- Every traced core_clk net is a clock net. The trunks carry the tree's wide-spacing rule. The stage's input and
  macro nets (0.2 to 22 um) and the leaf nets have no rule, and the 122 um scan_clk delay net to the bf controller
  is a signal net, which matters in shift only.
- The clock gates of the latest sinks sit 3.6 and 5.5 um from their leaf buffers and about 10 um from their
  registers' centre. Their depth made them late, not their place: clkbuf_leaf_20 drives 14 leaf buffers and 5 gates,
  so the gated registers sit 8 stages deep.

Fix that followed
-----------------

The tree stage now reads the late arrival at every core register, as the report does. Each buffer that it hangs on
the tree is tried beside the driver of each candidate net, so that its own net carries the wire, and a hang that
makes the other registers' latest more than 2 ps later than before is refused. The 17 input-register buffers share
one branch buffer, so the tree takes one load for them. The stage prints its estimate in the report's terms at its
end. The layouts that follow are recorded as route-7 and later.
