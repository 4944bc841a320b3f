read-side-1: weight writes at every rate against the reader of release 1.1.1
============================================================================

The interface note promises that a weight write costs the IQ output no throughput (sections Configuration packets
and Symbols and drains). The read side unit test checked this only with writes back to back, one every third
core_clk cycle, on five section patterns at one clock phase. We widened it to the weight write sweep described in
the testbench notes (section Read side unit test): writes every 3 to 16 core_clk cycles at every offset from the
drain's start, packets of 2 to 16 writes with 4 to 28 cycles between packets, random packets, twelve section
patterns from three layers opening in every PRB to random sections of 1 to 4 PRBs, and nine phases between the
clocks. A drain fails on any bf_clk cycle after its first transfer in which both readies are high, transfers are
left and none is made.

We ran the simulator command of ``make read-side`` on the RTL of commit 61a7060 (release 1.1.1, unchanged at the
head of main), pinned to two cores with one simulation thread. The run took 1 min 53 s to 2 min 15 s and failed
with 207 errors, all of them in the sweep. Every other drain of the test passed.

.. list-table::
   :header-rows: 1

   * - Test
     - Cases with weight writes
     - Failing
     - Longest drain (bf_clk cycles for 868 transfers)
   * - before (writes back to back, five patterns, one phase)
     - 5
     - 0
     - 868
   * - after, RTL of 61a7060
     - 27,540
     - 207
     - 898
   * - after, the same RTL with the read_in_time mutation
     - 27,540
     - 859
     - 900

Failing cases of the RTL by class. Phase 0 is 940 and 2034 ps, phases 1 to 8 are 941.176 and 2034.505 ps with
bf_clk starting in each eighth of a core_clk period. The offset counts core_clk cycles from the cycle that starts
the drain to the next write or packet.

.. list-table::
   :header-rows: 1

   * - Writes
     - Sections
     - Offsets
     - Phases
     - Failing
     - bf_clk cycles
   * - every 6 cycles
     - layers 0, 1 and 2 opening in every PRB, layer 3 one section
     - 0 of 0 to 5
     - all nine
     - 9 of 648
     - 897 at phase 0, 898 at the others
   * - every 9 cycles
     - the same
     - 6 of 0 to 8
     - all nine
     - 9 of 972
     - 897 at phase 0, 898 at the others
   * - packets of 2, 4 cycles apart
     - all four layers opening in every PRB
     - every offset, 0 to 6
     - all nine
     - 63 of 63
     - 873 to 875
   * - packets of 2, 4 cycles apart
     - layers 0 to 2 opening in every PRB, layer 3 in every second
     - every offset
     - all nine
     - 63 of 63
     - 872 to 875
   * - packets of 2, 4 cycles apart
     - sections of 2 PRBs on every layer, aligned
     - every offset
     - all nine
     - 63 of 63
     - 872 to 875

Every other class passes at every offset and phase: intervals 3 to 5, 7, 8 and 10 to 16, packets of 4, 8 and 16,
the other spacings of packets of 2, the random packets, and the seven other section patterns.

From the log::

  layers 0111 open in every PRB, phase 1, offset 0, weight writes every 6 cycles: 868 IQ transfers in 898 bf cycles, 432 reads, 868 pushes in 1957 core cycles with room
  layers 0111 open in every PRB, phase 1, offset 1, weight writes every 6 cycles: 868 IQ transfers in 868 bf cycles, 466 reads, 868 pushes in 1880 core cycles with room
  ERROR: tests/unit/prbx_readside_tb.sv:616: layers 0111 open in every PRB, phase 0, offset 0, weight writes every 6 cycles: transfers not in consecutive bf cycles, 868 in 897, 29 cycles without one after transfer 144
  ERROR: tests/unit/prbx_readside_tb.sv:616: layers 1111 open in every PRB, phase 0, offset 3, weight writes in packets of 2, 4 cycles apart: transfers not in consecutive bf cycles, 868 in 874, 6 cycles without one after transfer 344
  prbx_readside_tb: weight writes every 3 core cycles (back to back): 0 of 324 cases failing, longest drain 868 bf cycles
  prbx_readside_tb: weight writes every 6 core cycles: 9 of 648 cases failing, longest drain 898 bf cycles
  prbx_readside_tb: weight writes in packets of 2: 189 of 4320 cases failing, longest drain 875 bf cycles
  prbx_readside_tb: weight writes: 207 of 27540 cases failing

Cause and fix
-------------

The failing drains at a fixed interval make 432 reads of the buffers where their passing neighbours make 466, and
they lose the first cycle after transfer 136 to 144 and 29 or 30 in all. The packet cases lose 4 to 7 cycles, the
first after transfer 312 to 504. Packets of 2 writes, 4 cycles apart, give two writes in every seven cycles, which
is denser than a fixed interval of 4 but no denser than writes back to back, and both of those pass. The earlier
analysis of the read_in_time mutant (testbench notes, Mutant survivors) gives the likely mechanism: a write delays
the vector of the last opener still waiting, and the read for the next PRB's words then returns before the current
PRB has left and is made again. This run does not confirm that mechanism.

The fix belongs in the reader and is not part of this run. Until it lands, the test fails and is listed as a miss.

The read_in_time mutation applied to a copy of the same reader (the read_side case of ``make checks-fail``) fails
859 cases, 80 of them with writes back to back, where the RTL passes all 324, so that case is still told apart from
the reader's own fault.

Not checked
-----------

- The delay from the strobe to a drain's first transfer, which the interface note does not bound.
- Clock ratios other than the two above. A bf_clk faster than specified was left out.
- Every offset of the packets other than 2 and 4 writes with 4 to 10 cycles between packets. These ran at one
  drawn offset each.
- Writes to a beam that the drain reads, whose order against the read is free.
