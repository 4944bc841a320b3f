Skew-1: the section table's macro on a branch near its gates
============================================================

On route-9, the release layout, the section table's macro was the core domain's earliest sink. The tree stage had
hung its buffer on the root net, beside the root buffer at the south edge, and the buffer drove 260 um to the
macro's two gates in the west band. The placement estimate of that wire ran 13 to 16 ps ahead of the routed one,
so the stage placed the macro about 30 ps later than it came out.

The tree stage now tries two kinds of net for each macro buffer: the ancestors of its writers' leaf, as before,
and every trunk net of the core tree whose driver lies within 150 um of the macro's gates. A net whose driver is
farther than that is no longer tried, except the writers' own leaf. The choice between the nets and the 2 ps hang
guard are unchanged. The section table's macro now hangs on clknet_2_0__f__020410_, whose driver is 48.7 um from
its gates. The two layer 0 gather macros moved from clknet_2_1__f__020410_ (107 and 97 um) to the same net (52 and
63 um), because it lies nearer their aim. The other seven macros kept their nets.

We ran the tree, route and finish stages on route-9's placement in a build folder of our own. Both layouts were
then measured in the same way. The route stage's extraction (the platform's rules) was written as a SPEF from
8_route, and the clock report script was run on it by the router. On route-9 this reads 0.1 ps more skew
than signoff-7 and 3.1 ps less insertion. For skew-1 the sign-off command's timing checks (slack and clocks) were
also run, and the clock report was run again on their SS parasitics, to compare with signoff-7.

Tree stage
----------

route-9::

    latest register 322.8 ps late, macros hung no earlier than 262.8 ps
    u_gather.g_layer\[0\].g_half\[0\].u_buffer.u_macro  299.1 ps late,  277.4 ps mid, writers  288.1 ps, on clknet_2_1__f__020410_, latest register 322.8 ps
    u_gather.g_layer\[0\].g_half\[1\].u_buffer.u_macro  296.1 ps late,  274.5 ps mid, writers  288.4 ps, on clknet_2_1__f__020410_, latest register 322.8 ps
    u_section_table.u_payload.u_macro                   269.4 ps late,  249.5 ps mid, writers  279.8 ps, on clknet_0__020410_, latest register 323.4 ps
    input branch on clknet_2_0__f__020410_: inputs  266.4 ps against an aim of  269.3 ps
    tree estimate core_clk: earliest 269.7 ps at u_section_table.u_payload.u_macro/rclk, latest 324.2 ps at u_gather.g_layer[0].write_prb_q[7]$_DFFE_PP_/CLK, skew 54.6 ps

skew-1::

    latest register 322.8 ps late, macros hung no earlier than 262.8 ps
    u_gather.g_layer\[0\].g_half\[0\].u_buffer.u_macro  285.4 ps late,  264.6 ps mid, writers  288.1 ps, on clknet_2_0__f__020410_, latest register 322.8 ps
    u_gather.g_layer\[0\].g_half\[1\].u_buffer.u_macro  288.5 ps late,  267.5 ps mid, writers  288.2 ps, on clknet_2_0__f__020410_, latest register 322.8 ps
    u_section_table.u_payload.u_macro                   289.4 ps late,  267.8 ps mid, writers  280.5 ps, on clknet_2_0__f__020410_, latest register 322.8 ps
    input branch on clknet_2_0__f__020410_: inputs  267.2 ps against an aim of  269.0 ps
    tree estimate core_clk: earliest 275.0 ps at u_gather.g_layer[1].g_half[0].u_buffer.u_macro/clk, latest 323.2 ps at u_reader.drained_position[0]$_DFFE_PP_/CLK, skew 48.2 ps

No net near the section table's gates is clocked early enough for the 30 ps lead, so the macro now leads its
writers by 12.7 ps (mid) in the estimate. The stage tried 330 nets in all and took 3.8 minutes on four cores.

Results
-------

