read-side-2: the reader and weight loader fixed against the weight write sweep
==============================================================================

read-side-1 failed the 1.1.1 reader in 207 of 27,540 drains. Two causes were found, and both were fixed.

Cause
-----

- Dropped reads. The reader sent the read for the next PRB's words while one opener of the current PRB still
  waited for its vector, on the bet that the vector was already on its way. A weight write takes the table's port
  first and delays that vector by a cycle, so the words returned before the current PRB had left, were dropped and
  were read again about three cycles later. With one write every six or nine cycles and layers 0 to 2 opening in
  every PRB this settled into 18 core cycles for two PRBs, and a drain took 897 or 898 bf_clk cycles.
- Vector bandwidth. The weight loader started a read only when one of its two holding registers was sure to be
  free, and a read takes three cycles to reach them, so reads started at most twice in three cycles. With four
  layers opening in every PRB and weight writes in packets of two, 3 and 4 cycles apart, the writes took the port
  cycles that those reads needed. A PRB then took about 8.75 core cycles against the 8.65 that four bf_clk
  transfers allow, and a drain took 872 to 876 bf_clk cycles. The first fix alone left these 189 cases failing.

Fix
---

- The reader issues the words read only when every opener left in the current PRB has its vector, counting one
  pushed in the same cycle. A vector still in the loader does not count.
- The weight loader has three holding registers, so a read can start in every cycle that no write takes. This
  adds 258 flops (one 256-bit vector and its layer).

Results
-------

``make read-side`` on the working tree with both changes (one simulation thread)::

    prbx_readside_tb: weight writes: 0 of 27540 cases failing
    prbx_readside_tb: 27651 drains, 0 errors
    BENCH PASS

==============================================  ==============  ===============  ==================
Reader and loader                               failing drains  longest drain    class left
==============================================  ==============  ===============  ==================
61a7060 (release 1.1.1 candidate)               207             898              intervals 6 and 9,
                                                                                 packets of two
words read only with every vector (reader)      189             876              packets of two,
                                                                                 four openers
and three holding registers (loader)            0               868              none
==============================================  ==============  ===============  ==================

The middle row comes from a separate sweep of 28,200 drains (8 phases, every interval and offset, packets of 1 to
16 writes) and from read-side-1's test on the first change alone. The mutation that ``make checks-fail`` applies to
the reader still fails the test for the expected reason.
