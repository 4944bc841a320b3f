Signoff-9: sign-off of release 1.2.1 (the ECO of eco-1 on route-11)
===================================================================

``make signoff-eco SIGNOFF_FLAGS=--record`` in a clean clone of commit ca27255 whose base build is signoff-8's
(route-11, byte for byte): the patched sources and their synthesis, the ECO stage (attempt 2 of eco-1: 63 spare
gates, 130 nets routed again), the GDS merge, then the sign-off command on ``signoff/prbx_eco.toml`` (prbx-eco),
the ECO's point-by-point check, the spare check with the ECO's spares let through, and the views of 1.2.1. It was
not one whole ``make signoff`` from an empty build, which would have rebuilt release 1.2 first.

Verdict
-------

::

    SIGNOFF FAIL prbx-eco (not signed off): 26 passed; failed: frozen, slack, electrical; not applicable: antenna,
    rebuilt, levels, faults, record

Failing items::

    fail setup/func/SS: -0.90705 ns (at least 0), rsp_tready to u_regs.counter[0][0]$_SDFF_PP0_/D; 170 of 39510 endpoints miss
    fail setup/func/TT: -0.47939 ns, same path; 168 endpoints
    fail setup/func/FF: -0.23475 ns, same path; 168 endpoints
    (capture alike, shift met)
    fail slew/func/SS: 4 pins over; worst spare_m23_nand2_1/B 0.3735 ns (at most 0.32),
        u_parser.vector_low[1]$_DFFE_PP_/D 0.3405 ns (at most 0.32)
    fail layer/M1: 129 changes: _000333_ (VIA12 new at 24.381 115.479), ... and 124 more

Everything else that the configuration judges passed, among them equivalence of the ECO's netlist with the patched
netlist (equiv, 6 of 6), the RTL check against the patched RTL (rtl, 6 of 6), the patched bench on RTL and on both
netlists (bench 16 of 16, gatesim 24 of 24), structure, crossings, placement, grid, routing, LVS, power and IR drop.
The other items of [frozen] passed: placement, base layers, pins, pin order and outline are release 1.2's.

The M1 item fails because every new connection to a spare's M1 pin takes a new VIA12, which the table counted on M1.
The table was a configuration fault: a metal-only ECO changes V1. signoff/prbx_eco.toml now keeps placement, base
layers, pins, pin order and outline and freezes no routing layer; that form was not run.

The slack and slew misses stand in signoff/pending. Their cause and the three attempts are in eco-1.

Figures
-------

=================================  =====================  =====================
Figure                             release 1.2 (signoff-8)  release 1.2.1 (signoff-9)
=================================  =====================  =====================
cells_added, removed, resized,     -                      0, 0, 0, 0
moved
nets_rerouted                      -                      136
Setup SS                           +25.3 ps               -907.1 ps (170 endpoints)
Hold FF                            +10.4 ps               +10.4 ps
power_mw / registers and clock     44.82 / 18.88 mW       44.83 / 18.88 mW
Cells at synthesis                 51,199                 51,318 (patched RTL)
Wire length                        680,245 um             686,020 um
=================================  =====================  =====================

The goals of the ECO (no cell added, removed, moved or resized, at least one net routed again) passed. The own
checks after the command passed:

- ``make eco-check``: ``PASS: 22426 points equal, proved`` (the ECO's routed netlist against the patched
  synthesis, 16 scan outputs left out);
- ``check-spares`` on the ECO's layout: 63 spares connected by the ECO, every other spare as listed, ``spare targets
  met``;
- the views of 1.2.1 written from the ECO's layout and read back: ``views: 13 checks passed``.

``make signoff-eco`` exited 1, for the sign-off command's FAIL.
