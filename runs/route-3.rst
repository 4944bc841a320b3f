Own scan enable branch for the clock controllers' control flops
================================================================

The flow from the clock tree onwards (``make gds``, commit 1f75540) on the route-2 placement, with one change in
flow/cts.tcl: each OCC's five control flops take scan_en from a BUFx4f of their own, driven from the scan_en port
buffer and placed at the flops' centre, instead of from the scan enable tree.

Cause
-----

On route-1 the scan enable tree brought scan_en's fall to the core controller's synchronizer flops 724.5 ps
after the pin at SS, through 11 stages. The control mux turns to the source clock after the select delay line,
about 340 ps after scan_en falls at SS, so the control flops could still be in shift when the source clock
reached them. The clock report's scan_en check failed by -215.3 ps (core) and -38.2 ps (bf) at SS, and the
controller simulation with routed delays gave three capture pulses at 10 of 16 phases at SS. The scan enables of
every other flop only have to fall before the first capture pulse, which comes at least 2.6 us later.

Results
-------

Flow report after detailed route (flow extraction)::

    mode     corner  setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
    func     slow        43.0          0.0        0        8.3          0.0        0
    capture  slow        41.9          0.0        0       29.6          0.0        0
    shift    fast      4064.9          0.0        0        9.1          0.0        0

Clock report (clock-report-2, ``make clock-report`` with the SS and FF parasitics that ``make views`` extracts
from this layout)::

    SS     control  core_clk       5    423.1    140.1    563.2  u_core_occ.capture_seen$_DFF_P_/SE
    SS     control  bf_clk         5    320.9    124.2    445.0  u_bf_occ.pulse_enable[0]$_DFF_P_/SE
    FF     control  core_clk       5    192.4     66.3    258.8  u_core_occ.capture_seen$_DFF_P_/SE
    FF     control  bf_clk         5    124.6     75.2    199.7  u_bf_occ.pulse_enable[0]$_DFF_P_/SE

=======================================  =================  ==================
Figure                                   route-2 (trial)     route-3
=======================================  =================  ==================
scan_en slack at control flops, SS       -601.3 / -1254.3   +423.1 / +320.9
(core / bf, ps)
scan_en slack at control flops, FF       -298.0 / -626.8    +192.4 / +124.6
core_clk insertion func / capture /      329.6 / 368.7 /    331.7 / 367.6 /
shift at SS (ps)                         362.3              363.0
core_clk skew func (ps)                  75.6               81.2
cells, routed                            62,904             62,658
hold buffers                             5,069              5,049
SLVT share of cells                      5.5%               5.4%
utilization                              54.9%              54.9%
router violations                        0                  0
=======================================  =================  ==================

The route-2 scan_en figures were read against the signoff-1 parasitics by the clock report of that time; the
route-3 ones use this layout's own extraction, which carries about 7.6% more capacitance than the sign-off
extraction. The core skew of 81.2 ps is over the specification's 80 ps with that extraction, and the core
insertion in capture and shift stays over 350 ps. Both are read again on the sign-off parasitics in signoff-2.
