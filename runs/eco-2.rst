eco-2: the counter ECO rebuilt at its cause (rsp_tready at the last gate, spares within reach)
==============================================================================================

Release 1.2.1's counter clear-on-read change as a metal-only ECO on release 1.2 (route-11), second round. eco-1's
three attempts varied the mapping of an automatically chosen patch; this round starts from the clear path's budget
(PRBX plan, Metal-only ECO) and writes the patch by hand on the spares (``eco/clear_on_read.v``). Each attempt was
built with ``make eco-gds`` on a copy of route-11's build and judged with
``signoff run signoff/prbx_eco.toml --only slack,electrical --out DIR`` on its layout.

Budget (budget-1)
-----------------

``signoff run signoff/prbx.toml --only slack`` on release 1.2's build (SIGNOFF PARTIAL, slack 54 of 54, setup
+25.3 ps, hold +10.4 ps), then ``make eco-budget BUDGET_RUN=...`` on that run's timing inputs. rsp_tready leaves its
port buffer at 821.7 ps at SS (func); the counters' write-clear pins are required at 914.5 ps (STROBE_DROPPED's
AND2x2) to 1,084.5 ps, so the budget after the port buffer is 92.8 ps for STROBE_DROPPED's AND2 pin, 140.2 ps for
CPLANE_FULL's, and 159.8 ps or more for the rest. STROBE_DROPPED's AND2 feeds an INVx1 whose ten loads are required
at 1,026.4 ps or later (204.7 ps). The plan's Metal-only ECO section has the table.

Patch
-----

