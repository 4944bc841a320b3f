faults-bench-1: two faults of the core domain, their cases before and after the mends
=====================================================================================

Two faults of the core domain were found in every build (releases 1.2, 1.2.1 and prbx96). Both are mended in the
RTL of commit 1c91ccb, and each has a case of its own in the testbench's runs.

Faults and causes
-----------------

- U-plane for the position after the drained one was lost when its header met the strobe. The reader raised
  ``running`` and registered ``drain_start`` on the edge that started the drain, and the registers advanced SYMBOL
  from the registered pulse, one core_clk edge later. For that cycle drain_running was 1 while SYMBOL still held
  the drained position P. The gather then refused a header for P+1 (``window_next`` needs !drain_running and
  ``window_this`` compared with P) and closed P+1's buffer half (``half_open`` compares the descriptor's half with
  SYMBOL's parity while a drain runs), while the delay line and the PRB index still advanced, so a PRB being
  written in that cycle was lost. The same cycle left P's half open to a write and judged C-plane lateness against
  P. Mend: ``drain_start`` is the reader's start term, so SYMBOL advances on the edge at which drain_running rises.
- A packet whose first beat was short but not last was taken as whole. The parser sets ``word_full`` on every
  beat but the last, and the opening check read only ``word_full[3]``. Mend: the opening needs all 16 byte
  enables of the first beat (``first_full``).

Cases
-----

The bench takes at most twelve runs (the sign-off command's design item). strobe_window is a run of its own: 43
drains, each strobe being the next offset's, with a 12-PRB section for the next position whose header lies on
core_clk edge -38 to 4 around the bf_clk edge that samples the strobe and a one-PRB section on edge -12 to 30. The
short first beats (1, 8, 12 and 15 enables on U-plane packets, 8 on a configuration packet with a read of ID and a
write of SYMBOL, 12 on a weight write) end errors_clear, and prbx96's errors. To make room the two reset sweeps run
as one (reset_sweeps), and the four specification's cases that fail under the present counter rule run as
NAME_clear (testbench notes).

Runs
----

``signoff run signoff/prbx.toml --only lock,design,bench`` from the main root (prbx) and ``--only design,bench``
from prbx96's root, on the mended RTL of 1c91ccb (runs fn48e, fn96e), and on the RTL of commit 061d0e4 with the
counter rule's macro defined (runs head48, head96, in a worktree of that commit with the new case files):

==========================  =====================  =====================  =====================  =====================
Run                         prbx, mended           prbx96, mended         prbx, 061d0e4          prbx96, 061d0e4
==========================  =====================  =====================  =====================  =====================
design                      14 of 14               14 of 14               14 of 14               14 of 14
bench items                 16 of 16               16 of 16               14 of 16               14 of 16
strobe_window               pass                   pass                   fail                   fail
errors_clear / errors       pass                   pass                   fail                   fail
other ten runs              pass                   pass                   pass                   pass
==========================  =====================  =====================  =====================  =====================

The failures on 061d0e4's RTL::

    BENCH FAIL [strobe_window] 27115000 ps, step 108: drain 13 transfer 96 (PRB 24 layer 0): tuser 8, expected 4;
        tdata 0000000000000000, expected 00100180fdc0f7e0
    BENCH FAIL [errors_clear] 51018000 ps, step 207: response 146 is 5052425800009482, expected 5052425800009782

The first is a one-PRB section whose header came on edge 0, accepted and then zero-filled. The second is the short
configuration packet's read of ID, answered where no response was due. The bench stops at ten errors. A copy of
the bench with that limit lifted showed, on the same RTL, the one-PRB section on edge 0 zero-filled, the one on
edge 5 refused (UPLANE_WINDOW 1), and the 12-PRB sections on edges -19, -18, -16, -14, -12, -11, -9, -7, -5, -4, -2
and 0 each losing one PRB in the middle; the copy is not part of the project.

Not run: the cases on the netlists before sign-off (signoff-13 runs them on the synthesized and final netlists).
