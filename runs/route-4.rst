One controller form with the tree stage fixed: the final layout
==============================================================

The whole flow (``make gds``) at commit ebafab6 from an empty build folder: the controller of occ-1, the func
constraints that bound test_mode's cross-domain paths, and three tree-stage fixes. The control flops aim 15 ps
ahead of the domain mean. scan_clk's delay stands beside its port buffer at the size that leaves the two trees
closest (one BUFx8). No macro is hung more than 60 ps ahead of the latest register of a sample of every tenth one.

Cause
-----

occ-1 showed the control flops as the latest core sinks, aimed a quarter of the way to a capture arrival that no
longer differs from func, and scan_clk's branch to the bf controller loading the core path. Then the func
constraints changed (a bound in place of a false path, asked for by the constrained check), synthesis moved a
little, and the layer-3 buffers' macros were hung one tree level up, 46 ps ahead of their writers. The flow's
clock report read 78.1 ps of core skew against 80.

Results
-------

Flow report after detailed route (flow extraction)::

    mode     corner  setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
    func     slow        56.3          0.0        0       26.7          0.0        0
    func     fast       218.7          0.0        0        6.9          0.0        0
    capture  slow        56.3          0.0        0       26.7          0.0        0
    capture  fast       242.0          0.0        0        6.9          0.0        0
    shift    slow      3194.6          0.0        0       10.5          0.0        0
    shift    fast      3960.4          0.0        0        6.9          0.0        0

Stages of the latest core sink, u_regs.response[56], in func and capture (flow extraction, late arrival at SS with
the 5% derate): port 3.1, port buffer 21.3, pulse gate 19.9, output mux 22.7, trunk 109.7, leaf 90.1, clock gate
28.3, gated leaf 22.0, 318.6 ps in all. In shift the scan_clk port buffer (22.6) and the output mux (26.1) replace
the first three, 304.0 ps.

=====================================  ================  ================
Figure                                 route-3            route-4
=====================================  ================  ================
core insertion func / capture / shift  330.1 / 368.5 /    318.6 / 318.6 /
(ps, route-3 signoff-2, route-4 flow)  364.9              304.0
core skew (ps)                         73.7 to 76.7       63.4
bf insertion func / shift (ps)         206.5 / 328.3      221.1 / 256.7
skew across domains, shift (ps)        (within 80)        63.4
routed cells                           62,658             60,255
hold buffers                           5,049              2,514
SLVT share of cells                    5.4%               5.4%
utilization                            54.9%              54.6%
router violations                      0                  0
=====================================  ================  ================

Hold buffers fell by half (``make hold-buffers``). Func and capture now share one arrival, so hold is repaired
against one tree instead of two; the fall was not broken down further by cause.

The sign-off run of this layout is signoff-3.

Not checked
-----------

The figures above come from the router's extraction. On occ-1 the same sink read 328.6 ps there and 326.5 ps on
the sign-off parasitics, so the flow predicts the sign-off clock figures within about 2 ps; signoff-3 gives the
sign-off ones.
