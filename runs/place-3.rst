OCCs held beside their clock pins
=================================

In the first placed layout both OCCs sat between the south pairs, near
``core_clk`` and ``scan_clk``. The bf OCC stood about 130 um west of its
``bf_clk`` pin, because ``scan_clk`` feeds both OCCs and the placer drew them
together. The bf tree then starts far from the east band, while the east
outputs leave about 650 ps for insertion delay, clock-to-output and wire.

The floorplan now puts each OCC's cells into an inclusive region of 20 x 10 um
at its clock pin: the core OCC in the gap between the south pairs, the bf OCC
in the south-east corner of the east band. Synthesis also writes its hints
for the equivalence check in this run, which moves a few gates.

=========================  ======================  ======================
Figure                     place-2                 place-3
=========================  ======================  ======================
bf OCC mux, x (um)         about 195               about 310
core_clk WNS, func (ps)    +90.6                   +68.0
bf_clk WNS, func (ps)      +217.8                  +197.5
crossings WNS, func (ps)   +260.5                  +249.1
scan_clk WNS, shift (ps)   +2,730.3                +2,717.0
core_clk hold, ideal (ps)  -8.0                    -8.4
cells after placement      56,042                  56,129
=========================  ======================  ======================

The worst core path is now the parser's drop decision
(``u_parser.beat_data[48]`` to ``u_parser.dropping``, 17 cells), ahead of the
gather's read half select (17 cells, +74.2 ps). Both domains stay well inside
the targets for placement (core_clk -47 ps, bf_clk -102 ps).

A few OCC cells lie up to 5 um outside their region after legalization. The
clock trees were not built, so the gain in insertion delay is not measured yet.
