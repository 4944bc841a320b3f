Clock insertion, third attempt: one controller form for every mode
==================================================================

The whole flow (``make gds``) in a scratch folder, flow_occ2, with the changed clock controller (commit c630c69)
and route-3's tree stage. The functional clock passes the pulse gate in every mode, with the gate held open
outside test mode, and one output mux selects scan_clk in shift. Func and capture share one path of two stages,
where capture used to pass three (gate, test mux, output mux) and func one.

Cause
-----

The breakdown of route-3 on the signoff-2 parasitics put capture 38.4 ps above func at the latest sink, for the
pulse gate (20.8 ps) and test mux (21.7 ps) that func did not pass, and shift 34.8 ps above it. A tree built for
func therefore missed 350 ps in the two test modes, and the control flops, aimed a quarter of the way to the
capture arrival, were 49.8 ps ahead of the capture mean at FF (clocks check, port skew).

Results
-------

Clock report on the sign-off parasitics of this layout (``signoff run --only slack,clocks,electrical``, out
folder so_occ2), late arrival at SS with the 5% derate::

    func     u_core_occ    16368      326.5    58.4  u_section_table.u_payload.u_macro/rclk u_core_occ.u_capture_sync.stage2$_DFF_P_/CLK
    capture  u_core_occ    16368      326.5    58.4  ...
    shift    u_core_occ    16368      343.7    76.8  ...
    shift    u_bf_occ       1423      350.0    46.9  u_iq_fifo.read_pointer[0]$_DFFE_PP_/CLK u_bf_occ.pulse_enable[1]$_DFF_P_/CLK
    shift    both          17791      350.0    83.1

===============================  ================  ================
Figure                           route-3            flow_occ2
                                 (signoff-2)        (so_occ2)
===============================  ================  ================
core insertion func (ps)         330.1              326.5
core insertion capture (ps)      368.5              326.5
core insertion shift (ps)        364.9              343.7
core skew func / capture (ps)    73.7 / 76.7        58.4 / 58.4
bf insertion shift (ps)          328.3              350.0
skew across domains, shift (ps)  (passed)           83.1
port skew, clocks check          49.8 > 47.1        pass
setup / hold WNS, slack check    +29.9 / +7.5       +57.7 / +8.2
===============================  ================  ================

The stages of the latest core sink in func and capture (flow extraction, ``make clock-breakdown``) are port 3.0,
port buffer 21.4, control mux 20.7 and a delay chain of 12 buffer levels, 283.3 ps: the latest sinks were the
control flops, which the tree stage still aimed a quarter of the way from func to capture. Without them the
tree's own latest sink read 304.5 ps (flow, mean of early and late). In shift the scan_clk port buffer also drove
the 150 um branch to the bf controller, 9 ps slower than the core_clk one, and the one delay buffer that brought
the bf tree to the core tree's arrival, placed at the bf controller, overshot by 25 ps.

Fixes that followed
-------------------

- The control flops aim 15 ps ahead of the domain mean, which func and capture now share (33d7e46).
- scan_clk's delay stands beside its port buffer and takes the size that leaves the two trees closest (33d7e46).

The result of both is route-4.

Not checked
-----------

The func constraints first gave test_mode half a period of each clock with no exception between the domains,
and the first run of this layout (flow_occ) missed setup by 383 ps from test_mode to the core gate. That run was
discarded; this one has the false path between the two domains' budgets. The scan_en check counted 11 control
scan enable pins, one of them the bf pulse gate's test enable on a tie net that repair had buffered; the check now
follows such a net to its tie cell (f6c68ce).
