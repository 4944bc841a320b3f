Equivalence of the netlists with the RTL
========================================

Three jobs were run on the netlists of place-3, each with the clock gates
taken as enables and the synthesis hints. None reached a verdict.

=========  =======================  ==================================  ===========
Job        Netlist                  Held inputs                         Verdict
=========  =======================  ==================================  ===========
1          placed, scan stitched    scan_en 0                           inconclusive
2          synthesized              none                                inconclusive
3          placed, scan stitched    scan_en 0, test_mode 0, resets      inconclusive
=========  =======================  ==================================  ===========

Every job ends with the same diagnosis::

    registers without partner (clock gates): candidate clockgate$_1,
        candidate clockgate$_10, ... and 252 more
    1027 registers have no partner
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the
        registers was found

Job 2 fails as jobs 1 and 3 do, so the cause lies between the RTL and the
synthesized netlist, not in the layout. About a quarter of the inferred clock
gates, and 1,027 registers in all, find no partner. In job 1 the payload
regfile's clock pins also differed in test mode, where the OCC's own clock
gate is in the clock path; holding test_mode low in job 3 removed them. Job 3
ended on its budget and suggests ``unset_registers: chosen_after_reset``.

Next steps are to run job 3 with that key and a longer budget, and to prove
the synthesized netlist without clock gating, to see whether the gating
accounts for the registers without partner. The CI flow does not run this
check yet.
