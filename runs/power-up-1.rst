power-up-1: the crossing reset from an unknown start at the shortest power-up
=============================================================================

The interface allows a power-up with core_rst_n low for 16 core_clk cycles and bf_rst_n for 4 bf_clk cycles,
asserted together. The unknown-state check (``make x-check``) held both resets for 16 core_clk cycles, about 7.4
bf_clk cycles, and the crossing unit test ran the shortest power-up from the unknown start only in a target outside
``make checks``. Both four-state checks now take the two lengths from one place in mk/checks.mk and hold each reset
for exactly its minimum, and the crossing unit test runs that power-up from the unknown start among its 96 runs.

Before the mend
---------------

On release 1.2.2's RTL (38cb03d), at the shortest power-up::

    XCHECK UNKNOWN bw_tvalid in 12419 of 12432 samples, first at 17.647 ns
    FAIL: 1 of 10 control outputs are unknown after reset

    random, power-up short from unknown start: 0 of 8 seeds pass, 0 IQ items   (core, bf, both the same)
    FAIL both.short.unknown.8: status 1, 101697 errors, first: 350402 ps ERROR unknown value on the core side after reset
    FAIL: 32 of 96 runs

``reset_long`` raises hold after 12 cycles of core_rst, and the core reset ends three or four cycles later, before
the acknowledge of that hold has come back. ``release_hold`` is then judged from ``acknowledge_seen``, ``held`` and
``bf_request_seen``, which still hold their unknown start, and hold turns unknown for good. On the bf side the 4-cycle
reset ends before hold has arrived, so ``bf_request`` is unknown until it does.

The unknown-state check on that RTL, by reset lengths (core_clk / bf_clk cycles, one clock phase):

===========  ======  ======  ======  ======  ======
core \\ bf    4       6       8       10      16
===========  ======  ======  ======  ======  ======
16           FAIL    FAIL    pass    pass    pass
20           FAIL    pass    pass    pass    pass
22           FAIL    pass    pass    pass    pass
24           pass    pass    pass    pass    pass
===========  ======  ======  ======  ======  ======

The crossing unit test (32 runs at eight random clock phases) needed core_rst_n at 24 cycles with bf_rst_n at 4,
or bf_rst_n at 10 with core_rst_n at 16. With each of the handshake's two synchronizers one stage longer, a stand-in
for a metastable capture that resolves a cycle late, it needed 28 or 11. The block's bench holds both resets for
20.7 ns (22 core_clk, 10.2 bf_clk cycles), between the two.

Mend
----

Two counters in prbx_crossing_reset (PRBX plan, Resets):

- ``hold_extend`` is loaded with 16 while ``reset_long`` is 1 and counts down after it, and hold may fall only at 0;
- ``bf_extend`` is loaded with 8 while bf_rst is 1 and counts down after it, and the bf side's request stays up
  until 0.

In a first form the bf counter held the bf side's crossing reset instead of the request. That passed both checks,
but the bf side then left the crossing reset up to 5.6 ns after the core side (review row P1), so the request is
held. With the core counter alone, bw_tvalid stayed unknown for 25 samples from 17.647 ns.

Each counter's need at the shortest power-up, with the other at its chosen value (unknown-state check at eight
bf_clk phases, 0 to 1,750 ps in steps of 250 ps; crossing unit test, 32 runs):

==============================  ================================  ================================
Setting                         Synchronizers as built            Synchronizers a stage late
==============================  ================================  ================================
``HOLD_EXTEND_CYCLES``          6 to 16 pass (6 the least tried)  6 to 16 pass
``BF_EXTEND_CYCLES``            1: 2 of 8 phases fail; 2 passes   2: 2 of 8 fail; 3 passes
same, without the core counter  4: 26 of 32 unit runs fail; 5     6: 1 of 32 fail; 7 passes
                                passes
==============================  ================================  ================================

16 and 8 leave at least 5 bf_clk cycles over the late case. The phase sweep and the late synchronizers were runs on
copies outside the repository: a copy of x_check_tb.sv that starts bf_clk later by the phase, and a copy of
prbx_crossing_reset.sv whose two prbx_sync instances have a third stage. In the late copy the unit test's release
bound also fails, since the stages add time, so those runs were judged on their other errors alone.

After the mend
--------------

=============================================  ==========================  ==========================
Run                                            1.2.2 RTL (38cb03d)          mended RTL
=============================================  ==========================  ==========================
``make x-check`` at 16 / 4 cycles              FAIL (bw_tvalid)             PASS, 10 of 10 known
``make crossing-unit`` (96 runs)               32 of 96 fail                96 of 96 pass
longest release after the last pin, unit test  28.6 ns                      34.6 ns (bound 38.7 ns)
same, without clock jitter                     19.1 ns                      33.3 ns (bound 36.2 ns)
=============================================  ==========================  ==========================

The release grows by the bf request's 8 cycles. Its bound in the unit test is derived again in the plan (Resets):
15 bf_clk and 6 core_clk cycles after the last pin rises, each widened by the test's clock jitter in the random
test.

Failing inputs: ``make checks-fail`` runs both checks on a copy of the RTL with the two counters' terms taken out of
``release_hold`` and ``bf_request``, and both are detected (UNKNOWN bw_tvalid, and unknown values after reset in the
crossing unit test).

The same pattern elsewhere: we read every register block without a reset in the RTL (33 always_ff blocks). Apart
from the crossing reset's ``held`` and ``reset_history``, they hold data behind a valid flag that is reset,
registered copies of next-state terms whose own state is reset (the reader's counts), the macro wrappers' read flag
(loaded from ce and we), the synchronizers' stages, or the clock controllers' state, which comes from the scan
load. None is read before the minimum resets force what qualifies it, and the unknown-state
check at the shortest power-up leaves every control output known.

prbx96 builds from the same RTL: its design and bench checks pass with the mend (``signoff run --only
design,bench`` from its root), and so does its unknown-state check at the shortest power-up.

Not run: a gate-level four-state power-up (the checks run on the RTL); other clock ratios than the rated ones.
