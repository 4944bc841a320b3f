Clock insertion, second attempt: trunk layers, stage sizes and gate drive
=========================================================================

Three trial layouts of the tree and routing stages on the route-3 placement (RTL 4e6c65f, the controller with
a test mux), each in a scratch flow folder, against route-3 itself. Figures marked "flow" come from the router's
own extraction (rcx_patterns rules, written as SPEF from 8_route.odb); route-3's breakdown uses the signoff-2
parasitics.

Cause
-----

cts-2 put 229.9 ps of the capture path in the root tree, and most of that tree's wire runs on M5. M6 and M7 have
about 60% of M5's resistance per um in the kit's layer RC, and half that again at double width. The clock gates
drive their registers through a leaf buffer of their own (20 ps).

Trials
------

- T1: clock nets that reach no register on M6 and M7 (``set_routing_layers -clock M6-M7``) under a non-default
  rule of double width and spacing, the tree priced at half the M6 and M7 resistance, BUFx24 as root and tree
  buffer, and the 851 clock gates whose registers span 40 um or less resized to ICGx4 SLVT and left without a
  leaf buffer.
- T2: the same layers and rule, priced at the layers' own width, BUFx16f tree buffers as in route-3, and every
  clock gate with its leaf buffer.
- T3: route-3's tree with a slew aim of 50 ps and leaf clusters of 48, for fewer levels. Stopped after the tree
  stage.

Results
-------

Late arrival at SS, 5% derate, latest core sink (``make clock-breakdown``):

=========  ==================  ============  ============  ==================
Mode       route-3 (signoff)    T1 (flow)     T2 (flow)     T3 (tree stage)
=========  ==================  ============  ============  ==================
func       330.1                340.5         335.4
capture    368.5                382.3         377.0
shift      364.9                379.5         373.2
=========  ==================  ============  ============  ==================

The flow's own arrival table (mean of early and late, SS) after routing, and at the tree stage for T3:

=========================  =========  =========  =========  =========
core_clk, capture          route-3    T1         T2         T3
=========================  =========  =========  =========  =========
min / mean / max (ps)      267.5 /    265.5 /    275.8 /    308.8 /
                           314.1 /    309.5 /    314.5 /    350.4 /
                           335.6      348.2      344.8      366.8
skew (ps)                  68.1       82.6       69.0       57.9
=========================  =========  =========  =========  =========

Stages of the latest core sink in capture::

    route-3  u_section_table.key_slot_q[37][4]: port 3.0, port buffer 23.3, pulse gate 20.8, test mux 21.7,
             output mux 24.7, trunk 127.2, leaf 89.7, clock gate 36.7, gated leaf 20.3
    T1       u_response.waiting[0][43]: port 3.2, port buffer 23.5, pulse gate 21.0, test mux 21.9,
             output mux 25.3, trunk 73.0, leaf 213.1 (six BUFx24 levels of 47 to 64 ps)
    T2       u_reader.word[1][162]: port 3.2, port buffer 23.8, pulse gate 20.8, test mux 21.8, output mux 25.2,
             trunk 114.2, leaf 64.1, clock gate 48.1, gated tree 55.7

Diagnosis
---------

None of the three shortens the tree. Only 19 to 32 nets reach no register, and the wire on them is 73 to 127 ps
of the path. The rest lies in five or six buffer levels of 28 to 64 ps each, whose delay is set by their load
(26 to 28 sinks and 40 to 65 fF a stage), not by the wire's resistance. BUFx24 stages with those loads were
slower than BUFx16f, a gate that drives its registers directly made the ungated registers the latest sinks,
and larger clusters added delay at every level. In T2 the latest sink sits behind one of the few clock gates
whose registers are spread over up to 283 um, whose own tree adds 104 ps after the root tree. The layers and
rule were therefore not taken into the flow, and the next attempt removes stages from the controller instead
(occ-1).

Not checked
-----------

The trial layouts were not signed off, and their hold and setup were read only in the flow's report (T1 and T2
met both at both corners).
