occ-sweep-1: the widened controller sweep on releases 1.0 and 1.1
=================================================================

The routed-delay controller check (``make occ-timed``) now sweeps scan_en's fall and its rise over a whole period
of each source clock, in steps of 5 ps, at SS and FF. Each controller's sweep is anchored to rising edges of its
own source at the pin: scan_en falls at phase p after an edge, stays low for 16 ns and rises at phase p after a
later edge of the same source. That is 189 core_clk and 407 bf_clk captures, 596 a corner. A capture fails on a
pulse count other than two, on any timing-check violation at a controller cell, on an unknown or wrong control
flop state, and on a high phase at a control flop's clock pin that is neither a whole source nor a whole scan_clk
phase (within 20 ps of the whole phases measured at that pin in steady running). Only the data pin's setup and
hold of the element that samples the asynchronous select are left out (u_capture_sync.stage1 in this controller),
and the check prints that. The first capture loads the idle state through the chains, and every later one forces
the control flops' scan inputs to 0 for two scan_clk cycles.

We ran it on route-4 (release 1.0, rebuilt at f82c928 as base-1) and route-5 (release 1.1), with each layout's
sign-off parasitics. Every run fails, as route-5 did at SS with eight phases in signoff-4.

.. list-table::
   :header-rows: 1

   * - Layout
     - Corner
     - Captures
     - Failing (bf / core)
     - Run time
   * - route-5
     - SS
     - 596
     - 518 (384 / 381)
     - 276 s
   * - route-5
     - FF
     - 596
     - 541 (366 / 421)
     - 164 s
   * - route-4
     - SS
     - 596
     - 521 (383 / 376)
     - 264 s
   * - route-4
     - FF
     - 596
     - 537 (367 / 424)
     - 202 s

The same runs at 1 ps steps (2,977 captures each, 11 to 19 minutes a corner) give the exact windows below.

Cause
-----

The control mux's select falls a fixed time after scan_en (route-5 SS: bf 517.6 ps, core 386.6 ps; FF: 255.5 and
179.1 ps) and rises with it (bf 188.0 and core 70.5 ps at SS). Where it falls while the source is high at the mux,
the first control pulse starts mid-phase and ends with the source. That shortens the pulse at about half of all
phases, which the check counts as a failure although the pulse is still wider than the flops' minimum width. Where
the select falls within about 50 ps (SS) or 25 ps (FF) before the source's fall, or rises within about 15 ps after
a source rise, the runt is below the minimum width, every control flop reports ``$width``, and the domain gets
three or five pulses. Release 1.0 fails in the same way, so its 16 of 16 passing phases in signoff-3 were the
phases that the eight-point sweep happened to sample. The SLVT delay chain of release 1.1 only moved the windows.

Failing phases beyond a shortened pulse, in ps after the source's rising edge at the pin (1 ps runs):

.. list-table::
   :header-rows: 1

   * - Run
     - bf_clk
     - core_clk
   * - route-5 SS
     - fall 477-487 (5 pulses, ``$width`` at all five control flops, runts of 34 to 39 ps), rise 1878-1887
       (``$width``)
     - fall 69-78 (3 pulses, ``$width`` at stage 1, runts of 42 to 47 ps), rise 895-904 (``$width``)
   * - route-5 FF
     - fall 747-751 (5 pulses, 19 ps runt), rise 1960-1964
     - fall 275-285 (3 or 5 pulses), rise 921-931
   * - route-4 SS
     - fall 547-556 (3 or 5 pulses), rise 1948-1957, and setup or hold on SE at stage 1 at rise 0-41 and
       2010-2034
     - rise 115-126 (setup at the pulse gate's enable), 144-158 (setup on SE at pulse_enable[1]), 158-161
       (a 15 to 18 ps pulse at the core domain root and three pulses)
   * - route-4 FF
     - fall 779-782, rise 1990-1994, setup or hold on SE at stage 1 at rise 0-24 and 2032-2034
     - fall 264-273 (3 or 5 pulses), rise 914-922, setup or hold on SE at pulse_enable[1] at rise 86-92

On route-4 the select rises only 97 ps (core) and 120 ps (bf) after scan_en at SS. A source edge that has already
passed the mux then reaches a control flop just after its scan enable rose, and at core rise 158-161 a runt
reached the domain clock. No run showed an unknown state left at the end of a capture: later clean edges of the
same capture reload a flop that a ``$width`` violation left unknown.

Fix and what was not checked
----------------------------

The fix is the control clock of release 1.1.1 (PRBX plan, Clocks, resets and modes), and occ-sweep-2 is the same
sweep on its layout. The check's limits: at 5 ps a runt window is sampled two or three times, and at route-5 FF bf
once; the fall and rise of one capture share their phase; the quick reload exercises the scan path into the control
flops only in the first capture; timing checks at cells outside the controllers are counted but not judged,
because the domains capture random scan data.