Structure (a) of the plan: the counters' own write-clear gates keep their select and take the clear term m (or
!m) in place of the write decode, and rsp_tready enters only at the AO22 and AOI21 that form m and !m. is_read,
queue_full_held and ``is_write | is_read & !queue_full_held`` come from registers through gates ahead of them. The
stage proves the patch on the 144 changed points (the nine counters' 16 bits) and refuses it if it reaches any
other point::

    proof: the patch reaches 144 points, all of them changed points, and equals the patched synthesis on each;
           144 changed points, none left

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Spares
     - Pins taken over, nets routed
     - Setup SS func (sign-off)
     - Slew
     - Worst path
   * - 1: m and !m from the AO22 and the AOI21 alone
     - 14 in m38 and m30 (farthest 44.1 um, m30's BUFx4)
     - 16 pins, 32 nets
     - -29.6 ps, 9 endpoints (so-a1)
     - pass, worst 202.9 ps (a base pin)
     - rsp_tready to u_regs.counter[8][1]
   * - 2: STROBE_DROPPED's ten INVx1 loads from an own NAND; a BUFx4 takes five of m's pins
     - 16 (OAI22 and BUFx4 of m38 added)
     - 26 pins, 36 nets
     - +8.3 ps (so-a2)
     - pass, 202.9 ps
     - rsp_tready to u_regs.counter[5][0] through m38's BUFx4
   * - 3: CPLANE_LATE's pin back from the BUFx4 to m
     - 16
     - 26 pins, 36 nets
     - +14.1 ps (so-a3)
     - pass, 202.9 ps
     - rsp_tready to u_response.head[2] (a base path)

Attempt 1. The path (so-a1, func SS)::

    rsp_tready (in)                    0.7917
    rsp_tready_port_buffer/Y           0.8274   5 loads, 6.40 fF
    spare_m38_ao22_1/Y                 0.8879   8 loads, 6.44 fF
    _064138_/Y (AND2x2)                0.9562
    _064139_/Y (INVx1, 10 loads)       1.0127
    _064159_/Y (AND3x1, 10 loads)      1.1043
    _064167_/Y (OA211x2)               1.1650   required 1.1355 (leaf 121, 57 ps before the reference leaf)

Diagnosis: STROBE_DROPPED's write decode passes an AND2x2, an INVx1 and an AND3x1 with ten loads each in the base,
which leaves 92.8 ps after the port buffer for its AND2 pin; one x1 AO22 with eight loads takes 60.5 ps of it and
the slower edge at the AND2 costs the rest. Every other counter met (CPLANE_FULL +7.0 ps, UPLANE_UNALIGNED +23.7,
the rest +35 or more). Fix: the INVx1's ten loads take !(m & select) from one gate (m38's OAI22 with A2 and B2 on
TIELO), whose budget is 204.7 ps, and m38's BUFx4 takes the pins with the most budget (STROBE_DROPPED's AND2 for its
other bits, CPLANE_LATE, UPLANE_WINDOW's three) so that the AO22 drives five pins.

Attempt 2. Worst path rsp_tready to u_regs.counter[5][0]: port buffer 0.8276, AO22 0.8814 (5 loads, 4.75 fF),
BUFx4 0.9290 (5 loads, 4.70 fF), AND2x2 0.9765, OR3 1.0289, INVx2 (16 loads) 1.0704, OA331 1.1270; slack +8.3 ps.
Worst by register group: CPLANE_LATE +8.3, u_response.head +14.2 (+25.3 on release 1.2: the port buffer is 5.9 ps
slower under the two new pins and their wire), CPLANE_FULL +19.6, UPLANE_UNALIGNED +36.4, RSP_DROPPED +36.8,
UPLANE_WINDOW +38.8, STROBE_DROPPED +42.7, UPLANE_NO_MATCH +43.2, MALFORMED +44.6. Diagnosis: CPLANE_LATE's
budget (165.8 ps) was the smallest of the pins moved to the BUFx4, which adds 47.6 ps. Fix: its pin back on m.

Attempt 3 (committed, e3f8543). Worst by register group: u_response.head +14.1 ps (rsp_tready through its port
buffer, a path that the patch does not enter), CPLANE_FULL +14.3, u_response.waiting +24.9, UPLANE_UNALIGNED +31.0,
RSP_DROPPED +34.8, UPLANE_WINDOW +35.4, STROBE_DROPPED +39.0, UPLANE_NO_MATCH +41.8, CPLANE_LATE +42.3, MALFORMED
+42.6; capture mode the same, hold at FF +10.4 ps. What is left is the port buffer's load: the two new pins and
about 26 um of wire to module m38 slow it by 5.9 ps and cost release 1.2's worst path (+25.3 ps) 11.2 ps. No spare
module lies nearer the port (m30 is 19.5 um away, m38 26 um), so a fourth attempt would have to take rsp_tready
behind a spare BUFx4 beside the port buffer, which adds a stage to every counter's clear; it was not tried.

Slew. eco-1's four slew misses (signoff-9) had one cause: its patch read base net net1253 (INVx2 rebuffer1253, two
loads: u_parser.vector_low[1]/D and u_weight_loader.ram_write_data[129]/D) at spare_m23_nand2_1/B, 90 um away; the
router added the branch and the INVx2's loads rose to 340 ps, the far pin to 373.5 ps. The stage now refuses a
spare more than 35 um from a base driver. On every attempt here the worst slew is rebuffer8148/A at 202.9 ps, as on
route-11.

Hold at FF stays +10.4 ps on every attempt (the base's figure). Each router run ended with 0 violations and no
cell added, moved or sized.

Figures before and after
------------------------

=====================================  ============================  ==========================
Figure                                 eco-1 (signoff-9)              eco-2 (committed attempt)
=====================================  ============================  ==========================
Spare gates                            63 in eight modules           16 in m38 and m30
Farthest spare from its loads          90.3 um                       44.1 um (a BUFx4), 18.9 um (x1)
Nets routed again                      130 (136 at sign-off)         35 (36 with the tie cell)
Setup SS func / capture                -907.1 ps, 170 endpoints      +13.6 ps / +13.6 ps
Slew at SS                             373.5 ps, 4 pins over         202.9 ps, none over
=====================================  ============================  ==========================

The eco-2 column is signoff-11's (commit e100eb6). Attempt 3 as committed in e3f8543 tied the AO22's B2 pin to
module m38's TIEHI; signoff-10 judged it in full and failed it on one goal alone (cells_added 1: the TIEHI, which
release 1.2's netlist holds with no connection, counts as added once it drives a net). e100eb6 gives the AO22 g on
both B pins, so the patch uses no tie cell; signoff-11 passes (runs/signoff-10.rst, runs/signoff-11.rst).
