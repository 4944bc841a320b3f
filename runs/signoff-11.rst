Signoff-11: the ECO's configuration of commit e100eb6 from an empty build
==========================================================================

``make signoff-eco SIGNOFF_FLAGS=--record SIGNOFF_CORES=7 CPUS=8-14`` in a clean clone of commit e100eb6 with an
empty build folder (empty HOME). It built release 1.2 (9_final.def byte for byte route-11's), the patched sources and
their synthesis, the ECO stage on the patch without a tie cell (proof on 144 points, 16 spares, 26 base pins,
35 nets routed again, 0 router violations) and the ECO's GDS, then ran ``signoff/prbx_eco.toml`` and the ECO's own
checks. The base's configuration was not run in this clone: its verdict on the same base layers is signoff-10's.

::

    SIGNOFF PASS prbx-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every item passed, among them goals 11 of 11 (cells added, removed, resized and moved 0 each; nets routed again
35; power 44.82 mW, registers and clock tree 18.88 mW), slack 54 of 54 (setup +13.6 ps at SS in func and capture,
rsp_tready into u_response.head[2], CPLANE_FULL's counter +13.6 ps; hold +10.4 ps at FF), electrical (worst slew
202.9 ps on a base pin), frozen 5 of 5 (placement, base layers, pins, pin order and outline are release 1.2's),
equiv 6 of 6 (the ECO's routed netlist against the patched synthesis), rtl 6 of 6, bench 16 of 16, gatesim 24 of
24, coverage, mutants (27 of 30 and 19 of 20, as on release 1.2), structure, crossings, placement, macros, grid,
routing, power, ir (0.61%), drc, lvs, corners, parasitics, clocks, sdc, constrained and exceptions. record wrote
the 17 figures of runs/signoff.csv's prbx-eco rows.

Own checks after the command: ``check-spares`` on the ECO's layout (16 spares connected by the ECO, every other
spare as listed, ``spare targets met``); ``make eco-stage-fail`` (polarity, outside, left-out and reach, each
refused for its reason); the views of 1.2.1 written from the ECO's layout and read back
(``views: 13 checks passed``). ``make signoff-eco`` exited 0.

The stage's record (build/eco/patch/eco.json): 16 spares, 10 in m38 and 6 in m30; farthest load of an x1 gate
18.9 um (m38's OAI22), farthest driver 27.5 um (rsp_tready's port buffer to m38's AO22), m30's BUFx4 44.1 um to its
load in m38.
