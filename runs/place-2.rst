First placed layout of the full RTL
===================================

The full RTL (SECTIONS 48, RTL commit 4e6c65f, flow files not yet committed)
went through synthesis, floorplan, power grid, scan swap, global placement,
chain stitching, repair and detailed placement, and was timed at SS (0.63 V,
100 C) with the scan netlist, clock gates, 5% OCV (10% on the macros) and the
uncertainties in place. Clocks are still ideal.

Synthesis gave 50,389 cells, 17,781 of them registers, and 33,632 um2 with the
macros' 25,371 um2. The scan netlist measures 9,932 um2 of cells, so the core
is 326.48 x 204.12 um at 53.0% and an aspect of 1.60.

Cause and fix
-------------

The first placement (place-1) was not timed. Its netlist had 899 clock gates
from synthesis whose test enables were tied low, so shift would have clocked
none of the 9,971 flops behind them. The scan swap stage now joins every
gate's test enable to ``scan_en``, except the OCCs' pulse gates, which the RTL
ties low on purpose::

    scan: 17781 flops swapped
    scan: 899 clock gates opened by scan_en
    scan: 17781 flops on 16 chains, 26 synchronizer first stages

In shift mode the OCC clock muxes then showed four gating checks from
``scan_en`` to their select pins, the worst at -1,231 ps. The select moves
only between shift and capture, while the test controller holds every clock
quiet, so the shift constraints disable those inferred gating checks.

Results
-------

=======  =========  =============  =============  ==============
Mode     Group      Setup WNS (ps) Setup TNS (ps) Hold WNS (ps)
=======  =========  =============  =============  ==============
func     core_clk   +90.6          0              -8.0
func     bf_clk     +217.8         0              +43.3
func     crossings  +260.5         0              none
capture  core_clk   +90.6          0              -8.0
capture  bf_clk     +217.8         0              +43.3
shift    scan_clk   +2,730.3       0              -8.0
=======  =========  =============  =============  ==============

The targets (core_clk at least -47 ps, bf_clk at least -102 ps) are met in
func and capture. The worst core path is the gather's read half select
(``u_gather.read_half_q`` to ``u_gather.read_present_q[0]``, 16 cells). After
placement the block holds 56,042 cells (10,396 um2, 1.3% SLVT) and 54.2% of
the core; the placement's density overflow ended at 0.0996. The chains hold
1,168 or 1,169 core_clk flops and 711 or 712 bf_clk flops each.

Not checked
-----------

- Hold is read on ideal clocks and is not repaired before the clock tree.
- No routing, so no DRC count or routing overflow.
- The sign-off configuration reads the three SDC files in one session, which
  fails its sdc check; the early run passes only with a mode for each file.
- 18 vias between the payload regfile's M4 supply stripes and the M5 strap
  along its west edge could not be placed; the grid check finds every shape
  connected.
