Route-9: release 1.1.1's layout
===============================

The whole flow at commit fd46f2f from an empty build folder in a clean clone, as the first part of
``make signoff SIGNOFF_FLAGS=--record`` (signoff-7): the reader and weight loader of read-side-2 and the tree
stage of route-7. Synthesis gave 51,214 cells and 18,040 registers (259 more than 61a7060, the third holding
register of the weight loader and its control).

Tree stage
----------

::

    latest register 322.8 ps late, macros hung no earlier than 262.8 ps
    u_section_table.u_payload.u_macro  269.4 ps late, 249.5 ps mid, writers 279.8 ps, on clknet_0__020410_
    input branch on clknet_2_0__f__020410_: inputs 266.4 ps against an aim of 269.3 ps
    input registers moved: 145 on 14 leaves, core mean 284.3 ps, latest register 323.8 ps late
    tree estimate core_clk: earliest 269.7 ps at u_section_table.u_payload.u_macro/rclk,
        latest 324.2 ps at u_gather.g_layer[0].write_prb_q[7]$_DFFE_PP_/CLK, skew 54.6 ps

143 register gates were moved to their registers' centre and 935 drive their registers directly. The core control
flops sit behind 13 delay buffers, 5.7 ps ahead of the mean at SS and 19.1 ps at FF; the bf ones behind 8, 15.5
and 22.4 ps ahead. One scan delay buffer leaves the shift arrivals at 247.3 ps (core) and 264.0 ps (bf).

Route stage
-----------

Flow report after detailed route and the hold ECO (flow extraction)::

    mode     corner  setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
    func     slow        50.6          0.0        0       27.1          0.0        0
    func     fast       194.8          0.0        0       10.2          0.0        0
    capture  slow        56.6          0.0        0       27.1          0.0        0
    capture  fast       231.7          0.0        0       10.2          0.0        0
    shift    slow      3222.2          0.0        0       27.1          0.0        0
    shift    fast      3911.3          0.0        0       10.2          0.0        0

The router left no violation before or after the hold ECO, which added 466 cells and routed 924 nets again.

Hold buffers
------------

``make hold-buffers`` on the finished layout, against route-6:

=========================  ========  ========
Class                      route-6   route-9
=========================  ========  ========
flop D                     872       508
flop D via logic           166       107
mixed via logic            1,612     379
output port                77        243
RAM input                  118       527
RAM input via logic        185       484
scan input SI              503       389
other                      13        12
total                      3,546     2,649
=========================  ========  ========

The mixed group holds the east output registers' paths, which fan out to the iq and bw ports and to the output
stages' own enables. It fell by 1,233. In shift at FF, sign-off's hold at the 649 east output ports is +52.6 ps at
the worst (iq_tdata[266]) and +62.7 ps at the median, with the padding that remains. The RAM inputs took 708 more
buffers, because the macros now hang nearer their writers' arrival (their lead for the macros' 50 ps of hold is
smaller).

Clock report
------------

On signoff-7's parasitics (``make clock-report`` in the same ``make signoff``)::

    mode     domain        sinks  insertion    skew  earliest and latest sink
    func     u_bf_occ       1423      237.7    23.9
    func     u_core_occ    16627      318.4    75.7  u_section_table.u_payload.u_macro/rclk u_gather.g_layer[0].read_word_q[204]$_DFFE_PP_/CLK
    shift    u_bf_occ       1423      273.5    13.5
    shift    u_core_occ    16627      303.6    75.7
    shift    both          18050      303.6    75.7
    PASS: insertion within 350 ps and skew within 80 ps in every mode

The stage's figures against the report, split as in route-6 (late arrival at SS in func; the route stage's
extraction re-run on 8_route with the platform's rules)::

    part                                              latest register    section table macro
    tree stage, before repair (every register, late)       323.8              269.4
    repair and detailed placement                           +0.3               +0.3
    route extraction against the placement estimate         -8.8              -30.2
    sign-off extraction against the route stage's           +3.1               +3.2
    clock report                                           318.4              242.7

The stage now reads every register late, so the sample and the derate no longer add anything.

The insertion aim (335 ps) is met by 16.6 ps. The skew aim (70 ps) is missed by 5.7 ps, and the stage's earliest
sink lay 27.0 ps after the report's (latest: 5.8 ps), against the 10 ps aimed. The section table's macro buffer
hangs beside the root buffer at the south edge and drives a 260 um wire to the macro's gate in the west band, and
the placement estimate of that wire was 67.7 ps against 54.9 ps on the sign-off parasitics. route-10 records the
attempt that followed.
