Clock insertion and hold buffers
================================

The clock report on route-1 (signoff-1 parasitics, late arrival with the 5%
derate, SS) gave core_clk 341.8 ps in func, 382.3 ps in capture and 384.9 ps
in shift. ``make clock-breakdown`` (scripts/clock_breakdown.tcl) splits the
path to the latest sink. In capture on route-1 (u_regs.response[14]):

===================================  ==========
Stage                                Delay (ps)
===================================  ==========
pin and driving cell                 16.8
OCC pulse gate (ICGx2 SLVT)          20.2
OCC test mux (two NAND2)             21.8
OCC output mux (two NAND2)           26.7
trunk, root and five BUFx16f levels  229.9
clock gate (ICGx2 RVT)               43.0
gated leaf (BUFx12f)                 23.9
===================================  ==========

Func passes only the output mux, and its latest sink was an OCC control flop,
whose delay chain aimed midway to capture. Shift adds scan_clk's port and the
test mux. The trunk holds two thirds of the delay and is mostly M5 wire from
the pin on the south edge, so SLVT cells cannot buy the 47 ps that capture
misses.

``make hold-buffers`` (scripts/hold_buffers.tcl) counts route-1's 7,961 hold
buffers by the pins they end on: scan inputs 4,221, logic cones 1,317, flop D
pins 1,620 (548 of them on the input registers u_parser.beat_data at the cts
stage), macro inputs 772. Of the scan links inside one leaf, 1 in 5,437 needed
a buffer; of the links between clock gates, a third.

Fixes
-----

- Clock gates swapped to ICGx2 SLVT, gated trees and leaves on SLVT buffers.
- Port buffers (BUFx4f SLVT) on the clock pins, inside their OCC region.
- OCC control flops aimed a quarter of the way from func to capture.
- Scan chains keep each clock gate's flops together (flow/scan_stitch.tcl).
- Input registers fed through buffers alone hang 15 ps before the core mean.
- No hold margin at the tree stage; routing keeps 10 ps, because signoff-1
  read capture hold 4 ps below the flow's figure.

The macro lead stays 30 ps: 40 ps gave 83 ps of skew in cts-1.

Results
-------

Trial layout in a scratch flow folder (route-2), clock report on its own
sign-off parasitics:

=======  ==========  ==========  ==========  ==========
Mode     core max    core skew   bf max      bf skew
=======  ==========  ==========  ==========  ==========
func     329.6       75.6        206.5       14.4
capture  368.7       73.3        244.8       38.4
shift    362.3       71.2        327.3       20.1
=======  ==========  ==========  ==========  ==========

Func now meets 335 ps. Capture and shift miss by 27 to 34 ps, about the pulse
gate and test mux that only those modes pass. Layout alone does not close
them: the clock controller form that passes the functional clock through its
one gate in every mode, with one mux, would take both modes to the func figure
plus one gate.

Not checked
-----------

- The clock report in the checkout also times scan_en at the controllers and
  failed those items on the trial (control SE pins, -603 ps at SS); that part
  was read against signoff-1's parasitics, not the layout's own.
- In shift, 9,971 gated sinks had no arrival in the clock report, so the
  shift figures cover the ungated sinks only.
