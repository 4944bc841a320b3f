route-12: release 1.2.2 layout (counters that clear on read, SYMBOL on the drain's start edge, first-beat check)
================================================================================================================

The flow of commit 97014ad, run whole from an empty build folder in a clean clone (the same run as signoff-13). The
flow, floorplan, grid, trees and spares are route-11's (release 1.2). The RTL differs in three ways (PRBX plan,
Release 1.2.2): the counters clear on read (release 1.2.1's rule, no longer an ECO), the registers advance SYMBOL
on the reader's start term, which removes the reader's drain_start register, and the parser checks all 16 enables
of a packet's first beat. Synthesis gave 51,259 cells in its own report (51,249 in sign-off's size item) and 18,039
registers, against 51,209 (51,199) and 18,040 for release 1.2.

A run of the same inputs in the working folder before the commit (the flow of 1c91ccb, whose flow and RTL are the
same) gave a byte-identical synthesized netlist and routed DEF (cmp), so the flow repeats exactly. It took 5.5
minutes on 8 CPUs.

Placement and tree
------------------

At detailed placement the repair left one endpoint failing, the core controller's pulse gate enable
(u_core_occ.u_pulse_gate.u_cell/ENA, -88.5 ps with ideal clocks), which the built tree clears. The tree stage's own
estimate::

    input registers moved: 145 on 15 leaves, core mean 288.9 ps, latest register 333.0 ps late
    tree estimate core_clk: earliest 273.8 ps at u_gather.g_layer[1].g_half[1].u_buffer.u_macro/clk,
      latest 333.0 ps at u_reader.word[2][91]$_DFFE_PP_/CLK, skew 59.2 ps

Results
-------

============================================  ==================  ==================
Figure                                        route-11 (1.2)      route-12 (1.2.2)
============================================  ==================  ==================
Flow setup WNS, func SS                       +25.5 ps            +43.3 ps
Flow hold WNS, FF                             +10.6 ps            +10.9 ps
Hold buffers (``make hold-buffers``)          2,740               1,674
Placed cells (taps and fill left out)         62,154              60,631 (1,350 spares)
Router violations                             0                   0
============================================  ==================  ==================

The hold buffers by class (``make hold-buffers``): 560 on flop D inputs, 345 on RAM inputs, 318 on scan inputs, 266
on mixed fan-outs through logic, 116 on flop D through logic, 33 on RAM inputs through logic, 23 on outputs, and 13
elsewhere. The worst setup path is release 1.2's, rsp_tready into u_response.head, now at +41.5 ps in sign-off
(+25.3 ps on route-11); the next are rsp_tready into the queue's waiting words (+45.4 ps). Why the hold repair
placed 1,066 fewer buffers than on route-11 was not looked into.
