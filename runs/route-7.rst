Route-7: the tree stage aimed in the clock report's terms, on route-6's placement
==================================================================================

The tree, route and finish stages of commit 5c64a19 on route-6's placed database (RTL and every earlier stage as
at 61a7060), in a build folder of its own. The slow-corner parasitics were extracted from the finished layout with
the same rules, via resistances and command as sign-off's extraction, and the project's clock report
(``scripts/clock_report.tcl``) was run on them by hand for func and shift. No sign-off run was made of this layout.

What changed in the stage
-------------------------

route-6 showed that the stage aimed at mid arrivals of a sample and then loaded the trunk above its latest
registers with its own buffers (see route-6). The stage now reads the late arrival at every core register, tries
each hung buffer beside the driver of each candidate net, refuses a hang that makes the other registers more than
2 ps later, and hangs the 17 input-register buffers on one branch buffer. Stage log::

    latest register 336.0 ps late, macros hung no earlier than 276.0 ps
    input branch on clknet_leaf_20__020151_          inputs  332.3 ps, other registers' latest  336.8 ps
    input branch on clknet_4_0__f__020151_           inputs  299.4 ps, other registers' latest  337.4 ps
    input branch on clknet_3_0__f__020151_           inputs  284.6 ps, other registers' latest  336.9 ps
    input branch on clknet_2_0_0__020151_            inputs  270.2 ps, other registers' latest  338.0 ps
    input branch on clknet_3_0__f__020151_: inputs  284.6 ps against an aim of  282.2 ps
    input registers moved: 145 on 17 leaves, core mean 297.2 ps, latest register 336.9 ps late
    tree estimate core_clk: earliest 277.9 ps at u_gather.g_layer[1].g_half[1].u_buffer.u_macro/clk,
        latest 337.9 ps at u_weight_loader.hold_vector[0][6]$_DFFE_PP_/CLK, skew 59.9 ps

A first try of the same guard, with each buffer left at its registers, could not find a net for the input branch
that kept the others' latest within 1 ps. The branch stayed on a leaf and the input registers became the latest
sinks at 368.5 ps in the stage's estimate. That try was stopped before routing.

Results
-------

Clock report on the hand extraction::

    func   CLOCK DOMAIN u_core_occ 16368 267.7 328.8 u_gather.g_layer[1].g_half[1].u_buffer.u_macro/clk u_parser.expected_end[0]$_DFFE_PP_/CLK
    func   CLOCK DOMAIN u_bf_occ 1423 182.7 212.3 u_bf_occ.pulse_enable[0]$_DFF_P_/CLK u_east_out.bw_skid[9]$_DFFE_PP_/CLK
    shift  CLOCK DOMAIN u_core_occ 16368 252.3 313.4 (same sinks)
    shift  CLOCK DOMAIN u_bf_occ 1423 290.1 305.8

==========================================  ===================  ===================
Figure                                      route-6              route-7
==========================================  ===================  ===================
core insertion func (clock report, ps)      354.9 (signoff-6)    328.8 (hand extr.)
core skew func (ps)                         83.7                 61.1
skew across domains in shift (ps)           within 80            61.1
tree stage's latest / earliest (ps)         309.3 (sample, mid)  337.9 / 277.9 (late)
flow setup WNS at SS, func (ps)             +12.9                +60.8
flow hold WNS at FF (ps)                    +11.7                +12.2
hold buffers                                3,546                2,383
router violations                           0                    0
==========================================  ===================  ===================

Both limits are met with the aims (335 ps and 70 ps) on this placement. The stage's latest lies 9.1 ps and its
earliest 10.2 ps after the report's, because routing shortens the trunks (route-6: 12.7 ps at the latest sink).
Setup recovered because the response registers are no longer late, so hold repair no longer pads the shared
rsp_tready path (route-6's ten worst setup paths, in signoff-6, all started there).

Not checked
-----------

This layout had no sign-off run, no scan_en timing at FF and no own checks. It keeps the reader of 61a7060.
