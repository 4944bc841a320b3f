eco-bench-1: the patched testbench on release 1.2's RTL and on the patched RTL
===============================================================================

The counter tests of release 1.2.1 (testbench notes, Counter reads) run at the end of the config run of the
patched bench, which make builds under ``build/eco/src`` with the patches of ``eco/``. We ran the patched bench
twice with the sign-off command's bench check, once on the patched RTL with the cases that the patched model
writes, and once on release 1.2's RTL with the released cases, to see the new checks fail there.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cases
     - Result
   * - Patched (``signoff run signoff/prbx_eco.toml --only design,bench,coverage,mutants``)
     - patched model
     - bench 16 of 16, coverage 3 of 3, mutants 27 of 30 overall and 19 of 20 in control logic
   * - Release 1.2 (``--only design,bench``)
     - released
     - bench 15 of 16: the config run fails in each of the nine new checks and in nothing else

The failing run ended with these lines::

    BENCH FAIL [config] 24978000 ps, step 210: counter test 1 (running totals, phase 1): 58 faults
    BENCH FAIL [config] 35955000 ps, step 210: counter test 2 (read in the cycle of an increment, phase 1): 271 faults
    BENCH FAIL [config] 39779000 ps, step 210: counter test 3 (read and write in successive cycles, phase 1): 10 faults
    BENCH FAIL [config] 40325000 ps, step 210: counter test 4 (read with its response dropped, phase 1): 2 faults
    BENCH FAIL [config] 71968000 ps, step 210: counter test 5 (read after saturation): 2 faults
    BENCH FAIL [config] 73345000 ps, step 210: counter test 1 (running totals, phase 2): 93 faults
    BENCH FAIL [config] 75730000 ps, step 210: counter test 2 (read in the cycle of an increment, phase 2): 155 faults
    BENCH FAIL [config] 79066000 ps, step 210: counter test 3 (read and write in successive cycles, phase 2): 10 faults
    BENCH FAIL [config] 79621000 ps, step 210: counter test 4 (read with its response dropped, phase 2): 2 faults

A typical detail line: ``MALFORMED reads returned 120, the bench caused 32``, since on release 1.2 a read leaves the
count in place and the running total counts it again.

The mutants check on the patched RTL leaves the same four survivors as on release 1.1.1: the two reader mutants
proved at the reader's ports, and read_ahead and queue_room_one, which the unit tests of mutants-1 kill outside the
sign-off bench. Four of the drawn mutants lie in the two changed units (u_response.head, u_regs.response_valid,
u_response.take_waiting and the write decode of u_regs), all caught, and none in the changed lines themselves.

Not run: gate simulation of the patched netlist (it is part of the ECO's whole sign-off run), and the patched bench
with the two last edits to counter test 1 and the strobe sweep was run only in this form, after them.