============================================  ====================  =====================
Figure                                        route-9 (release)     skew-1
============================================  ====================  =====================
tree stage earliest / latest / skew (ps)      269.7 / 324.2 / 54.6  275.0 / 323.2 / 48.2
core insertion func, flow extraction (ps)     315.3                 314.5
core skew func and shift (ps)                 75.8                  50.6
earliest core sink                            section table macro   u_parser.beat_data[2]
section table macro, placement / routed (ps)  269.7 / 239.5         291.1 / 276.4
flow setup WNS at SS, func (ps)               +50.6                 +51.8
flow setup WNS at SS, capture (ps)            +56.6                 +51.8
flow hold WNS at FF (ps)                      +10.2                 +11.3
router violations                             0                     0
hold ECO cells                                466                   323
hold buffers                                  2,649                 2,808
============================================  ====================  =====================

On sign-off's extraction (signoff-7 for route-9, the slack run above for skew-1):

=================================  ==========  ==========
Figure                             route-9     skew-1
=================================  ==========  ==========
core insertion func (ps)           318.4       317.9
core skew func (ps)                75.7        50.4
core and bf skew in shift (ps)     75.7        50.3
setup WNS at SS, func (ps)         +50.8       +51.0
setup WNS at SS, capture (ps)      +61.9       +52.3
hold WNS at FF (ps)                +9.9        +10.3
=================================  ==========  ==========

The sign-off slack check passed all 54 items on skew-1. Its earliest core sink is the layer 1 half 0 gather
macro (267.5 ps).

The clock report on skew-1 (func, flow extraction)::

    CLOCK DOMAIN u_bf_occ 1423 214.9 234.5 u_bf_occ.pulse_enable[0]$_DFF_P_/CLK u_iq_fifo.read_gray[3]$_DFFE_PP_/CLK
    CLOCK DOMAIN u_core_occ 16627 263.9 314.5 u_parser.beat_data[2]$_DFF_P_/CLK u_gather.g_layer[0].read_word_q[205]$_DFFE_PP_/CLK

The section table's clock path, placement estimate on 7_cts against the extraction (late, ps):

=====================================  ===============  ===============
Part                                   route-9          skew-1
=====================================  ===============  ===============
tree to the macro buffer               97.1 / 93.2      196.3 / 185.1
macro buffer (BUFx8)                   44.0 / 34.5      37.9 / 35.4
its wire to the gates                  67.7 / 52.1      5.8 / 5.2
clock gate and pin wire                60.9 / 59.7      51.1 / 50.7
total                                  269.7 / 239.5    291.1 / 276.4
=====================================  ===============  ===============

The gap left on skew-1 lies in the trunk above clknet_2_0__f__020410_, which the registers below it share: the
latest register came out 8.7 ps earlier than the stage's figure. Routed, the gather macros of layer 0 moved from
288.3 and 289.4 ps to 275.4 and 278.7 ps, and the others by 3 ps or less.

Hold buffers
------------

``make hold-buffers`` on each finished layout:

=========================  ========  ========
Class                      route-9   skew-1
=========================  ========  ========
flop D                     508       501
flop D via logic           107       153
mixed via logic            379       622
output port                243       423
RAM input                  527       252
RAM input via logic        484       447
regfile input              2         0
scan input SI              389       401
other                      10        9
total                      2,649     2,808
=========================  ========  ========

The RAM inputs took 312 fewer buffers and the section table's regfile 2 fewer. The layer 0 gather macros now lead
their writers by 11 to 13 ps more, which was not traced further. The rise lies at the east outputs: every buffer of
the output port class ends on bw_tdata, iq_tdata or iq_tuser (260 on iq_tdata against 151), and the mixed group
holds those registers' paths. They are clocked through the bf controller, whose tree the change does not touch,
and the bf arrivals moved by 3.4 ps at most (shift). Hold repair on the global routes placed 1,909 buffers on 306
endpoints, against 1,580 on 454, so the rise came from that step. On the global routes the flow's estimate put
both trees later than on route-9 (func at SS: core mean 293.9 against 287.4 ps, bf 223.1 against 220.2 ps; shift
at SS: bf 269.7 against 261.2 ps), which detailed routing did not keep. Why the global routes of the trunks differ,
and how that moved the east outputs' hold, was not looked into.

Not checked
-----------

- Only the slack check of the sign-off command finished on skew-1. Its clocks check was stopped before it ended,
  and no other check, own check or view was run.
- The capture mode clock report and the scan_en timing were not run.
- The capture setup loss (9.6 ps on sign-off's extraction) was not broken down. Its worst paths run from the
  rsp_tready port into u_response.waiting, as on signoff-7, and touch no macro.
- Whether the east output rise repeats with another seed or placement was not tried.
