mutants-1: unit tests for the read_ahead and queue_room_one survivors
=====================================================================

The mutants check of signoff-7 and release-3 (release 1.1.1, commit fd46f2f) caught 27 of 30 mutants overall and
19 of 20 in control logic. Two of its four survivors had no answer. The other two are proved equal at the reader's
ports. The two open ones were:

- survivor 111, ``rtl/prbx_reader.sv:298: '4'(openers_left) > vectors_left' stuck at 1, in the logic of
  u_reader.read_ahead``
- survivor 31, ``rtl/prbx_section_table.sv:466: u_section_table.queue_room_one stuck at 1 in 'first_free[e] &&
  queue_room_one', in the logic of u_section_table.g_entry[6].take_second``

Neither changes an output of the block in any run of the bench. A miter at the reader's ports fails at step 6, so
the first cannot be proved equal there. The second needs the insert queue to fill, which the block's traffic never
does. We therefore wrote a unit test for each that checks a rule of its unit at the unit's own ports. The
testbench notes (sections Survivor unit tests and Mutant survivors) describe both tests.

Cause
-----

- read_ahead. The plan lets the reader read the next PRB early, for its flags, only while openers of the current
  PRB wait for vectors. A read for words is allowed only once at most three items of the current PRB remain after
  the cycle's push. With the comparison stuck at 1 the reader also reads ahead when every opener has its vector,
  for instance when iq_full holds all four items of a PRB that has just been captured. The words then come back
  early and are read again. Data and order stay the same and only the reader's pace moves, so the bench and the
  read side unit test pass.
- queue_room_one. When the queue is full, a record pair is refused, but the mutant still marks entry 6 pending
  when it is the lowest free entry. No insert is queued for it, so the entry never becomes valid or free again.
  The table then holds at most 47 records.

Fix
---

There is no change to the RTL, the locked bench or the draw. We added two tests and their make targets in
mk/mutants.mk:

- ``make reader-unit`` (tests/unit/prbx_reader_tb.sv). A read issued while all four items of the current PRB
  remain must be the early read, so an opener of the current PRB must still lack its vector. A second read of a
  PRB is for its words and needs every vector of the current PRB's openers. The test also checks items, vector
  requests and the vector order.
- ``make section-queue`` (tests/unit/prbx_section_queue_tb.sv). Entries are freed during a full queue, for every
  entry and in each of 56 cycles. Once the queue has emptied, the table must again hold 48 records, each in an
  entry of its own.
- ``make mutant-tests-fail`` applies each survivor by sed to a copy of its unit and requires the test to fail on
  its rule. It also applies the read_in_time mutation of ``make checks-fail`` to the reader and requires the
  reader test to fail on the words read.

Results
-------

Working tree on commit a17469b, with the simulator pinned to cores 11 and 12 and the build folder in /var/cache::

    make CHECKS_DIR=/var/cache/prbx-mut/checks CPUS=11-12 reader-unit section-queue mutant-tests-fail

    prbx_reader_tb: 64 drains, 36452 reads, 3605 early reads, 1599 of them with the IQ FIFO full
    prbx_section_queue_tb: 2688 scenarios, 98880 records refused by a full queue with entries free
    reader_unit: detected
    ERROR: tests/unit/prbx_reader_tb.sv:196: prbx_reader_tb: PRB 2 read before any item of PRB 1 had left, with every opener's vector pushed (4 openers, 4 vectors) at 7730090 ps
    reader_unit_in_time: detected
    ERROR: tests/unit/prbx_reader_tb.sv:196: prbx_reader_tb: PRB 1 read again for its words while an opener of PRB 0 waited (4 openers, 1 vectors) at 23030 ps
    section_queue: detected
    ERROR: tests/unit/prbx_section_queue_tb.sv:85: prbx_section_queue_tb: entry 6 freed in cycle 17 of a full queue: the table refuses records with 47 stored (0 after the queue emptied) at 101047180 ps

.. list-table::
   :header-rows: 1

   * - Mutant
     - Bench and read side unit test (before)
     - New unit test on the mutated copy
     - New unit test on the RTL
   * - read_ahead stuck at 1
     - survives signoff-7 and release-3; read side test 27,651 drains, 0 errors, 0 of 27,540 weight write cases
       failing
     - 3,729 reads fail the read rule
     - pass, 36,452 reads, 3,605 early
   * - queue_room_one stuck at 1, entry 6
     - survives signoff-7 and release-3
     - 12 of 2,688 cases fail (entry 6 freed in odd cycles 17 to 39)
     - pass, 2,688 cases

The reader unit test takes 0.8 s and the queue test 3.8 s. The read side unit test takes 1 min 44 s with the
read_ahead mutant. The reader test fails 5,862 reads with the read_in_time mutation, which the read side unit
test needs its full sweep to catch. We also ran the queue test with the same mutation in each other single
entry, by sed on scratch copies, and every copy failed, in 12 to 2,671 of the 2,688 cases. With the mutation in
entry 35 to 46 most cases fail, because those entries are among the 46 that the drain frees and are reached only
once the queue is full. Lower entries are taken again before it fills.

Not run
-------

- The sign-off mutants check was not run again. It runs only the sign-off bench, so it will still count both
  survivors. The new tests are not registered with it, and signoff/ was not changed.
- The new targets are not yet in the ``checks`` and ``checks-fail`` lists of mk/checks.mk, so ``make checks``
  and ``make checks-fail`` do not run them yet.
- No proof was tried for either mutant at the block's ports with both clocks, or for the section table with the
  parser and the gather.
