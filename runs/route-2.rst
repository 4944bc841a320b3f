Routed layout with port buffers and fewer hold buffers
======================================================

The flow of commit e407972 (fixed outline, cts-2) built build/flow from
synthesis to GDS. Router violations 0, antenna violations 0.

Hold buffers by end pin (``make hold-buffers``):

======================  ========  ========
Class                   route-1   route-2
======================  ========  ========
scan input SI           4,221     495
flop D (and via logic)  1,620     1,329
macro inputs            772       859
logic cones (mixed)     1,317     2,243
output ports            27        136
total                   7,961     5,069
======================  ========  ========

Most of the remaining cones start at u_east_out.iq_tdata and bw_tdata. In
shift their outputs are held against the mean scan_clk arrival, which the core
tree sets, while the bf tree arrives about 25 ps earlier at FF.

Flow figures at detailed route (ps):

=======  =========  =========  ========  ========
Mode     Setup SS   Setup FF   Hold SS   Hold FF
=======  =========  =========  ========  ========
func     +73.8      +248.5     +11.9     +9.7
capture  +65.6      +242.1     +26.4     +5.6
shift    +3,115.1   +3,921.9   +26.4     +9.7
=======  =========  =========  ========  ========

Cells 62,904 (11,218.7 um2), utilization 54.9%, SLVT 5.5% of cells.

On the trial of the same flow without the scan input and reset buffer changes,
``signoff --only slack,electrical`` gave setup +59.5 (func) and +38.6 ps
(capture) at SS, and hold -1.5 ps at FF in shift on one endpoint (scan_in[1]
to its first flop), 20 slew misses behind a removed reset port buffer, and
port_buffers failing on core_rst_n and bf_rst_n. Both are fixed in this run
(every scan input buffered, port buffers kept), but the sign-off run of this
layout and its clock report had not finished when this was written.
