eco-1: the counter clear-on-read change as a metal-only ECO on release 1.2 (route-11)
=====================================================================================

The ECO stage (``make eco``, PRBX plan, Metal-only ECO) on route-11's routed database, with the patched RTL of
``eco/`` synthesized by the release's script (51,328 cells, 18,040 registers, the same register names as the base).
We ran it three ways on a byte-identical scratch build of route-11, then the committed form (commit ca27255) in a
clone whose base build is signoff-8's.

Changed logic
-------------

Simulation on 3,072 patterns (half of them from the solver), then a SAT proof of every other point, compared
22,426 points in both netlists::

    points: 22426 in both, 16 differ in simulation
    points: 160 differ after SAT, 0 undecided
    changed: 144 points, registers u_regs.counter[0] (16), ... u_regs.counter[8] (16), enables []

The 16 further differences are the scan outputs, which synthesis lacks. Random patterns alone found none of the
144, since a counter read needs a 24-bit command match: only the proof finds them.

Rectification
-------------

Five counters took one net each (their clear into all 16 bits), with the read and queue-full terms built once and
shared. The other four take their clear through two nets, the sum's and the saturation's: on 16'hFFFF a read
that clears must give 0, and no single net gives it. The stage first mended them bit by bit (one gate per bit),
then, once the two-net search was added, as pairs::

    fix 1: base net _032273_ takes new net RESUB:or:_032056_: 9 gates, 19 inputs, mends 16 points, 128 left
    fix 3: base net net3905 takes new net RESUB2:or:and:n/_023354_:n/_031892_: 0 gates, 2 inputs, mends 48 points
    pair: 15 one-bit fixes with _031934_ become _032134_ and _032154_
    pair: 15 one-bit fixes with _032017_ become _032194_ and _032215_
    pair: 15 one-bit fixes with _032332_ become _032489_ and _032511_
    pair: 15 one-bit fixes with _032375_ become _032547_ and _032567_

Every fix is proved by the solver over every point that its nets reach before it is kept. 15 fixes remain.

Attempts
--------

=========================  ===========  ===========  ===============  =========================================
Attempt                    Spare gates  Farthest     Nets routed      Worst setup, func SS (by hand)
=========================  ===========  ===========  ===============  =========================================
1: bit by bit              175          183.2 um     324              not measured by hand (the stage's own
                                                                      ideal-clock print: -321.8 ps)
2: pairs (committed)       63           90.3 um      130              -985.6 ps, rsp_tready to
                                                                      u_regs.counter[0][0]
3: pairs, mapping told     78           83.4 um      149              -669.8 ps, u_parser.delayed_data[1] to
   that rsp_tready's                                                  u_regs.next_position[7]
   inputs arrive late
=========================  ===========  ===========  ===============  =========================================

The figures by hand come from the flow's extraction with propagated clocks in every scene (``flow/modes.tcl``),
not from sign-off; signoff-9 times attempt 2. Attempt 2's 63 gates are 21 NOR2, 17 INV, 13 AOI21, 8 NAND2 and 4
OAI21. Each of router runs finished with 0 violations and no cell added, moved or sized.

Cause
-----

The spares cannot serve this change at 1.0625 GHz:

- The clear of a read must know in the same cycle whether the queue will drop its response, so rsp_tready
  (budget 471 ps of 941) reaches the 144 counter flops through the new logic. About 160 ps are left for it
  (seventh design review, E2). Attempt 2's path runs through 11 spare gates in eight modules.
- The spare mix has no AND2 or OR2 cell, so each AND or OR of the patch takes two spares, and the four modules
  within 30 um of the counters hold 56 logic cells against the 63 to 78 used. The rest come from modules up to
  90 um away.
- The rectification picks the net that mends the most points first. Fix 3 replaces a shared decode net that also
  feeds the position registers, so attempt 3 moved the worst path there.

Open: a rectification that keeps spare logic off the paths of unchanged registers and orders the late input
last, and a spare mix with AND2 and OR2 cells, need a new base; release 1.2's base is frozen. Attempt 3's mapping
change was not committed, so make builds attempt 2.
