route-11: release 1.2 layout (spares, macro branches, counters without clock gates)
===================================================================================

The flow of commit 526de0c, run whole from an empty build folder in a clean clone (the same run as signoff-8). It
differs from route-9 (release 1.1.1) in three ways:

- the spares stage adds 75 spare modules (1,350 cells) after scan stitching (spares-1, PRBX plan, Spare cells);
- the tree stage may hang a macro's clock buffer on a tree net near the macro (skew-1), so the section table's
  macro no longer hangs on a 260 um wire from the root buffer;
- synthesis gives the nine counters no clock gates (tools/synth.tcl), so the release 1.2.1 ECO reaches them
  through D alone. Synthesis gave 51,199 cells against 51,214.

A run of the same inputs in a scratch folder before the commit gave a byte-identical routed netlist, DEF and spare
list, so the flow repeats exactly.

Tree stage
----------

The root trees came out later than on route-9: the latest register stood at 336.4 ps before the macro step,
against 322.8 ps. spares-1 saw the same shift (15 to 40 ps) on route-9's placement with the spares alone, and found
that the tree builder switches between two solutions on small changes of the placement. The stage's own estimate
ended at 341.1 ps latest and 282.9 ps earliest (skew 58.2 ps)::

    input registers moved: 145 on 11 leaves, core mean 298.1 ps, latest register 338.1 ps late
    tree estimate core_clk: earliest 282.9 ps at u_gather.g_layer[2].g_half[1].u_buffer.u_macro/clk,
      latest 341.1 ps at u_gather.g_layer[1].read_word_q[136]$_DFFE_PP_/CLK, skew 58.2 ps

Results
-------

============================================  ==================  ==================
Figure                                        route-9 (1.1.1)     route-11 (1.2)
============================================  ==================  ==================
Flow setup WNS, func SS                       +50.6 ps            +25.5 ps
Flow hold WNS, FF                             +10.2 ps            +10.6 ps
Hold buffers (``make hold-buffers``)          2,649               2,740
Placed cells (taps and fill left out)         60,693              62,154 (1,350 spares)
Router violations                             0                   0
============================================  ==================  ==================

The worst setup path of the flow is rsp_tready into u_response.head[2] (+24.2 ps in a run by hand of the flow's
timing with propagated clocks): the port budget counts from the domain's mean arrival (305.3 ps), and the
register's leaf is 54.6 ps earlier (250.7 ps). The path carries two hold buffers of the input's other endpoints.
Sign-off's figures are in signoff-8.

Not tried: moving u_response's registers to a later leaf, as the tree stage does for registers that an input
reaches through buffers alone.
