First routed layout
===================

The RTL of place-3 (commit 4e6c65f) went through the whole flow into
build/flow: synthesis, placement with 16 scan chains (place-4), clock trees
(cts-1), global and detailed routing, fill and the GDS merge. The first trial
of the stages after placement had stopped in detailed routing and had lost
the clock controllers' select delay, so two fixes came first.

Cause and fix
-------------

**Macro pins off the M4 tracks.** The macros' pins are 24 nm M4 stubs on one
edge, and the router reaches a stub only where a horizontal M4 track (48 nm
pitch from 12 nm) runs through its middle. The south row stands on the core
edge at 2.16 um and is on the grid. The north row is flipped, so its pins
land at the core's top edge less their height in the master, and in the trial
core they fell 12 nm off the tracks. The regfile, at mid height, was 24 nm off
there and 6 nm off in the present core::

    [ERROR DRT-0073] No access point for u_gather.g_layer\[0\].g_half\[0\].u_buffer.u_macro/rd_out[0]
    (2,739 macro pins in all)

The floorplan now reads the M4 track pattern and each macro's first M4 pin
by query. It adds rows to the core until the north row's pins land on a track,
which keeps that row flush with the core edge (no row was needed for this
netlist), moves the regfile down to its nearest track, and stops if any
signal pin of any macro is off the grid.

**Clock controller cells.** Timing-driven global placement removed each
controller's three HB4xp67 select delay cells as a buffer chain and resized
the test mux gates. The floorplan stage now sets dont_touch on the
controllers' delay cells, their select OR gate, the NAND and inverter cells
of their three muxes and their pulse gate, so all 34 reach the final netlist
as instantiated. The tree stage inserts its delay buffers ahead of the loads
of a kept mux, and lifts dont_touch on two scan gates while the shift delay
goes in ahead of their pins.

The layout stages also passed on a failing script as done; the Makefile now
stops there.

Results
-------

=====================================  ====================  ====================
Figure (route stage's report)          trial                 route-1
=====================================  ====================  ====================
macro pins without access (DRT-0073)   2,739                 0
controller delay cells in netlist      0                     6
shift setup WNS, SS (ps)               -1,092.4              +3,580.2
shift hold WNS, FF (ps)                -4,708.9              +3.1
router violations                      not reached           0
=====================================  ====================  ====================

Routed slack with extracted parasitics, at SS and FF with 5% OCV and the
macros' 10% (ps):

=======  ==========  =========  =========  ========  ========
Mode     Clock       Setup SS   Setup FF   Hold SS   Hold FF
=======  ==========  =========  =========  ========  ========
func     core_clk    +51.1      +234.3     +30.6     +7.1
func     bf_clk      +149.2     +386.3     +48.1     +13.6
func     crossings   +238.9     +605.3     none      none
capture  core_clk    +40.5      +228.2     +30.6     +7.1
capture  bf_clk      +108.0     +361.6     +37.4     +9.1
capture  crossings   +227.5     +603.3     none      none
shift    scan_clk    +3,579.5   +4,126.9   +30.6     +3.5
=======  ==========  =========  =========  ========  ========

No endpoint fails in any mode. Global routing ended with 5 gcell edges over
their derated capacity, each with free tracks, and detailed routing with no
violation after five passes. The block holds 65,709 cells (11,460.6 um2,
3.2% SLVT), 9,434 taps and the ten macros, 55.7% of the
326.484 x 204.120 um core. The tree and routing stages added 9,549 cells to
place-4, 7,959 of them hold buffers (4,719 after the tree, 3,240 on the global
routes).

======================  =========
Stage                   Time
======================  =========
synthesis to placement  58 s
clock trees             3 min 18 s
routing                 2 min 51 s
fill                    7 s
GDS merge               31 s
======================  =========

Not checked
-----------

- The flow's figures rest on the macros' typical-only views and are
  estimates for every path through a macro.
- The project's scan and controller simulations still read the placed
  netlist, not the routed one.
